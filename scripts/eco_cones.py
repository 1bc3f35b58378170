#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

# Cone ends, by master name
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = {"TIEHIx1": "1", "TIELOx1": "0"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    directions = {}
    blocks = set()
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


def read_netlist(path, directions):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    inputs = set()
    for kind, msb, lsb, name in PORT.findall(body):
        if kind != "input":
            continue
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            inputs.add(name)
    cells = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        if master not in directions:
            sys.exit(f"eco_cones: no LEF view of {master} ({plain(name)})")
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net}
        cells[plain(name)] = (master, connections)
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in drivers:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (plain(name), pin)
    return cells, drivers, inputs


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions, blocks = read_directions(arguments.lef)
    cells, drivers, inputs = read_netlist(arguments.netlist, directions)
    registers = [line.split()[0] for line in open(arguments.registers) if line.strip() and not line.startswith("#")]
    if not registers:
        sys.exit("eco_cones: the register list is empty")

    def boundary(net):
        """The cone end that drives net, or None for a cone gate."""
        if re.fullmatch(r"1'b[01]", net):
            return ["tie", net[-1]]
        if net in inputs:
            return ["port", net]
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin = drivers[net]
        master = cells[name][0]
        base = master.split("_ASAP7")[0]
        if base in TIE:
            return ["tie", TIE[base]]
        if SEQUENTIAL.match(master) or master in blocks:
            return ["pin", name, pin]
        return None

    # CONE WALK
    gates = {}
    ends = {}
    new_d = {}
    for register in registers:
        if register not in cells:
            sys.exit(f"eco_cones: register {register} is not in {arguments.netlist}")
        master, connections = cells[register]
        if not SEQUENTIAL.match(master) or "D" not in connections:
            sys.exit(f"eco_cones: {register} is no flop with a D pin ({master})")
        new_d[register] = connections["D"]
        pending = [connections["D"]]
        while pending:
            net = pending.pop()
            if net in ends:
                continue
            end = boundary(net)
            if end is not None:
                ends[net] = end
                continue
            name = drivers[net][0]
            if name in gates:
                continue
            gates[name] = cells[name]
            gate_master, gate_pins = cells[name]
            for pin, pin_net in gate_pins.items():
                if directions[gate_master].get(pin) == "INPUT":
                    pending.append(pin_net)

    # Inputs ahead of the gates that read them
    ordered = []
    placed = set()

    def visit(name):
        if name in placed:
            return
        placed.add(name)
        master, connections = gates[name]
        for pin, net in sorted(connections.items()):
            if directions[master].get(pin) == "INPUT" and net not in ends:
                visit(drivers[net][0])
        ordered.append(name)

    for name in sorted(gates):
        visit(name)

    # TCL DATA
    def reference(net):
        if net in ends:
            return tcl_word(" ".join(tcl_word(word) for word in ends[net]))
        return tcl_word("net " + "eco_net_" + net.strip("_"))

    def new_name(name):
        return "eco_" + re.sub(r"\W", "_", name).strip("_")

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {arguments.netlist}\n")
        out.write("set eco_gates {\n")
        for name in ordered:
            master, connections = gates[name]
            pins = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{new_name(name)} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register in registers:
            out.write(f"  {{{tcl_word(register)} {reference(new_d[register])}}}\n")
        out.write("}\n")

    kinds = Counter(end[0] for end in ends.values())
    masters = Counter(master for master, _ in gates.values())
    print(f"eco_cones: {len(registers)} registers, {len(gates)} cone gates, "
          f"{len(ends)} cone ends ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    for master, count in masters.most_common():
        print(f"eco_cones:   {count:4d} {master}")


if __name__ == "__main__":
    main()
