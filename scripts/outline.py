#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

ASPECT_RATIO = 4.0
TARGET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
LEAST_DIE_HEIGHT_UM = 85.0
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# CELL VIEWS
def read_lef(path, sizes, sites):
    macro = None
    site = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, site = words[1], None
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = site = None
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size


# LAYOUT
def read_def(path):
    layout = {"units": None, "die": None, "rows": [], "components": []}
    inside = False
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise ValueError("DIEAREA is not a rectangle")
                layout["die"] = numbers
            elif words[0] == "ROW":
                layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-":
                text = " ".join(words)
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                layout["components"].append((words[2], place))
    if layout["units"] is None or layout["die"] is None or not layout["rows"]:
        raise ValueError("no UNITS, DIEAREA or ROW statements")
    return layout


def netlist_area(path, sizes):
    area = 0.0
    macro_area = 0.0
    unknown = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open_text(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if not match or match.group(1) in VERILOG_WORDS:
                continue
            master = match.group(1)
            if master not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[master]
            area += width * height
            if master.startswith("fakeram"):
                macro_area += width * height
    return area, macro_area, unknown


def main():
    parser = argparse.ArgumentParser(description="Die, core and starting utilization of a layout.")
    parser.add_argument("layout", help="DEF of the floorplan or a later stage")
    parser.add_argument("netlist", help="synthesized netlist that set the outline")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    sizes = {}
    sites = {}
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
    try:
        for path in lefs:
            read_lef(path, sizes, sites)
        layout = read_def(args.layout)
        area, macro_area, unknown = netlist_area(args.netlist, sizes)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    if unknown:
        print(f"FAIL the netlist holds cells of no known view, such as {sorted(unknown)[:5]}")
        return 1
    if area == 0.0:
        print(f"FAIL {args.netlist} holds no cells")
        return 1

    # DIE
    unit = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    die_width = (x1 - x0) / unit
    die_height = (y1 - y0) / unit

    # CORE
    # The core is the box around the rows and the macros that stand in it.
    site_names = {row[0] for row in layout["rows"]}
    if not site_names <= set(sites):
        print(f"FAIL rows of unknown sites {sorted(site_names - set(sites))}")
        return 1
    site_width, row_height = sites[sorted(site_names)[0]]
    boxes = []
    for site, x, y, count, step in layout["rows"]:
        boxes.append((x, y, x + count * step, y + round(row_height * unit)))
    placed_area = 0.0
    for master, place in layout["components"]:
        if master not in sizes:
            print(f"FAIL the layout holds cells of no known view, such as {master}")
            return 1
        width, height = sizes[master]
        placed_area += width * height
        if master.startswith("fakeram") and place:
            x, y = int(place.group(1)), int(place.group(2))
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + round(width * unit), y + round(height * unit)))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_width = (core[2] - core[0]) / unit
    core_height = (core[3] - core[1]) / unit
    core_area = core_width * core_height

    # FIGURES
    print(f"{'die':12s} {die_width:9.3f} x {die_height:7.3f} um  {die_width * die_height:10.1f} um2")
    print(f"{'core':12s} {core_width:9.3f} x {core_height:7.3f} um  {core_area:10.1f} um2"
          f"  at ({core[0] / unit:.3f}, {core[1] / unit:.3f})")
    print(f"{'netlist':12s} {area - macro_area:10.1f} um2 cells, {macro_area:.1f} um2 macros")
    print(f"{'placed':12s} {placed_area:10.1f} um2, {100.0 * placed_area / core_area:.2f}% of the core")

    # TARGETS
    # The outline is snapped to sites across and rows up, so 4:1 holds within one step of either.
    checks = []
    aspect = die_width / die_height
    aspect_met = (abs(die_width - ASPECT_RATIO * die_height) <= site_width + 1e-6
                  or abs(die_height - die_width / ASPECT_RATIO) <= row_height + 1e-6)
    checks.append(("aspect", aspect_met, f"{aspect:.4f}:1", f"{ASPECT_RATIO:.1f}:1 within one site or row"))
    utilization = area / core_area
    checks.append(("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"{100.0 * utilization:.2f}%", f"{100.0 * TARGET_UTILIZATION:.0f}% within 1 point"))
    checks.append(("die height", die_height >= LEAST_DIE_HEIGHT_UM, f"{die_height:.3f} um",
                   f"at least {LEAST_DIE_HEIGHT_UM:.0f} um"))
    print(f"{'target':12s} {'measured':>12s}  {'limit':30s} result")
    for name, passed, figure, limit in checks:
        print(f"{name:12s} {figure:>12s}  {limit:30s} {'pass' if passed else 'FAIL'}")
    failures = sum(1 for check in checks if not check[1])
    print(f"outline: {'pass' if not failures else f'FAIL, {failures} misses'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
