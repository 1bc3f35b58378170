#!/usr/bin/env python3
"""Planned and routed lengths of the metal-only fix's connections.

Each new connection's planned length is the Manhattan distance between its
driver and load pins, priced with the specification's wire cost at SS. The
routed figure is the net's wire length in the final DEF for a net that the
fix creates, and the growth over the start DEF for a net that gains a load.
"""
import argparse
import re
import sys
import tomllib

# WIRE COST
# Specification, Spare cells: a BUFx2 driving M2 into one INVx1 at SS
# (make wire-cost), length in um and added delay in ps.
WIRE_COST = [(0.0, 0.0), (10.0, 7.1), (20.0, 14.2), (40.0, 28.9), (60.0, 45.1), (100.0, 84.0)]

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"metal_report: {message}", file=sys.stderr)
    sys.exit(1)


def cost(length):
    for (x0, y0), (x1, y1) in zip(WIRE_COST, WIRE_COST[1:]):
        if length <= x1:
            return y0 + (y1 - y0) * (length - x0) / (x1 - x0)
    fail(f"{length:.1f} um is beyond the wire cost table")


def net_lengths(path, names):
    """Routed wire length in um of each named net, from a DEF's NETS section."""
    lengths = {}
    units = None
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                if current in names:
                    lengths[current] = 0
            if current in names and re.search(r"\b(ROUTED|NEW)\s+M\d", line):
                points = POINT.findall(line.split("RECT")[0])
                x, y = None, None
                previous = None
                for px, py in points:
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    if previous is not None:
                        lengths[current] += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
            if line.rstrip().endswith(";"):
                current = None
    if units is None:
        fail(f"{path} has no UNITS line")
    return {name: value / units for name, value in lengths.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connections", required=True)
    parser.add_argument("--start", required=True, help="DEF before the fix")
    parser.add_argument("--final", required=True, help="DEF after the fix")
    parser.add_argument("--spares", required=True, help="spare plan, for the distance bound")
    parser.add_argument("--units", type=float, default=1000.0)
    args = parser.parse_args()

    with open(args.spares, "rb") as handle:
        bound = tomllib.load(handle)["distance_bound_um"]

    rows = []
    with open(args.connections) as handle:
        for line in handle:
            tokens = [token.strip("{}") for token in re.findall(r"\{[^}]*\}|\S+", line)]
            if not tokens:
                continue
            if len(tokens) != 7:
                fail(f"cannot read connection line: {line.strip()}")
            net, driver, dx, dy, load, lx, ly = tokens
            planned = (abs(int(dx) - int(lx)) + abs(int(dy) - int(ly))) / args.units
            rows.append((net, driver.replace("\\", ""), load, planned))
    if not rows:
        fail(f"{args.connections} holds no connection")

    names = set(row[0] for row in rows)
    before = net_lengths(args.start, names)
    after = net_lengths(args.final, names)
    missing = sorted(names - set(after))
    if missing:
        fail(f"{args.final} lacks {' '.join(missing)}")

    print(f"{'net':<22} {'driver':<44} {'load':<28} {'planned um':>10} {'cost ps':>7} "
          f"{'routed um':>9} {'kind':<8}")
    worst = 0.0
    longest = 0.0
    for net, driver, load, planned in rows:
        grown = after[net] - before.get(net, 0.0)
        kind = "new net" if net not in before else "growth"
        print(f"{net:<22} {driver:<44} {load:<28} {planned:>10.1f} {cost(planned):>7.1f} {grown:>9.1f} {kind:<8}")
        worst = max(worst, planned)
    for net in sorted(names):
        longest = max(longest, after[net] - before.get(net, 0.0))
    print(f"connections: {len(rows)}, longest planned {worst:.1f} um against the bound of {bound:.0f} um, "
          f"largest routed net or growth {longest:.1f} um")
    print(f"nets: {len(names)}, routed length {sum(after.values()):.1f} um after, "
          f"{sum(before.get(name, 0.0) for name in names):.1f} um before")
    if worst > bound:
        print(f"metal_report: FAIL, a planned connection of {worst:.1f} um is over the bound of {bound:.0f} um")
        sys.exit(1)


if __name__ == "__main__":
    main()
