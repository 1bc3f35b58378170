#!/usr/bin/env python3
"""Hold a layout's die, core box and macro places to those of a reference layout."""

import argparse
import re
import sys

MACRO_MASTERS = ("fakeram_256x64", "fakeram_256x128")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s+\+ (FIXED|FIRM|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_layout(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS section")

    # ROWS
    # The DEF gives the core box only through its rows, which the macros cut,
    # so every row's site, origin, orientation and length is compared.
    rows = [ROW.match(line) for line in text.splitlines() if line.startswith("ROW ")]
    if not rows or None in rows:
        fail(f"{path} has no rows, or a row that cannot be read")
    row_set = sorted(tuple(row.groups()) for row in rows)

    # MACROS
    macros = {}
    for line in section.group(1).splitlines():
        match = COMPONENT.match(line)
        if match and match.group(2) in MACRO_MASTERS:
            name = match.group(1).replace("\\", "")
            macros[name] = (match.group(2), match.group(3), int(match.group(4)), int(match.group(5)), match.group(6))
    if not macros:
        fail(f"{path} holds no {' or '.join(MACRO_MASTERS)}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), row_set, macros


def box_text(box, dbu):
    return " ".join(f"{value / dbu:.3f}" for value in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF to check")
    parser.add_argument("--reference", required=True, help="DEF whose floorplan the layout must keep")
    args = parser.parse_args()

    dbu, die, rows, macros = read_layout(args.layout)
    reference_dbu, reference_die, reference_rows, reference_macros = read_layout(args.reference)
    if dbu != reference_dbu:
        fail(f"database units differ: {dbu} against {reference_dbu}")

    checks = [("die", box_text(die, dbu), box_text(reference_die, dbu), die == reference_die),
              ("rows (site, origin, orientation, length)", f"{len(rows)} rows", f"{len(reference_rows)} rows",
               rows == reference_rows)]
    for name in sorted(set(macros) | set(reference_macros)):
        if name not in macros or name not in reference_macros:
            side = "layout" if name not in macros else "reference"
            checks.append((name, "missing" if side == "layout" else "extra", "present" if side == "layout" else "absent", False))
            continue
        master, status, x, y, orient = macros[name]
        _, _, ref_x, ref_y, ref_orient = reference_macros[name]
        measured = f"{x / dbu:.3f} {y / dbu:.3f} {orient} {status}"
        expected = f"{ref_x / dbu:.3f} {ref_y / dbu:.3f} {ref_orient}"
        checks.append((name, measured, expected, (x, y, orient) == (ref_x, ref_y, ref_orient) and status == "FIXED"))

    print(f"{'item':40s} {'layout':34s} {'reference':28s} result")
    for name, measured, expected, passed in checks:
        print(f"{name:40s} {measured:34s} {expected:28s} {'pass' if passed else 'FAIL'}")
    failures = sum(not passed for _, _, _, passed in checks)
    print(f"floorplan same: {'pass' if not failures else f'FAIL, {failures} of {len(checks)} items differ'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
