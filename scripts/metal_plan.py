#!/usr/bin/env python3
"""Turn the metal-only fix plan (flow/metal.toml) into pin connections for the layout stage."""
import argparse
import sys
import tomllib

# MUX FORMS
# Signals: head (head_status), head_n and head_n_inner (its complement for the
# mux and for a first gate), count_n (queue count QN),
# source_n (collect register QN), nor (the existing NOR2's output, head_n and
# the collect bit), and per bit the new nets out, inner.
FORMS = {
    "aoi22": [("A1", "head"), ("A2", "count_n"), ("B1", "head_n"), ("B2", "source_n"), ("Y", "out")],
    "oai22": [("A1", "head"), ("A2", "source_n"), ("B1", "head_n"), ("B2", "count_n"), ("Y", "out")],
    "oai21": [("A1", "head_n_inner"), ("A2", "count_n"), ("B", "inner"), ("Y", "out"),
              ("+A", "nor"), ("+Y", "inner")],
    "xor2": [("A", "nor"), ("B", "inner"), ("Y", "out"),
             ("+A", "head_n_inner"), ("+B", "count_n"), ("+Y", "inner")],
    "ao22": [("A1", "inner"), ("A2", "inner"), ("B1", "nor"), ("B2", "nor"), ("Y", "out"),
             ("+A", "head_n_inner"), ("+B", "count_n"), ("+Y", "inner")],
}


def fail(message):
    print(f"metal_plan: {message}", file=sys.stderr)
    sys.exit(1)


def connections(plan):
    rows = [(plan["head_status_n"], "A", "head", None), (plan["head_status_n"], "Y", "head_n", None),
            (plan["head_status_n_inner"], "A", "head", None), (plan["head_status_n_inner"], "Y", "head_n_inner", None)]
    seen = {plan["head_status_n"], plan["head_status_n_inner"]}
    for bit in plan["bit"]:
        form = FORMS.get(bit["form"])
        if form is None:
            fail(f"bit {bit['field']}: unknown form {bit['form']}")
        gates = bit["gates"]
        second = any(pin.startswith("+") for pin, _ in form)
        if len(gates) != (2 if second else 1):
            fail(f"bit {bit['field']}: form {bit['form']} takes {2 if second else 1} gates, the plan gives {len(gates)}")
        for gate in gates:
            if gate in seen:
                fail(f"{gate} is used twice")
            seen.add(gate)
        for pin, signal in form:
            gate = gates[1] if pin.startswith("+") else gates[0]
            rows.append((gate, pin.lstrip("+"), signal, bit))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    with open(args.plan, "rb") as handle:
        plan = tomllib.load(handle)
    for key in ("island", "head_status", "head_status_n", "head_status_n_inner", "judge_setup_ps", "route_layers", "changed_layers", "bit"):
        if key not in plan:
            fail(f"{args.plan} has no {key}")
    prefix = f"spare_{plan['island']}_"
    rows = connections(plan)
    for gate, _, _, _ in rows:
        if not gate.startswith(prefix):
            fail(f"{gate} is not a spare of island {plan['island']}")

    with open(args.tcl, "w") as out:
        out.write(f"# written by scripts/metal_plan.py from {args.plan}\n")
        out.write(f"set metal_head_status {plan['head_status']}\n")
        out.write(f"set metal_judge_setup_ps {float(plan['judge_setup_ps'])}\n")
        out.write(f"set metal_route_layers {{{' '.join(plan['route_layers'])}}}\n")
        out.write(f"set metal_changed_layers {{{' '.join(plan['changed_layers'])}}}\n")
        out.write("set metal_bits {\n")
        for bit in plan["bit"]:
            out.write(f"  {{{bit['field']} {bit['count']} {bit['source']}}}\n")
        out.write("}\n")
        out.write("set metal_pins {\n")
        for gate, pin, signal, bit in rows:
            field = bit["field"] if bit else "-"
            out.write(f"  {{{gate} {pin} {signal} {field}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
