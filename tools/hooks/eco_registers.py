#!/usr/bin/env python3
import json
import sys

# Only a complete, decided comparison gives the list of changed registers.
report = json.load(open(sys.argv[1]))
comparison = report.get("comparison") or {}
diagnosis = report.get("diagnosis") or {}
if report.get("exit_code") not in (0, 1):
    sys.exit(f"eco_registers: no answer ({report.get('verdict')}: {report.get('why')})")
if comparison.get("differences_truncated") or diagnosis.get("undecided") or diagnosis.get("open") \
        or diagnosis.get("unmatched"):
    sys.exit("eco_registers: the comparison left points open or cut the list short")
if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
    sys.exit("eco_registers: not every compare point was compared")

registers = set()
for difference in comparison.get("differences", []):
    for side in ("golden", "candidate"):
        name, _, pin = difference[side].rpartition(":")
        if pin != "data" or not name:
            sys.exit(f"eco_registers: {difference[side]} is no register's data input")
    if difference["golden"] != difference["candidate"]:
        sys.exit(f"eco_registers: {difference['golden']} is paired with {difference['candidate']}")
    registers.add(difference["golden"].rpartition(":")[0])

stores = report.get("counted", {}).get("stores", [])
print(f"# {len(registers)} of {stores[0] if stores else '?'} registers take another next state")
for name in sorted(registers):
    print(name)
