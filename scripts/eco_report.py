#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def read_timing(path):
    """Figures of flow/eco_timing.tcl: {(kind, mode, corner): (slack_ps, failing)}."""
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"eco_report: {path}:{number}: cannot read '{line}'")
        kind, mode, corner, slack, failing = words
        figures[(kind, mode, corner)] = (float(slack), int(failing))
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold", "hold_bank5_write_data"):
                if (kind, mode, corner) not in figures:
                    sys.exit(f"eco_report: {path} has no {kind} figure for {mode} at {corner}")
    return figures


def read_congestion(path):
    """Gcell edges over capacity, and the tracks by which they are over."""
    text = Path(path).read_text()
    edges = len(re.findall(r"^violation type:", text, re.M))
    tracks = sum(int(value) for value in re.findall(r"congestion:(\d+)", text))
    if edges and tracks == 0:
        sys.exit(f"eco_report: {path}: no congestion values in {edges} entries")
    return edges, tracks


def timing_table(base, eco, label_base, label_eco):
    lines = [f"{'check':<24}{'mode':<7}{'corner':<8}{label_base:>10}{label_eco:>10}{'change':>9}{'failing':>9}"]
    for kind in ("setup", "hold", "hold_bank5_write_data"):
        for mode in MODES:
            for corner in CORNERS:
                before, _ = base[(kind, mode, corner)]
                after, failing = eco[(kind, mode, corner)]
                lines.append(f"{kind:<24}{mode:<7}{corner:<8}{before:>10.1f}{after:>10.1f}{after - before:>+9.1f}{failing:>9d}")
    return lines


def judge(arguments):
    base = read_timing(arguments.base)
    eco = read_timing(arguments.eco)
    base_edges, base_tracks = read_congestion(arguments.base_congestion)
    eco_edges, eco_tracks = read_congestion(arguments.eco_congestion)

    faults = []
    if eco_tracks > base_tracks:
        faults.append(f"overflow of {eco_tracks} tracks, the released layout had {base_tracks}")
    for (kind, mode, corner), (slack, failing) in sorted(eco.items()):
        before, before_failing = base[(kind, mode, corner)]
        if kind in ("setup", "hold") and failing > before_failing:
            faults.append(f"{kind} in {mode} at {corner}: {failing} endpoints fail, {before_failing} before")
        if kind == "hold_bank5_write_data" and corner == "fast" and slack < before:
            faults.append(f"hold into bank 5's write data in {mode} at {corner} fell from {before:.1f} to {slack:.1f} ps")

    lines = ["ECO at global route, against the released layout timed the same way (estimates from routes)", ""]
    lines.append(f"overflow: {eco_edges} gcell edges by {eco_tracks} tracks (released layout {base_edges} by {base_tracks})")
    lines.append("")
    lines += timing_table(base, eco, "released", "eco")
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS the ECO may go to detailed routing"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def read_def(path):
    """Components as {name: (master, x, y, orient)} and each net's routing text."""
    components = {}
    routing = {}
    section = None
    net = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                place = statement.index("(") if "(" in statement else None
                if place is None:
                    components[name] = (master, None, None, None)
                else:
                    components[name] = (master, int(statement[place + 1]), int(statement[place + 2]), statement[place + 4])
            else:
                net = statement[1]
                routed = [index for index, word in enumerate(statement) if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD")]
                routing[net] = " ".join(statement[routed[0]:]) if routed else ""
            statement = []
    if not components or not routing:
        sys.exit(f"eco_report: {path} has no components or no nets")
    return components, routing


def report(arguments):
    base_cells, base_routing = read_def(arguments.base_def)
    eco_cells, eco_routing = read_def(arguments.eco_def)
    base_timing = read_timing(arguments.base_timing)
    eco_timing = read_timing(arguments.eco_timing)
    registers = [line.strip() for line in Path(arguments.registers).read_text().splitlines()
                 if line.strip() and not line.startswith("#")]

    def filler(master):
        return master.startswith(("FILLER", "DECAP", "TAPCELL"))

    added = sorted(name for name in eco_cells if name not in base_cells)
    removed = sorted(name for name in base_cells if name not in eco_cells)
    common = [name for name in eco_cells if name in base_cells]
    resized = sorted(name for name in common if eco_cells[name][0] != base_cells[name][0])
    moved = sorted(name for name in common if eco_cells[name][1:] != base_cells[name][1:])
    logic_added = [name for name in added if not filler(eco_cells[name][0])]
    logic_removed = [name for name in removed if not filler(base_cells[name][0])]
    rerouted = sorted(name for name in eco_routing
                      if name in base_routing and eco_routing[name] != base_routing[name])
    new_nets = sorted(name for name in eco_routing if name not in base_routing)
    gone_nets = sorted(name for name in base_routing if name not in eco_routing)

    lines = ["Release 1.1 ECO on the released layout", ""]
    lines.append("Changed registers (next state differs between the released and the patched netlist):")
    lines += [f"  {name}" for name in registers]
    lines.append("")
    lines.append(f"{'cells':<44}{'logic':>8}{'fill':>8}")
    lines.append(f"{'added':<44}{len(logic_added):>8}{len(added) - len(logic_added):>8}")
    lines.append(f"{'removed':<44}{len(logic_removed):>8}{len(removed) - len(logic_removed):>8}")
    lines.append(f"{'resized':<44}{len(resized):>8}{'':>8}")
    lines.append(f"{'moved':<44}{len(moved):>8}{'':>8}")
    lines.append("")
    lines.append(f"nets rerouted: {len(rerouted) + len(new_nets) + len(gone_nets)} ({len(rerouted)} kept nets with "
                 f"other wiring, {len(new_nets)} new nets, {len(gone_nets)} removed nets)")
    lines.append("")
    lines.append("Setup and hold in ps, the router's timing on extracted wires, released layout and ECO:")
    lines += timing_table(base_timing, eco_timing, "released", "eco")
    lines.append("")
    masters = {}
    for name in logic_added:
        masters[eco_cells[name][0]] = masters.get(eco_cells[name][0], 0) + 1
    lines.append("Cells added: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    lines.append("Cells removed: " + " ".join(f"{name} ({base_cells[name][0]})" for name in logic_removed))
    if resized:
        lines.append("Cells resized: " + " ".join(resized))
    if moved:
        lines.append("Cells moved: " + " ".join(moved))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    Path(arguments.removed).write_text("\n".join(logic_removed) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("judge")
    check.add_argument("--base", required=True)
    check.add_argument("--eco", required=True)
    check.add_argument("--base-congestion", required=True)
    check.add_argument("--eco-congestion", required=True)
    check.add_argument("--out", required=True)
    summary = commands.add_parser("report")
    for option in ("base-def", "eco-def", "base-timing", "eco-timing", "registers", "out", "removed"):
        summary.add_argument(f"--{option}", required=True)
    arguments = parser.parse_args()
    if arguments.command == "judge":
        sys.exit(judge(arguments))
    sys.exit(report(arguments))


if __name__ == "__main__":
    main()
