#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.32
CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
MACRO_NAME = re.compile(r"^fakeram")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# MASTERS
def def_masters(path):
    masters = []
    inside = False
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return masters
            elif inside and words[0] == "-" and len(words) >= 3:
                masters.append(words[2])
    raise ValueError("no complete COMPONENTS section")


def netlist_masters(path):
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open_text(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed standard cells.")
    parser.add_argument("layout", help="a DEF, or the final netlist (.v)")
    args = parser.parse_args()

    try:
        if re.search(r"\.def(\.gz)?$", args.layout):
            masters = def_masters(args.layout)
        else:
            masters = netlist_masters(args.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.layout}: {error}")
        return 1

    # COUNT
    flavors = Counter()
    skipped = Counter()
    unknown = Counter()
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            skipped["fill, decap and tap"] += 1
        elif MACRO_NAME.match(master):
            skipped["macros"] += 1
        else:
            match = CELL_NAME.match(master)
            if match:
                flavors[match.group(1)] += 1
            else:
                unknown[master] += 1
    if unknown:
        print(f"FAIL {sum(unknown.values())} cells of no ASAP7 flavor, such as {sorted(unknown)[:5]}")
        return 1
    cells = sum(flavors.values())
    if cells == 0:
        print(f"FAIL {args.layout} holds no standard cells")
        return 1

    # REPORT
    print(f"{'flavor':8s} {'cells':>7s} {'share':>7s}")
    for flavor, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if flavors[flavor] or flavor != "SRAM":
            print(f"{name:8s} {flavors[flavor]:7d} {100.0 * flavors[flavor] / cells:6.2f}%")
    print(f"{'total':8s} {cells:7d}")
    for kind, count in sorted(skipped.items()):
        print(f"not counted: {count} {kind}")
    share = flavors["SL"] / cells
    passed = share <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'} SLVT share {100.0 * share:.2f}% against at most {100.0 * SLVT_LIMIT:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
