#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import re
import sys
from collections import Counter

# UNITS
# Rows of the unit table in order, by module. An SRAM wrapper counts with the unit
# that holds it, and the top level and the core's glue share a row.
UNITS = [
    ("lane", ["rha_lane"]),
    ("aligner", ["rha_align"]),
    ("decoder and scrambler", ["rha_decode"]),
    ("dispatcher", ["rha_dispatch"]),
    ("bank", ["rha_bank", "rha_sram_256x64"]),
    ("collector", ["rha_collect", "rha_sram_256x128"]),
    ("status", ["rha_status"]),
    ("clock gate", ["rha_clock_gate"]),
    ("clock mux", ["rha_clock_mux"]),
    ("synchronizer", ["rha_sync"]),
    ("reset synchronizer", ["rha_reset_sync"]),
]
GLUE = ("top and core glue", ["rha", "rha_core"])
UNIT_FIELDS = ["unit", "instances", "cells", "flops", "area_um2"]

# CELL KINDS
# Inserted cells are told apart by the names that each step of the layout flow gives
# them, and by master where the name is not enough.
PHYSICAL = [
    ("well taps and end caps", re.compile(r"^TAPCELL")),
    ("decaps", re.compile(r"^DECAP")),
    ("fillers", re.compile(r"^FILLER")),
    ("SRAM macros", re.compile(r"^fakeram")),
]
INSERTED = [
    ("port buffers", lambda name, master: re.match(r"^(input|output)\d+$", name)),
    ("repair buffers and inverters", lambda name, master: re.match(r"^(rebuffer|load_slew|split|wire|max_cap|max_length)\d+$", name)),
    ("gates rebuilt by timing repair", lambda name, master: re.match(r"^remap\d+$", name)),
    ("hold cells", lambda name, master: re.match(r"^hold\d+$", name)),
    ("tie cells", lambda name, master: master.startswith("TIE")),
    ("scan enable tree", lambda name, master: re.match(r"^scan_en_buffer_\d+_\d+$", name)),
    ("clock gate test enable buffers", lambda name, master: re.search(r"_enable_buffer_\d+$", name)),
    ("clock trunk, branch and lane entry buffers",
     lambda name, master: re.match(r"^clock_(trunk_entry|trunk_middle|branch_\d+|lane\d+_entry)_buffer$", name)),
    ("clock taps", lambda name, master: re.match(r"^clock_tap_\w+_buffer$", name)),
    ("clock leaf buffers", lambda name, master: re.match(r"^clock_leaf_\w+_buffer$", name)),
    ("clock gate copies", lambda name, master: master.startswith("ICG") and re.search(r"_copy\d+$", name)),
    ("scan clock spine and branch stages", lambda name, master: re.match(r"^scan_clock_", name)),
]
RESIDUE = "other inserted cells"
MACRO = re.compile(r"^fakeram")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


# INPUTS
def read_units(path, failures):
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != UNIT_FIELDS:
            raise ValueError(f"the header is {reader.fieldnames}, not {UNIT_FIELDS}")
        for number, row in enumerate(reader, start=2):
            try:
                rows[row["unit"]] = {
                    "instances": int(row["instances"]),
                    "cells": int(row["cells"]),
                    "flops": int(row["flops"]),
                    "area": float(row["area_um2"]),
                }
            except (TypeError, ValueError):
                failures.append(f"units: line {number} does not parse: {row}")
    for label, modules in UNITS + [GLUE]:
        for module in modules:
            if module not in rows:
                failures.append(f"units: no row for {module}")
    return rows


def read_summary(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    for key in ("cells", "flops", "cell_area_um2"):
        if key not in figures:
            raise ValueError(f"no {key} line")
    return figures


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open_text(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise ValueError("no cell instances")
    return cells


def read_components(path):
    components = []
    inside = False
    entry = []
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "COMPONENTS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                if entry:
                    raise ValueError("a component entry is not closed")
                return components
            entry.extend(words)
            if entry[-1] == ";":
                if entry[0] != "-" or len(entry) < 3:
                    raise ValueError(f"unparsed component: {' '.join(entry)}")
                components.append((plain(entry[1]), entry[2]))
                entry = []
    raise ValueError("no complete COMPONENTS section")


def read_figures(path):
    with open(path) as stream:
        figures = json.load(stream)["figures"]
    return {key: figures[key] for key in ("synth_cells", "placed_cells")}


# COUNTS
def unit_rows(units):
    rows = []
    listed = set()
    for label, modules in UNITS + [GLUE]:
        present = [units[module] for module in modules if module in units]
        listed.update(modules)
        if not present:
            continue
        copies = 1 if label == GLUE[0] else present[0]["instances"]
        rows.append((label, modules, copies, {field: sum(row[field] for row in present) for field in ("cells", "flops", "area")}))
    for module in sorted(set(units) - listed):
        row = units[module]
        rows.append((module, [module], row["instances"], {field: row[field] for field in ("cells", "flops", "area")}))
    return rows


def layout_kinds(netlist, components):
    synthesized = {name: master for name, master in netlist.items() if not MACRO.match(master)}
    physical = Counter()
    inserted = Counter()
    residue = []
    kept = set()
    for name, master in components:
        kind = next((label for label, pattern in PHYSICAL if pattern.match(master)), None)
        if kind:
            physical[kind] += 1
        elif name in synthesized:
            kept.add(name)
        else:
            kind = next((label for label, test in INSERTED if test(name, master)), None)
            if kind:
                inserted[kind] += 1
            else:
                inserted[RESIDUE] += 1
                residue.append(f"{name} {master}")
    removed = Counter()
    for name, master in synthesized.items():
        if name not in kept:
            if master.startswith("TIE"):
                removed["tie cells"] += 1
            elif master.startswith(("BUF", "HB")):
                removed["buffers"] += 1
            else:
                removed["gates"] += 1
    return len(synthesized), len(kept), removed, inserted, physical, residue


# TABLES
def number(value, digits=0):
    if digits == 0 or float(value).is_integer():
        return f"{round(value):,}"
    return f"{value:,.{digits}f}"


def rst_table(headers, rows, groups=(), left=1):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    for label, first, last in groups:
        span = sum(widths[first:last + 1]) + 2 * (last - first)
        if len(label) > span:
            widths[last] += len(label) - span

    def line(cells):
        return "  ".join(str(cell).ljust(width) if index < left else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    head = [rule]
    if groups:
        spans = [" " * width for width in widths]
        underline = ["-" * width for width in widths]
        for label, first, last in groups:
            span = sum(widths[first:last + 1]) + 2 * (last - first)
            spans[first:last + 1] = [label.center(span)] + [None] * (last - first)
            underline[first:last + 1] = ["-" * span] + [None] * (last - first)
        head.append("  ".join(cell for cell in spans if cell is not None).rstrip())
        head.append("  ".join(cell for cell in underline if cell is not None).rstrip())
    head += [line(headers), rule]
    return "\n".join(head + [line(row) for row in rows] + [rule])


def unit_table(rows, flat):
    body = []
    total = {"cells": 0, "flops": 0, "area": 0.0}
    for label, modules, copies, figures in rows:
        for field in total:
            total[field] += figures[field]
        body.append([label, ", ".join(modules) if label == GLUE[0] else modules[0], number(copies),
                     number(figures["cells"] / copies, 1), number(figures["flops"] / copies, 1),
                     number(figures["area"] / copies, 1),
                     number(figures["cells"]), number(figures["flops"]), number(figures["area"], 1)])
    body.append(["sum, every module kept", "", "", "", "", "",
                 number(total["cells"]), number(total["flops"]), number(total["area"], 1)])
    body.append(["flat synthesis", "", "", "", "", "",
                 number(flat["cells"]), number(flat["flops"]), number(flat["cell_area_um2"], 1)])
    body.append(["difference", "", "", "", "", "",
                 f"{total['cells'] - flat['cells']:+,.0f}", f"{total['flops'] - flat['flops']:+,.0f}",
                 f"{total['area'] - flat['cell_area_um2']:+,.1f}"])
    headers = ["Unit", "Module", "Copies", "Cells", "Flops", "um2", "Cells", "Flops", "um2"]
    return rst_table(headers, body, [("Each copy", 3, 5), ("All copies", 6, 8)], left=2)


def layout_table(synthesized, removed, inserted, physical, placed):
    body = [["synthesized standard cells", number(synthesized)]]
    for kind, count in sorted(removed.items()):
        body.append([f"synthesized {kind} removed", f"{-count:,}"])
    for kind, test in INSERTED:
        body.append([kind, number(inserted[kind])])
    body.append([RESIDUE, number(inserted[RESIDUE])])
    body.append(["placed standard cells", number(placed)])
    for kind, pattern in PHYSICAL:
        body.append([f"{kind}, not counted", number(physical[kind])])
    return rst_table(["Cells", "Count"], body)


def spare_table(components, prefix):
    function = 0
    spares = Counter()
    for name, master in components:
        if any(pattern.match(master) for _, pattern in PHYSICAL):
            continue
        if not plain(name).startswith(prefix):
            function += 1
        elif master.startswith("TIE"):
            spares["tie cells of the spares"] += 1
        elif master.startswith(("SDF", "DFF")):
            spares["spare flip-flops"] += 1
        else:
            spares["spare gates"] += 1
    body = [["placed standard cells of the function", number(function)]]
    for kind in ("spare gates", "spare flip-flops", "tie cells of the spares"):
        body.append([f"{kind}, not counted in the size", number(spares[kind])])
    body.append(["placed standard cells in all", number(function + sum(spares.values()))])
    return rst_table(["Cells", "Count"], body), function + sum(spares.values()), sum(spares.values())


def main():
    parser = argparse.ArgumentParser(description="Unit sizes from synthesis and the cells that the layout adds.")
    parser.add_argument("--units", default="build/synth/units/units.csv", help="unit table of the build with every module kept")
    parser.add_argument("--flat-summary", default="build/synth/reports/summary.txt", help="summary of the flat synthesis")
    parser.add_argument("--netlist", default="build/synth/rha.v", help="flat synthesized netlist")
    parser.add_argument("--layout", default="build/flow/results/asap7/rha/base/6_final.def", help="final DEF")
    parser.add_argument("--figures", help="sign-off report.json whose synth_cells and placed_cells the counts must equal")
    parser.add_argument("--spares", help="final DEF of the layout with spare cells")
    parser.add_argument("--spare-figures", help="sign-off report.json of that layout, whose placed_cells the count must equal")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    failures = []
    try:
        units = read_units(args.units, failures)
        flat = read_summary(args.flat_summary)
        netlist = read_netlist(args.netlist)
        components = read_components(args.layout)
        figures = read_figures(args.figures) if args.figures else None
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL inputs: {error!r}")
        return 1

    # CHECKS
    synthesized, kept, removed, inserted, physical, residue = layout_kinds(netlist, components)
    placed = kept + sum(inserted.values())
    if synthesized != flat["cells"]:
        failures.append(f"synthesized cells: {synthesized:,} in the netlist, {flat['cells']:,.0f} in the summary")
    if figures:
        if synthesized != figures["synth_cells"]:
            failures.append(f"synthesized cells: {synthesized:,} counted, {figures['synth_cells']:,} in the figures")
        if placed != figures["placed_cells"]:
            failures.append(f"placed cells: {placed:,} counted, {figures['placed_cells']:,} in the figures")
    spare_rows = None
    if args.spares:
        try:
            spare_rows, spare_placed, spare_count = spare_table(read_components(args.spares), args.spare_prefix)
            spare_figures = read_figures(args.spare_figures) if args.spare_figures else None
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"FAIL inputs: {error!r}")
            return 1
        if spare_count == 0:
            failures.append(f"spare cells: none named {args.spare_prefix}* in {args.spares}")
        if spare_figures and spare_placed != spare_figures["placed_cells"]:
            failures.append(f"placed cells with spares: {spare_placed:,} counted, {spare_figures['placed_cells']:,} in the figures")
    for line in residue[:10]:
        print(f"residue: {line}", file=sys.stderr)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # REPORT
    print(f".. Generated by scripts/size_table.py from {args.units} (make synth-units) and {args.flat_summary}.")
    print()
    print(unit_table(unit_rows(units), flat))
    print()
    print(f".. Generated by scripts/size_table.py from {args.layout} and {args.netlist}.")
    print()
    print(layout_table(synthesized, removed, inserted, physical, placed))
    if spare_rows:
        print()
        print(f".. Generated by scripts/size_table.py from {args.spares}.")
        print()
        print(spare_rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
