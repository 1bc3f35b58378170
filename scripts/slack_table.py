#!/usr/bin/env python3
"""Worst setup and hold slack per mode and corner of two sign-off runs, side by side."""
import argparse
import json
import re
import sys


def fail(message):
    print(f"slack_table: {message}", file=sys.stderr)
    sys.exit(1)


def slacks(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read figures from {path}: {error}")
    table = {}
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", name)
        if match:
            table[match.groups()] = value * 1000.0
    if not table:
        fail(f"{path} holds no slack per mode and corner")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="report.json of the earlier release")
    parser.add_argument("--after", required=True, help="report.json of the fix")
    parser.add_argument("--labels", default="before,after")
    args = parser.parse_args()
    before = slacks(args.before)
    after = slacks(args.after)
    if set(before) != set(after):
        fail(f"the runs time different modes or corners: {sorted(set(before) ^ set(after))}")
    first, second = args.labels.split(",")
    print(f"{'kind':<6} {'mode':<6} {'corner':<6} {first + ' ps':>12} {second + ' ps':>12} {'change ps':>10}")
    worse = []
    order = {"SS": 0, "TT": 1, "FF": 2}
    for key in sorted(before, key=lambda item: (item[0] != "setup", item[1], order[item[2]])):
        change = after[key] - before[key]
        print(f"{key[0]:<6} {key[1]:<6} {key[2]:<6} {before[key]:>12.1f} {after[key]:>12.1f} {change:>+10.1f}")
        if change < -0.05:
            worse.append(f"{key[0]} {key[1]} {key[2]} {change:+.1f} ps")
    print("worse than before: " + (", ".join(worse) if worse else "none"))


if __name__ == "__main__":
    main()
