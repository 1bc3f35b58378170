#!/usr/bin/env python3
"""Write the block's signal pin table from the final DEF as reStructuredText."""

import argparse
import re
import sys

CLOCKS = [
    (r"lane(\d)_data", lambda m: f"rxclk{m.group(1)}"),
    (r"rxclk\d", lambda m: "own root"),
    (r"res_(data|valid|ready)", lambda m: "clk_core"),
    (r"clk_core|scan_clk", lambda m: "own root"),
    (r"scan_(in|out)", None),
    (r"core_rst_n|lane\d_rst_n", lambda m: "none (asynchronous)"),
    (r"test_mode|scan_en", lambda m: "none (static)"),
]


def fail(message):
    print(f"FAIL pin_table: {message}")
    sys.exit(1)


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"PINS declares {section.group(1)} pins, {len(entries)} read")
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if " + SPECIAL" in entry or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and place):
            fail(f"pin {name} has no direction, layer or placement")
        x, y = (int(value) / scale for value in place.groups())
        pins.append({"name": name, "direction": direction.group(1).lower(), "layer": layer.group(1),
                     "x": x, "y": y})
    return die, pins


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 0.5:
        fail(f"pin {pin['name']} lies {gaps[edge]:.3f} um inside the {edge} edge")
    return edge


def clock_of(base, index):
    for pattern, rule in CLOCKS:
        match = re.fullmatch(pattern, base)
        if match:
            if rule is None:
                return "clk_core" if index < 8 else f"rxclk{index - 8}"
            return rule(match)
    fail(f"no clock is known for pin {base}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="the run that built the DEF")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    groups = {}
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], 0)
        edge = edge_of(pin, die)
        if base.startswith("scan_"):
            key = (base, clock_of(base, index))
        else:
            key = (base, None)
        pin["index"] = index
        pin["edge"] = edge
        groups.setdefault(key, []).append(pin)

    rows = []
    for (base, _), members in groups.items():
        members.sort(key=lambda pin: pin["index"])
        edges = {pin["edge"] for pin in members}
        layers = {pin["layer"] for pin in members}
        if len(edges) != 1:
            fail(f"{base} is split over the {', '.join(sorted(edges))} edges")
        edge = edges.pop()
        along = "x" if edge in ("north", "south") else "y"
        coords = sorted(pin[along] for pin in members)
        indices = [pin["index"] for pin in members]
        if len(members) == 1:
            name = members[0]["name"]
        elif indices == list(range(min(indices), max(indices) + 1)):
            name = f"{base}[{max(indices)}:{min(indices)}]"
        else:
            name = f"{base}[{','.join(str(index) for index in indices)}]"
        if len(coords) == 1:
            position = f"{along} = {coords[0]:.3f}"
            pitch = ""
        else:
            position = f"{along} = {coords[0]:.3f} to {coords[-1]:.3f}"
            pitch = f"{min(b - a for a, b in zip(coords, coords[1:])):.3f}"
        rows.append((edge, coords[0], name, members[0]["direction"], "/".join(sorted(layers)), position, pitch,
                     clock_of(base, members[0]["index"])))

    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    header = ("Pins", "Direction", "Edge", "Layer", "Position (um)", "Pitch (um)", "Clock in func mode")
    table = [header] + [(f"``{row[2]}``", row[3], row[0], row[4], row[5], row[6], row[7]) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    print(f".. Generated by scripts/pin_table.py from the final DEF of run {args.run}; do not edit.")
    print()
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
