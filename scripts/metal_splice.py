#!/usr/bin/env python3
"""Splice the routed nets of a metal-only fix into the DEF that it starts from.

Every line of the start DEF is kept except the NETS entries of the touched
nets, which are taken from the routed scratch DEF, and the NETS count. Nets
that the fix creates are appended at the end of the section.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
COUNT = re.compile(r"^NETS (\d+) ;\s*$")


def fail(message):
    print(f"metal_splice: {message}", file=sys.stderr)
    sys.exit(1)


def name_of(token):
    return token.replace("\\", "")


def read_nets(path):
    """Lines before NETS, the NETS entries in order, and the lines after."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if COUNT.match(line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no NETS section")
    entries = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if current is None:
            if not match:
                fail(f"{path}: line outside a net entry: {line.strip()[:80]}")
            current = [name_of(match.group(1)), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        fail(f"{path}: net {current[0]} has no end")
    declared = int(COUNT.match(lines[start]).group(1))
    if declared != len(entries):
        fail(f"{path}: NETS says {declared}, the section holds {len(entries)}")
    return lines[:start], entries, lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF that the fix starts from")
    parser.add_argument("--routed", required=True, help="scratch DEF with the touched nets routed")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    if not touched:
        fail(f"{args.nets} names no net")

    head, start_entries, tail = read_nets(args.start)
    _, routed_entries, _ = read_nets(args.routed)
    routed = dict((name, text) for name, text in routed_entries)
    missing = [name for name in touched if name not in routed]
    if missing:
        fail(f"the routed DEF lacks {' '.join(missing[:10])}")

    # A touched net must carry routing unless it has lost every load.
    for name in touched:
        text = "".join(routed[name])
        pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        if len(pins) > 1 and "ROUTED" not in text:
            fail(f"net {name} has {len(pins)} pins and no routing")

    start_names = set(name for name, _ in start_entries)
    out_entries = []
    replaced = 0
    for name, text in start_entries:
        if name in routed and name in touched:
            out_entries.append(routed[name])
            replaced += 1
        else:
            out_entries.append(text)
    added = [name for name in touched if name not in start_names]
    for name in added:
        out_entries.append(routed[name])

    with open(args.out, "w") as out:
        out.writelines(head)
        out.write(f"NETS {len(out_entries)} ;\n")
        for text in out_entries:
            out.writelines(text)
        out.writelines(tail)
    print(f"metal_splice: {replaced} nets replaced, {len(added)} added, {len(out_entries)} nets in {args.out}")


if __name__ == "__main__":
    main()
