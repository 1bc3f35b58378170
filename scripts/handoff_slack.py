#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
# The read-back may differ from sign-off by this share of the clk_core period.
SHARE = 0.02

SLACK_LINE = re.compile(r"^SLACK (setup|hold) (\S+) (SS|FF) slack_ps=(-?[0-9.]+) start=(\S+) end=(\S+)$")
PATH_LINE = re.compile(r"^PATH (setup|hold) (\S+) (SS|FF) [1-9][0-9]* start=\S+ end=\S+ slack_ps=-?[0-9.]+ "
                       r"cell_ps=-?[0-9.]+ wire_ps=-?[0-9.]+ group=\S+$")
UNCONSTRAINED_LINE = re.compile(r"^UNCONSTRAINED (\S+) (SS|FF) endpoints=([0-9]+)$")
ARRIVAL_LINE = re.compile(r"^# (\S+)\s+(\S+)\s+(-?[0-9.]+) ps at slow,\s+(-?[0-9.]+) ps at fast$")


def read_session(log, mode, corner, failures):
    """Slacks by check, and the count of unconstrained endpoints under the key 'unconstrained'."""
    if not log.is_file():
        failures.append(f"{mode} {corner}: no log {log}")
        return {}
    slacks = {}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("FAIL "):
            failures.append(f"{mode} {corner}: {line[5:]}")
        elif line.startswith("UNCONSTRAINED "):
            match = UNCONSTRAINED_LINE.match(line)
            if not match or match.group(1) != mode or match.group(2) != corner or "unconstrained" in slacks:
                failures.append(f"{mode} {corner}: unparsed line '{line}'")
                continue
            slacks["unconstrained"] = int(match.group(3))
        elif line.startswith("SLACK "):
            match = SLACK_LINE.match(line)
            if not match or match.group(2) != mode or match.group(3) != corner:
                failures.append(f"{mode} {corner}: unparsed line '{line}'")
                continue
            if match.group(1) in slacks:
                failures.append(f"{mode} {corner}: two {match.group(1)} slack lines")
            slacks[match.group(1)] = float(match.group(4))
        elif line.startswith("PATH ") and not PATH_LINE.match(line):
            failures.append(f"{mode} {corner}: unparsed line '{line}'")
        elif line == f"DONE read-back {mode} {corner}":
            done = True
    if not done:
        failures.append(f"{mode} {corner}: the session did not finish ({log})")
    for check in CHECKS:
        if check not in slacks:
            failures.append(f"{mode} {corner}: no {check} slack in {log}")
    if "unconstrained" not in slacks:
        failures.append(f"{mode} {corner}: no count of unconstrained endpoints in {log}")
    return slacks


def read_arrivals(sdc, failures):
    if not sdc.is_file():
        failures.append(f"no hand-off SDC {sdc}")
        return {}
    arrivals = {}
    for line in sdc.read_text(errors="replace").splitlines():
        match = ARRIVAL_LINE.match(line)
        if match:
            arrivals[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    if not arrivals:
        failures.append(f"{sdc} gives no mean clock arrival")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off SDC's read-back slacks with sign-off's figures.")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("--log-dir", required=True, help="folder of MODE_CORNER.log read-back logs")
    parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off rha_MODE.sdc files")
    args = parser.parse_args()

    failures = []
    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL sign-off report {args.report} cannot be read: {error}")
        return 1
    period_ns = figures.get("period_clk_core_ns")
    if not isinstance(period_ns, (int, float)) or period_ns <= 0:
        print(f"FAIL {args.report} has no period_clk_core_ns")
        return 1
    limit = SHARE * period_ns * 1000.0
    modes = args.modes.split()
    if not modes:
        print("FAIL no mode given")
        return 1

    rows = []
    counts = []
    for mode in modes:
        for corner in CORNERS:
            slacks = read_session(Path(args.log_dir) / f"{mode}_{corner}.log", mode, corner, failures)
            counts.append((mode, corner, slacks.get("unconstrained")))
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                signoff = figures.get(key)
                if not isinstance(signoff, (int, float)):
                    failures.append(f"{check} {mode} {corner}: {args.report} has no {key}")
                    continue
                if check in slacks:
                    rows.append((f"{check} slack", mode, corner, slacks[check], signoff * 1000.0))

        arrivals = read_arrivals(Path(args.sdc_dir) / f"rha_{mode}.sdc", failures)
        for clock, pair in sorted(arrivals.items()):
            for corner, value in zip(CORNERS, pair):
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                signoff = figures.get(key)
                if not isinstance(signoff, (int, float)):
                    failures.append(f"{clock} {mode} {corner}: {args.report} has no {key}")
                    continue
                rows.append((f"{clock} arrival", mode, corner, value, signoff * 1000.0))

    print(f"{'mode':<6} {'corner':<6} {'unconstrained endpoints':>23}  result")
    for mode, corner, count in counts:
        shown = "-" if count is None else str(count)
        result = "pass" if count == 0 else "FAIL"
        print(f"{mode:<6} {corner:<6} {shown:>23}  {result}")
        if count:
            failures.append(f"{mode} {corner}: {count} unconstrained endpoints")
    print()
    print(f"{'figure':<18} {'mode':<6} {'corner':<6} {'hand-off ps':>11} {'sign-off ps':>11} "
          f"{'apart ps':>9}  result (limit {limit:.1f} ps)")
    for name, mode, corner, handoff, signoff in rows:
        apart = handoff - signoff
        result = "pass" if abs(apart) <= limit else "FAIL"
        print(f"{name:<18} {mode:<6} {corner:<6} {handoff:>11.1f} {signoff:>11.1f} {apart:>+9.1f}  {result}")
        if result != "pass":
            failures.append(f"{name} {mode} {corner}: hand-off {handoff:.1f} ps against sign-off's "
                            f"{signoff:.1f} ps, {abs(apart):.1f} ps apart")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "pass"
    print(f"hand-off SDC read-back: {verdict} ({', '.join(modes)} at {' and '.join(CORNERS)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
