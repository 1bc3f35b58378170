#!/usr/bin/env python3
import argparse
import glob
import gzip
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

TARGET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO = 4.0
DIE_OVER_MACRO_UM = 1.0
ROW_HEIGHT_UM = 0.27
LEAST_ROW_UM = 14.0
TOP_LAYER = "M7"
LANE_BITS = 33
CORE_CHAINS = 8
LANES = 4
WEST_PORTS = ["clk_core", "core_rst_n", "scan_clk", "test_mode", "scan_en"] + [
    f"lane{lane}_rst_n" for lane in range(LANES)]
RESET_PORTS = ["core_rst_n"] + [f"lane{lane}_rst_n" for lane in range(LANES)]
SPARE_PREFIX = "spare_"
LATCH_MASTER = re.compile(r"D[HL]Lx\d")
LOCKUP_MASTER = re.compile(r"DLLx[123]_ASAP7_75t_(R|L|SL)")
LOCKUP_NAME = re.compile(r"scan_lockup_\d+_\d+")


def plain(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


# SETTINGS
# Include lines are followed in place, as make reads them. The only variable an
# include may hold is the including file's own folder.
def read_settings(path, settings=None, depth=0):
    settings = {} if settings is None else settings
    if depth > 8:
        raise ValueError(f"{path}: includes nested too deep")
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*([:?]?)=\s*(.*?)\s*$")
    include = re.compile(r"^\s*(-?include|sinclude)\s+(.*?)\s*$")
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as stream:
        for line in stream:
            match = include.match(line)
            if match:
                names = match.group(2).replace("$(dir $(lastword $(MAKEFILE_LIST)))", folder + "/")
                for name in names.split():
                    if "$" in name:
                        raise ValueError(f"{path}: cannot resolve the include {name}")
                    name = os.path.join(folder, name)
                    if match.group(1) != "include" and not os.path.exists(name):
                        continue
                    read_settings(name, settings, depth + 1)
                continue
            match = pattern.match(line)
            if match and not (match.group(2) == "?" and match.group(1) in settings):
                settings[match.group(1)] = match.group(3)
    return settings


# CELL LIBRARY
class Library:
    def __init__(self):
        self.size = {}
        self.blocks = set()
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.clock_pins = defaultdict(set)
        self.functions = {}
        self.sequential = set()
        self.clock_gates = set()

    def read_lef(self, path):
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    if words[1] == "OUTPUT":
                        self.outputs[macro].add(pin)
                    elif words[1] == "INPUT":
                        self.inputs[macro].add(pin)

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    self.sequential.add(cell)
                elif "clock_gating_integrated_cell" in line:
                    self.clock_gates.add(cell)
                    self.sequential.add(cell)
                elif pin and re.match(r"\s*direction\s*:\s*output", line):
                    self.outputs[cell].add(pin)
                elif pin and re.match(r"\s*direction\s*:\s*input", line):
                    self.inputs[cell].add(pin)
                elif pin and re.match(r"\s*clock\s*:\s*true", line):
                    self.clock_pins[cell].add(pin)
                elif pin and re.match(r"\s*function\s*:", line):
                    self.functions[(cell, pin)] = line.split(":", 1)[1].strip().strip(";").strip().strip('"')

    def is_buffer(self, master):
        if master in self.sequential or len(self.inputs[master]) != 1 or len(self.outputs[master]) != 1:
            return False
        source = next(iter(self.inputs[master]))
        function = self.functions.get((master, next(iter(self.outputs[master]))), "").replace(" ", "")
        return function in (source, f"!{source}", f"(!{source})", f"!({source})")

    def is_scan_flop(self, master):
        return master in self.sequential and {"SI", "SE"} <= self.inputs[master]


# LAYOUT
class Layout:
    def __init__(self, path):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.special_layers = set()
        self.directions = {}
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = tuple(numbers[:4])
                    elif words[0] == "ROW":
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    self.take(section, statement)
                    statement = []

    def take(self, section, words):
        if section == "SPECIALNETS":
            self.special_layers.update(word for word in words if re.fullmatch(r"M\d+", word))
            return
        if words[0] != "-":
            return
        name = words[1]
        text = " ".join(words)
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                self.components[name] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
            else:
                self.components[name] = (words[2], None, None, None)
        elif section == "PINS":
            if "+ SPECIAL" in text:
                return
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            self.directions[name] = direction.group(1) if direction else "INPUT"
            if not layer or not place:
                self.pins[name] = (layer.group(1) if layer else None, None)
                return
            x0, y0, x1, y1 = (int(layer.group(index)) for index in range(2, 6))
            if place.group(4) in ("E", "W", "FE", "FW"):
                x0, y0, x1, y1 = y0, x0, y1, x1
            x, y = int(place.group(2)), int(place.group(3))
            self.pins[name] = (layer.group(1), (x + min(x0, -x1, x1), y + min(y0, -y1, y1),
                                                x + max(x1, -x0, x0), y + max(y1, -y0, y0)))
        elif section == "NETS":
            head = text.split(" + ")[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                self.nets[name].append((inst, pin))


# CONNECTIVITY
class Netlist:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.pin_net = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        for net, terminals in layout.nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    self.port_net[pin] = net
                    if layout.directions.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[inst][pin] = net
                master = layout.components[inst][0]
                if pin in library.outputs[master]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.domain_memo = {}

    def master(self, inst):
        return self.layout.components[inst][0]

    def output_net(self, inst):
        for pin in self.library.outputs[self.master(inst)]:
            if pin in self.pin_net[inst]:
                return self.pin_net[inst][pin]
        return None

    def domain(self, net, depth=0):
        if net is None or depth > 40:
            return ""
        if net in self.domain_memo:
            return self.domain_memo[net]
        self.domain_memo[net] = ""
        result = ""
        driver = self.driver.get(net)
        if driver and driver[0] == "PIN":
            if re.fullmatch(r"clk_core|rxclk[0-3]", driver[1]):
                result = driver[1]
        elif driver:
            inst = driver[0]
            master = self.master(inst)
            mux = re.search(r"u_clock_mux_(core|lane([0-3]))([./]|$)", plain(inst))
            if mux:
                result = "clk_core" if mux.group(1) == "core" else f"rxclk{mux.group(2)}"
            elif master in self.library.clock_gates:
                clocks = self.library.clock_pins[master] or {"CLK"}
                result = self.domain(self.pin_net[inst].get(next(iter(clocks))), depth + 1)
            elif master not in self.library.sequential and master not in self.library.blocks:
                found = {self.domain(self.pin_net[inst].get(pin), depth + 1) for pin in self.library.inputs[master]}
                found.discard("")
                result = found.pop() if len(found) == 1 else ""
        self.domain_memo[net] = result
        return result

    def flop_domain(self, inst):
        return self.domain(self.pin_net[inst].get("CLK"))

    def source_flop(self, inst):
        net = self.pin_net[inst].get("D")
        for _ in range(8):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return None
            master = self.master(driver[0])
            if master in self.library.sequential and master not in self.library.clock_gates:
                return driver[0]
            if not self.library.is_buffer(master):
                return None
            net = self.pin_net[driver[0]].get(next(iter(self.library.inputs[master])))
        return None

    def buffered_loads(self, net, depth=0):
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst != "PIN" and self.library.is_buffer(self.master(inst)) and depth < 8:
                found.extend(self.buffered_loads(self.output_net(inst), depth + 1))
            else:
                found.append((inst, pin))
        return found

    def reaches_port(self, net, port, depth=0):
        driver = self.driver.get(net)
        if driver is None or depth > 12:
            return False
        if driver[0] == "PIN":
            return driver[1] == port
        master = self.master(driver[0])
        if not self.library.is_buffer(master):
            return False
        return self.reaches_port(self.pin_net[driver[0]].get(next(iter(self.library.inputs[master]))), port, depth + 1)


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def netlist_area(path, library):
    area = 0.0
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) in library.size:
                width, height = library.size[match.group(1)]
                area += width * height
    return area


def check_outline(report, layout, library, settings, netlist_path):
    unit = layout.units
    die_width = (layout.die[2] - layout.die[0]) / unit
    die_height = (layout.die[3] - layout.die[1]) / unit
    macros = {name: entry for name, entry in layout.components.items() if entry[0] in library.blocks}
    tallest = max((library.size[entry[0]][1] for entry in macros.values()), default=0.0)
    report.check("outline", abs(die_width / die_height - ASPECT_RATIO) < 0.001 * ASPECT_RATIO
                 and tallest + DIE_OVER_MACRO_UM <= die_height <= tallest + DIE_OVER_MACRO_UM + 2 * ROW_HEIGHT_UM,
                 f"die {die_width:.3f} x {die_height:.3f} um, tallest macro {tallest:.2f} um")

    boxes = [(x, y, x + width, y + 1) for x, y, width in layout.rows]
    for master, x, y, orient in macros.values():
        width, height = library.size[master]
        boxes.append((x, y, x + round(width * unit), y + round(height * unit)))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    row_top = max(y for x, y, width in layout.rows) + round(ROW_HEIGHT_UM * unit)
    core = (core[0], core[1], core[2], max(core[3], row_top))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / unit / unit
    area = netlist_area(netlist_path, library)
    utilization = area / core_area
    report.check("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"netlist {area:.1f} um2 over core {core_area:.1f} um2 is {100 * utilization:.2f}%")

    placed = 0.0
    for master, x, y, orient in layout.components.values():
        if master in library.size:
            width, height = library.size[master]
            placed += width * height
    print(f"     placed cells, taps and macros fill {100 * placed / core_area:.2f}% of the core")
    return core, macros


def check_macros(report, layout, library, settings, core, macros):
    unit = layout.units
    banks = {}
    queues = []
    for name, (master, x, y, orient) in macros.items():
        match = re.search(r"(?:gen_bank\[|u_bank)([0-7])\]?[./]", plain(name))
        if master == "fakeram_256x128":
            queues.append(name)
        elif master == "fakeram_256x64" and match:
            banks[int(match.group(1))] = name
    report.check("macro count", len(banks) == 8 and len(queues) == 1,
                 f"{len(banks)} bank SRAMs and {len(queues)} queue")

    wrong = [plain(name) for name, entry in macros.items() if entry[3] not in ("N", "FN")]
    report.check("macro orientation", not wrong, "every macro R0 or MY" if not wrong else f"turned: {wrong}")

    pairs = []
    for pair in range(4):
        left, right = banks.get(2 * pair), banks.get(2 * pair + 1)
        if left is None or right is None:
            pairs.append(f"pair {pair} incomplete")
            continue
        if macros[left][3] != "FN" or macros[right][3] != "N" or macros[left][1] >= macros[right][1]:
            pairs.append(f"pair {pair} does not face its pin edges into one channel")
    report.check("macro pairs", not pairs, "each pair's pins face its channel" if not pairs else "; ".join(pairs))

    lifted = [plain(name) for name, entry in macros.items() if entry[2] != core[1]]
    report.check("macros flush south", not lifted, "every macro on the core's south edge" if not lifted
                 else f"not on the south edge: {lifted}")

    if queues:
        master, x, y, orient = macros[queues[0]]
        east = x + round(library.size[master][0] * unit)
        others = [entry[1] for name, entry in macros.items() if name != queues[0]]
        report.check("queue at east end", orient == "N" and east == core[2] and all(other < x for other in others),
                     f"queue R0 with its east edge at {east / unit:.3f} um, core ends at {core[2] / unit:.3f} um")

    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * unit)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * unit)
    keepouts = []
    for master, x, y, orient in macros.values():
        width, height = library.size[master]
        keepouts.append((x - halo_x, y - halo_y, x + round(width * unit) + halo_x, y + round(height * unit) + halo_y))
    intruders = []
    for name, (master, x, y, orient) in layout.components.items():
        if master in library.blocks or master not in library.size or x is None:
            continue
        width, height = library.size[master]
        box = (x, y, x + round(width * unit), y + round(height * unit))
        for keepout in keepouts:
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                intruders.append(plain(name))
                break
    report.check("macro keep-outs", not intruders, f"no cell within {halo_x / unit:.2f} x {halo_y / unit:.2f} um of a macro"
                 if not intruders else f"{len(intruders)} cells inside, such as {intruders[:3]}")

    short = [(x / unit, y / unit, width / unit) for x, y, width in layout.rows if width < LEAST_ROW_UM * unit]
    report.check("row pieces", not short, f"every row piece at least {LEAST_ROW_UM} um" if not short
                 else f"{len(short)} pieces under {LEAST_ROW_UM} um, such as {short[:3]}")


def pin_edge(layout, box):
    if box is None:
        return None
    if box[3] == layout.die[3]:
        return "north"
    if box[1] == layout.die[1]:
        return "south"
    if box[0] == layout.die[0]:
        return "west"
    if box[2] == layout.die[2]:
        return "east"
    return "inside"


def check_pins(report, layout):
    unit = layout.units
    die_width = layout.die[2] - layout.die[0]
    pins = {plain(name): entry for name, entry in layout.pins.items()}
    unplaced = [name for name, entry in pins.items() if entry[1] is None]
    report.check("pins placed", not unplaced, f"{len(pins)} pins" if not unplaced else f"unplaced: {unplaced[:5]}")

    def middle(name):
        box = pins[name][1]
        return (box[0] + box[2]) / 2

    problems = []
    for lane in range(LANES):
        centre = (2 * lane + 1) * die_width / 8
        names = [f"lane{lane}_data[{bit}]" for bit in range(LANE_BITS)] + [f"rxclk{lane}"]
        if any(name not in pins or pins[name][1] is None for name in names):
            problems.append(f"lane {lane} pins missing")
            continue
        if any(pin_edge(layout, pins[name][1]) != "north" for name in names):
            problems.append(f"lane {lane} not all on the north edge")
        xs = [middle(name) for name in names[:-1]]
        clock = middle(names[-1])
        if xs != sorted(xs) or min(xs) < lane * die_width / 4 or max(xs) > (lane + 1) * die_width / 4:
            problems.append(f"lane {lane} data bits out of order or outside the lane's quarter")
        if abs(clock - centre) > 0.1 * unit or not min(xs) < clock < max(xs):
            problems.append(f"rxclk{lane} at {clock / unit:.3f} um, not at the group centre {centre / unit:.3f} um")
    report.check("lane pins", not problems, "lanes 0 to 3 west to east, each group centred at (2N+1)/8"
                 if not problems else "; ".join(problems))

    result = [name for name in pins if name.startswith(("res_data", "res_valid", "res_ready"))]
    misplaced = [name for name in result if pins[name][1] is None or pin_edge(layout, pins[name][1]) != "south"
                 or middle(name) < 0.75 * die_width]
    report.check("result pins", len(result) == 130 and not misplaced,
                 f"{len(result)} result pins on the south edge in its east quarter" if len(result) == 130 and not misplaced
                 else f"{len(result)} of 130 result pins, misplaced: {misplaced[:5]}")

    west = WEST_PORTS + [name for name in pins if name.startswith(("scan_in", "scan_out"))]
    misplaced = [name for name in west if name not in pins or pin_edge(layout, pins[name][1]) != "west"]
    report.check("west pins", not misplaced, f"{len(west)} clock, reset and scan pins on the west edge"
                 if not misplaced else f"misplaced: {misplaced[:5]}")

    high = sorted({entry[0] for entry in pins.values() if entry[0] and layer_number(entry[0]) > layer_number(TOP_LAYER)})
    report.check("pin layers", not high, f"every pin on M1 to {TOP_LAYER}" if not high else f"pins on {high}")


def check_layers(report, layout, settings):
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    highest = settings.get("MAX_ROUTING_LAYER", "")
    report.check("routing layers", highest == TOP_LAYER and 1 <= layer_number(lowest) <= layer_number(TOP_LAYER),
                 f"signal routing {lowest} to {highest}")
    high = sorted(layer for layer in layout.special_layers if layer_number(layer) > layer_number(TOP_LAYER))
    report.check("grid layers", not high, f"supply wires on {sorted(layout.special_layers, key=layer_number)}"
                 if not high else f"supply wires above {TOP_LAYER}: {high}")


def check_scan(report, layout, library, netlist, spares=None, bounds=None):
    if bounds is not None and spares is None:
        spares = {name: None for name, entry in layout.components.items()
                  if plain(name).startswith(SPARE_PREFIX) and library.is_scan_flop(entry[0])}
    skipped = spares or {}
    flops = [name for name, entry in layout.components.items()
             if library.is_scan_flop(entry[0]) and name not in skipped]
    plain_flops = [name for name, entry in layout.components.items()
                   if entry[0] in library.sequential and entry[0] not in library.clock_gates
                   and not library.is_scan_flop(entry[0]) and not {"RESETN", "SETN"} & library.inputs[entry[0]]
                   and name not in skipped and not (bounds is not None and LOCKUP_NAME.fullmatch(plain(name)))]
    report.check("scan flops", not plain_flops, f"{len(flops)} scan flops, every flop without an asynchronous reset"
                 if not plain_flops else f"{len(plain_flops)} plain flops, such as {[plain(n) for n in plain_flops[:3]]}")

    first_stages = set()
    for flop in flops:
        source = netlist.source_flop(flop)
        if source and netlist.flop_domain(source) != netlist.flop_domain(flop):
            first_stages.add(flop)

    if bounds is None:
        on_chain, spares_on_chain = check_chains(report, layout, netlist, flops, first_stages, skipped)
    else:
        on_chain, spares_on_chain = check_balanced_chains(report, layout, netlist, flops, first_stages, skipped, bounds)

    loose = [flop for flop in flops if not netlist.reaches_port(netlist.pin_net[flop].get("SE"), "scan_en")]
    report.check("scan enable", not loose, "scan_en drives every SE through buffers" if not loose
                 else f"{len(loose)} SE pins not on scan_en, such as {[plain(n) for n in loose[:3]]}")

    if spares is not None:
        spare_flops = [name for name in spares if library.is_scan_flop(layout.components[name][0])]
        found = [f"{plain(name)} on chain {chain}" for name, chain in sorted(spares_on_chain.items())]
        report.check("spare scan", (spare_flops or bounds is not None) and not found,
                     f"none of the {len(spare_flops)} spare flops on a scan chain" if spare_flops and not found
                     else "; ".join(found) if found else "no spare flops in the layout")


def check_chains(report, layout, netlist, flops, first_stages, skipped):
    on_chain = set()
    spares_on_chain = {}
    problems = []
    for chain in range(CORE_CHAINS + LANES):
        wanted = "clk_core" if chain < CORE_CHAINS else f"rxclk{chain - CORE_CHAINS}"
        net = netlist.port_net.get(f"scan_in[{chain}]") or netlist.port_net.get(f"scan_in\\[{chain}\\]")
        out_port = next((name for name in layout.pins if plain(name) == f"scan_out[{chain}]"), None)
        members = []
        while net is not None:
            loads = netlist.buffered_loads(net)
            following = [inst for inst, pin in loads if pin == "SI" and inst != "PIN"]
            stitched = [inst for inst in following if inst in skipped]
            if stitched:
                # A spare stitched into the chain is passed through, so that the
                # chain's own flops are still traced and the spare is reported.
                for inst in stitched:
                    spares_on_chain.setdefault(inst, chain)
                following = [inst for inst in following if inst not in skipped]
                if (not following and len(stitched) == 1 and stitched[0] not in members
                        and not any(inst == "PIN" and pin == out_port for inst, pin in loads)):
                    members.append(stitched[0])
                    net = netlist.output_net(stitched[0])
                    continue
            if len(following) == 1 and following[0] not in on_chain and following[0] not in members:
                members.append(following[0])
                net = netlist.output_net(following[0])
            elif not following and any(inst == "PIN" and pin == out_port for inst, pin in loads):
                break
            else:
                problems.append(f"chain {chain} breaks after {len(members)} flops")
                members = []
                break
        members = [member for member in members if member not in skipped]
        if not members:
            if not problems or not problems[-1].startswith(f"chain {chain} "):
                problems.append(f"chain {chain} is missing")
            continue
        on_chain.update(members)
        domains = {netlist.flop_domain(member) for member in members}
        if domains != {wanted}:
            problems.append(f"chain {chain} holds {sorted(domains)}, not only {wanted}")
        if members[-1] in first_stages:
            problems.append(f"chain {chain} ends on the synchronizer first stage {plain(members[-1])}")
        print(f"     chain {chain:2d} {wanted:8s} {len(members):5d} flops, last {plain(members[-1])}")
    missing = [flop for flop in flops if flop not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {[plain(n) for n in missing[:3]]}")
    report.check("scan chains", not problems, f"{CORE_CHAINS} core chains and {LANES} lane chains, "
                 f"{len(first_stages)} synchronizer first stages, none at a chain's end"
                 if not problems else "; ".join(problems))

    return on_chain, spares_on_chain


# BALANCED CHAINS
# Chains that cross clock trees through lock-up latches, with the bounds of the
# config (SCAN_MAX_CHAIN_FLOPS, SCAN_MAX_TREE_CHANGES).
def scan_bounds(settings):
    keys = ("SCAN_MAX_CHAIN_FLOPS", "SCAN_MAX_TREE_CHANGES")
    given = [key for key in keys if key in settings]
    if not given:
        return None
    if len(given) != len(keys):
        raise ValueError(f"{given[0]} is set without {[key for key in keys if key not in given][0]}")
    values = []
    for key in keys:
        if not re.fullmatch(r"\d+", settings[key]):
            raise ValueError(f"{key} is '{settings[key]}', not a whole number")
        values.append(int(settings[key]))
    return tuple(values)


def tree(domain):
    return domain or "no traced clock"


def trace_balanced(netlist, chain, skipped, owner, spares_on_chain):
    net = netlist.port_net.get(f"scan_in[{chain}]") or netlist.port_net.get(f"scan_in\\[{chain}\\]")
    steps = []
    if net is None:
        return steps, False, f"chain {chain} is missing: scan_in[{chain}] is on no net"
    while True:
        loads = netlist.buffered_loads(net)
        following = [inst for inst, pin in loads if inst != "PIN"
                     and (pin == "SI" or (pin == "D" and LATCH_MASTER.match(netlist.master(inst))))]
        ports = sorted(plain(pin) for inst, pin in loads if inst == "PIN" and plain(pin).startswith("scan_out"))
        for inst in following:
            if inst in skipped:
                spares_on_chain.setdefault(inst, chain)
        own = [inst for inst in following if inst not in skipped]
        if not own and len(following) == 1 and not ports:
            own = following
        count = sum(1 for inst in steps if inst not in skipped and not LATCH_MASTER.match(netlist.master(inst)))
        if len(own) == 1 and not ports:
            inst = own[0]
            if inst in steps:
                return steps, False, f"chain {chain} loops back to {plain(inst)} after {count} flops"
            if inst in owner:
                return steps, False, f"chain {chain} runs into {plain(inst)} of chain {owner[inst]} after {count} flops"
            steps.append(inst)
            net = netlist.output_net(inst)
            if net is None:
                return steps, False, f"chain {chain} stops at {plain(inst)}, whose output is open"
            continue
        if not own and ports == [f"scan_out[{chain}]"]:
            return steps, True, None
        if not own and ports:
            return steps, True, f"chain {chain} ends at {', '.join(ports)}, not at scan_out[{chain}]"
        if not own and not steps:
            return steps, False, f"chain {chain} is missing: scan_in[{chain}] reaches no scan input"
        if not own:
            return steps, False, f"chain {chain} breaks after {count} flops at {plain(steps[-1])}"
        return steps, False, (f"chain {chain} forks after {count} flops into "
                              f"{[plain(inst) for inst in own[:3]] + ports[:1]}")


def check_lockup(netlist, chain, latch, change, launching):
    problems = []
    master = netlist.master(latch)
    if not LOCKUP_MASTER.fullmatch(master):
        problems.append(f"chain {chain} has {plain(latch)} of {master} at a change of tree, not a DLLx1, DLLx2 or DLLx3")
    if plain(latch) != f"scan_lockup_{chain}_{change}":
        problems.append(f"chain {chain} has {plain(latch)} at change {change}, not scan_lockup_{chain}_{change}")
    clock = netlist.domain(netlist.pin_net[latch].get("CLK"))
    if clock != launching:
        problems.append(f"chain {chain} clocks the lock-up latch {plain(latch)} from {tree(clock)}, "
                        f"not from the launching tree {tree(launching)}")
    return problems


def check_balanced_chains(report, layout, netlist, flops, first_stages, skipped, bounds):
    most_flops, most_changes = bounds
    owner = {}
    spares_on_chain = {}
    problems = []
    longest = latch_count = change_count = 0
    for chain in range(CORE_CHAINS + LANES):
        wanted = "clk_core" if chain < CORE_CHAINS else f"rxclk{chain - CORE_CHAINS}"
        steps, complete, problem = trace_balanced(netlist, chain, skipped, owner, spares_on_chain)
        if problem:
            problems.append(problem)
        steps = [inst for inst in steps if inst not in skipped]
        for inst in steps:
            owner[inst] = chain
        if not complete or not steps:
            continue

        # SEGMENTS
        segments = []
        latches = []
        waiting = []
        last = None
        for inst in steps:
            if LATCH_MASTER.match(netlist.master(inst)):
                waiting.append(inst)
                latches.append(inst)
                continue
            domain = netlist.flop_domain(inst)
            if last is None:
                problems.extend(f"chain {chain} begins with the latch {plain(latch)}" for latch in waiting)
                segments.append([domain, 1])
            elif domain != segments[-1][0]:
                change = len(segments) - 1
                launching = segments[-1][0]
                if not waiting:
                    problems.append(f"chain {chain} changes from {tree(launching)} to {tree(domain)} after "
                                    f"{plain(last)} without a lock-up latch")
                elif len(waiting) > 1:
                    problems.append(f"chain {chain} has {len(waiting)} latches between {plain(last)} and "
                                    f"{plain(inst)}, not one")
                for latch in waiting:
                    problems.extend(check_lockup(netlist, chain, latch, change, launching))
                segments.append([domain, 1])
            else:
                problems.extend(f"chain {chain} has the latch {plain(latch)} after {plain(last)}, where the tree "
                                f"does not change" for latch in waiting)
                segments[-1][1] += 1
            waiting = []
            last = inst
        problems.extend(f"chain {chain} ends on the lock-up latch {plain(latch)}" for latch in waiting)
        if last is None:
            problems.append(f"chain {chain} holds no flop")
            continue

        # BOUNDS
        count = sum(length for domain, length in segments)
        changes = len(segments) - 1
        first = next(inst for inst in steps if not LATCH_MASTER.match(netlist.master(inst)))
        if count > most_flops:
            problems.append(f"chain {chain} has {count} flops, over the bound of {most_flops}")
        if changes > most_changes:
            problems.append(f"chain {chain} changes tree {changes} times, more than {most_changes}")
        if segments[0][0] != wanted:
            problems.append(f"chain {chain} begins on {tree(segments[0][0])} at {plain(first)}, not on {wanted}")
        if segments[-1][0] != wanted:
            problems.append(f"chain {chain} ends on {tree(segments[-1][0])} at {plain(last)}, not on {wanted}")
        if last in first_stages:
            problems.append(f"chain {chain} ends on the synchronizer first stage {plain(last)}")
        longest = max(longest, count)
        latch_count += len(latches)
        change_count += changes
        trees = ", ".join(f"{tree(domain)} {length}" for domain, length in segments)
        print(f"     chain {chain:2d} {wanted:8s} {count:5d} flops: {trees}; "
              f"latches {' '.join(plain(latch) for latch in latches) or 'none'}; last {plain(last)}")

    missing = [flop for flop in flops if flop not in owner]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {[plain(n) for n in missing[:3]]}")
    stray = [name for name in layout.components if LOCKUP_NAME.fullmatch(plain(name)) and name not in owner]
    if stray:
        problems.append(f"{len(stray)} lock-up latches on no chain, such as {[plain(n) for n in stray[:3]]}")
    report.check("scan chains", not problems, f"{CORE_CHAINS} core chains and {LANES} lane chains, longest "
                 f"{longest} flops of at most {most_flops}, {latch_count} lock-up latches at {change_count} changes "
                 f"of tree, at most {most_changes} a chain, {len(first_stages)} synchronizer first stages, none at a "
                 f"chain's end" if not problems else "; ".join(problems))
    return set(owner), spares_on_chain


# SPARE CELLS
class SparePlan:
    def __init__(self, path):
        with open(path, "rb") as stream:
            plan = tomllib.load(stream)
        missing = [key for key in ("prefix", "radius_um", "tie_fanout", "tie_cell", "kinds", "logic", "island")
                   if key not in plan]
        if missing:
            raise ValueError(f"{path} has no {', '.join(missing)}")
        unknown = [kind for kind in list(plan["logic"]) + ["ff"] if kind not in plan["kinds"]]
        if unknown:
            raise ValueError(f"{path} gives no cell for {', '.join(unknown)}")
        for island in plan["island"]:
            if len(island.get("center", [])) != 2 or "name" not in island:
                raise ValueError(f"{path} has an island without a name or a center")
        self.path = path
        self.prefix = plan["prefix"]
        self.radius = float(plan["radius_um"])
        self.tie_fanout = int(plan["tie_fanout"])
        self.tie_cell = plan["tie_cell"]
        self.bound = plan.get("distance_bound_um")
        self.islands = {island["name"]: island for island in plan["island"]}
        self.logic = dict(plan["logic"])
        self.kinds = dict(plan["kinds"])
        self.clocks = sorted({clock for island in plan["island"] for clock in island.get("flops", {})})

    def cells(self, island):
        cells = {kind: (self.kinds[kind], count) for kind, count in self.logic.items() if count}
        for clock, count in self.islands[island].get("flops", {}).items():
            cells[f"ff_{clock}"] = (self.kinds["ff"], count)
        return cells

    def distance_kinds(self):
        return [kind for kind, count in self.logic.items() if count] + [f"ff_{clock}" for clock in self.clocks]


def find_spares(layout, plan):
    spares = {}
    strays = []
    islands = sorted(plan.islands, key=len, reverse=True)
    for name in layout.components:
        text = plain(name)
        if not text.startswith(plan.prefix):
            continue
        rest = text[len(plan.prefix):]
        island = next((island for island in islands if rest.startswith(island + "_")), None)
        match = island and re.fullmatch(r"(tie|ff_\w+|\w+)_(\d+)", rest[len(island) + 1:])
        if match:
            spares[name] = (island, match.group(1), int(match.group(2)))
        else:
            strays.append(text)
    return spares, strays


def cell_box(layout, library, name):
    master, x, y, orient = layout.components[name]
    if x is None or master not in library.size:
        return None
    width, height = library.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * layout.units), y + round(height * layout.units))


def check_spare_count(report, layout, library, plan, spares, strays):
    found = defaultdict(lambda: defaultdict(list))
    for name, (island, kind, index) in spares.items():
        found[island][kind].append((index, layout.components[name][0]))

    problems = []
    if strays:
        problems.append(f"{len(strays)} cells named as spares of no planned island or kind, such as {strays[:3]}")
    total = ties = 0
    for island in plan.islands:
        if island not in found:
            problems.append(f"island {island} missing")
            continue
        wanted = plan.cells(island)
        for kind in sorted(set(wanted) | set(found[island]) - {"tie"}):
            master, count = wanted.get(kind, (None, 0))
            cells = found[island].get(kind, [])
            indices = sorted(index for index, _ in cells)
            wrong = sorted({cell for _, cell in cells if cell != master})
            if indices != list(range(count)):
                problems.append(f"{island} has {len(cells)} {kind} of {count}")
            if wrong and master:
                problems.append(f"{island} {kind} on {wrong}, not {master}")
        pins = sum(count * len(library.inputs[master]) for master, count in wanted.values())
        needed = math.ceil(pins / plan.tie_fanout)
        tie_cells = found[island].get("tie", [])
        wrong = sorted({cell for _, cell in tie_cells if cell != plan.tie_cell})
        if len(tie_cells) < needed or wrong:
            problems.append(f"{island} has {len(tie_cells)} tie cells for {pins} inputs, at least {needed} "
                            f"{plan.tie_cell} wanted" + (f", found {wrong}" if wrong else ""))
        total += sum(len(cells) for kind, cells in found[island].items() if kind != "tie")
        ties += len(tie_cells)
    report.check("spare count", not problems, f"{len(plan.islands)} islands, {total} spares and {ties} tie cells "
                 f"as planned" if not problems else "; ".join(problems))


def check_spare_placement(report, layout, library, plan, spares):
    unit = layout.units
    reach = defaultdict(float)
    problems = []
    for name, (island, kind, index) in sorted(spares.items()):
        box = cell_box(layout, library, name)
        if box is None:
            problems.append(f"{plain(name)} not placed")
            continue
        centre_x, centre_y = (round(value * unit) for value in plan.islands[island]["center"])
        far = max(abs(box[0] - centre_x), abs(box[2] - centre_x), abs(box[1] - centre_y), abs(box[3] - centre_y)) / unit
        reach[island] = max(reach[island], far)
        if far > plan.radius:
            problems.append(f"{plain(name)} {far:.2f} um from the center of {island}")
    missing = [island for island in plan.islands if island not in reach]
    if missing:
        problems.insert(0, f"island missing: {', '.join(missing)}")
    widest = max(reach.items(), key=lambda item: item[1], default=("", 0.0))
    report.check("spare placement", not problems, f"every spare within {plan.radius} um of its island's center on "
                 f"each axis, {widest[0]} reaches {widest[1]:.2f} um" if not problems
                 else "; ".join(problems[:6]) + (f"; {len(problems) - 6} more" if len(problems) > 6 else ""))


def check_spare_ties(report, layout, library, netlist, plan, spares, used=()):
    problems = []
    tied = 0
    for name, (island, kind, index) in sorted(spares.items()):
        if kind == "tie" or plain(name) in used:
            continue
        for pin in sorted(library.inputs[layout.components[name][0]]):
            net = netlist.pin_net[name].get(pin)
            driver = netlist.driver.get(net) if net else None
            if net is None:
                problems.append(f"{plain(name)} {pin} floating")
            elif driver is None or driver[0] not in spares or spares[driver[0]][1] != "tie":
                problems.append(f"{plain(name)} {pin} on {plain(net)}, not on a tie cell")
            elif spares[driver[0]][0] != island:
                problems.append(f"{plain(name)} {pin} tied by {plain(driver[0])} of another island")
            else:
                tied += 1

    ties = [name for name, entry in spares.items() if entry[1] == "tie"]
    heaviest = 0
    for name in sorted(ties):
        net = netlist.output_net(name)
        loads = netlist.loads.get(net, []) if net else []
        heaviest = max(heaviest, len(loads))
        if len(loads) > plan.tie_fanout:
            problems.append(f"{plain(net)} has {len(loads)} loads, more than {plan.tie_fanout}")
        strangers = [inst for inst, pin in loads if inst not in spares or spares[inst][0] != spares[name][0]
                     or plain(inst) in used]
        if strangers:
            problems.append(f"{plain(name)} ties {len(strangers)} pins outside its island, such as {plain(strangers[0])}")
    if not spares:
        problems.append("no spare cells in the layout")
    report.check("spare ties", not problems, f"{tied} spare inputs tied low by {len(ties)} tie cells of their own "
                 f"islands, at most {heaviest} on one" if not problems
                 else "; ".join(problems[:6]) + (f"; {len(problems) - 6} more" if len(problems) > 6 else ""))


def check_spare_outputs(report, layout, library, netlist, spares, used=()):
    driving = []
    outputs = 0
    for name, (island, kind, index) in sorted(spares.items()):
        if kind == "tie" or plain(name) in used:
            continue
        for pin in sorted(library.outputs[layout.components[name][0]]):
            outputs += 1
            net = netlist.pin_net[name].get(pin)
            if net and netlist.loads.get(net):
                driving.append(f"{plain(name)} {pin} drives {plain(net)}")
    if not spares:
        driving.append("no spare cells in the layout")
    report.check("spare outputs", not driving, f"{outputs} spare outputs left open" if not driving
                 else "; ".join(driving[:6]) + (f"; {len(driving) - 6} more" if len(driving) > 6 else ""))


def check_spare_distance(report, layout, library, netlist, plan, spares, used=()):
    def centre(name):
        box = cell_box(layout, library, name)
        return None if box is None else ((box[0] + box[2]) / 2 / layout.units, (box[1] + box[3]) / 2 / layout.units)

    registers = defaultdict(list)
    unplaced = []
    for name, entry in layout.components.items():
        if entry[0] in library.sequential and entry[0] not in library.clock_gates and name not in spares:
            point = centre(name)
            if point is None:
                unplaced.append(plain(name))
                continue
            registers[netlist.flop_domain(name)].append((name, point))
    everyone = [register for members in registers.values() for register in members]

    sites = defaultdict(list)
    for name, (island, kind, index) in spares.items():
        if plain(name) in used:
            continue
        point = centre(name)
        if point is not None:
            sites[kind].append(point)

    problems = []
    if unplaced:
        problems.append(f"{len(unplaced)} registers not placed, such as {unplaced[:3]}")
    if registers.get(""):
        problems.append(f"{len(registers[''])} registers on no traced clock, such as "
                        f"{[plain(name) for name, _ in registers[''][:3]]}")
    print(f"     {'kind':14s} {'spares':>6s} {'registers':>9s} {'largest um':>10s}  farthest register")
    figures = {}
    for kind in plan.distance_kinds():
        clock = kind[3:] if kind.startswith("ff_") else None
        members = registers.get(clock, []) if clock else everyone
        points = sites.get(kind, [])
        if not points or not members:
            problems.append(f"no {kind} spare placed" if not points else f"no register on {clock}")
            print(f"     {kind:14s} {len(points):6d} {len(members):9d} {'-':>10s}")
            continue
        largest, farthest = max((min(abs(x - site_x) + abs(y - site_y) for site_x, site_y in points), name)
                                for name, (x, y) in members)
        figures[kind] = largest
        print(f"     {kind:14s} {len(points):6d} {len(members):9d} {largest:10.2f}  {plain(farthest)}")

    bound = plan.bound
    if not isinstance(bound, (int, float)) or isinstance(bound, bool):
        problems.append(f"{plan.path} sets no distance_bound_um" if bound is None
                        else f"distance_bound_um is {bound!r}, not a number")
    else:
        over = [f"{kind} {figure:.2f} um" for kind, figure in figures.items() if figure > bound]
        if over:
            problems.append(f"over the bound of {bound} um: {', '.join(over)}")
    worst = max(figures.items(), key=lambda item: item[1], default=("", 0.0))
    report.check("spare distance", not problems, f"every register within {worst[1]:.2f} um of a spare of each kind "
                 f"(farthest {worst[0]}), bound {bound} um" if not problems else "; ".join(problems))


def check_spares_used(report, layout, library, netlist, spares, used):
    """A spare that a fix uses has every pin on a net of the design, and drives a load."""
    problems = []
    for text in sorted(used):
        name = next((key for key in spares if plain(key) == text), None)
        if name is None:
            problems.append(f"{text} is not a spare of the layout")
            continue
        master = layout.components[name][0]
        for pin in sorted(library.inputs[master]):
            net = netlist.pin_net[name].get(pin)
            driver = netlist.driver.get(net) if net else None
            if net is None:
                problems.append(f"{text} {pin} floating")
            elif driver is not None and driver[0] in spares and spares[driver[0]][1] == "tie":
                problems.append(f"{text} {pin} still tied")
        for pin in sorted(library.outputs[master]):
            net = netlist.pin_net[name].get(pin)
            if not net or not netlist.loads.get(net):
                problems.append(f"{text} {pin} drives nothing")
    report.check("spares in use", not problems, f"{len(used)} spares connected as the fix plans" if not problems
                 else "; ".join(problems[:6]) + (f"; {len(problems) - 6} more" if len(problems) > 6 else ""))


def used_spares(path):
    """Spares named in a fix plan (flow/metal.toml): its inverters and each bit's gates."""
    with open(path, "rb") as stream:
        plan = tomllib.load(stream)
    names = {plan[key] for key in ("head_status_n", "head_status_n_inner") if key in plan}
    for bit in plan.get("bit", []):
        names.update(bit["gates"])
    if not names:
        raise ValueError(f"{path} names no spare")
    return names


def check_spares(report, layout, library, netlist, plan, spares, strays, used=()):
    check_spare_count(report, layout, library, plan, spares, strays)
    check_spare_placement(report, layout, library, plan, spares)
    if used:
        check_spares_used(report, layout, library, netlist, spares, used)
    check_spare_ties(report, layout, library, netlist, plan, spares, used)
    check_spare_outputs(report, layout, library, netlist, spares, used)
    check_spare_distance(report, layout, library, netlist, plan, spares, used)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--spares", metavar="PLAN", help="spare-cell plan (flow/spares.toml) to hold the layout to")
    parser.add_argument("--used", metavar="FIX", help="fix plan (flow/metal.toml) whose spares are in use")
    parser.add_argument("--only-spares", action="store_true",
                        help="run only the scan and spare checks, for a routed final layout")
    parser.add_argument("--only-scan", action="store_true",
                        help="run only the scan checks; a spare plan given only names the spares")
    args = parser.parse_args()
    if args.only_spares and not args.spares:
        parser.error("--only-spares needs --spares")
    if args.only_spares and args.only_scan:
        parser.error("--only-spares and --only-scan exclude each other")

    library = Library()
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
    libs = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_2*.lib*")))
    if not lefs or not libs:
        print(f"FAIL platform: no cell views under {args.platform}")
        return 1
    for path in lefs:
        library.read_lef(path)
    for path in libs:
        library.read_liberty(path)

    report = Report()
    try:
        settings = read_settings(args.config)
    except (OSError, ValueError) as error:
        print(f"FAIL settings: cannot read {args.config}: {error}")
        return 1
    try:
        bounds = scan_bounds(settings)
    except ValueError as error:
        report.check("scan bounds", False, f"{args.config}: {error}")
        bounds = None
    layout = Layout(args.def_file)
    netlist = Netlist(layout, library)
    if not args.only_spares and not args.only_scan:
        core, macros = check_outline(report, layout, library, settings, args.netlist)
        check_macros(report, layout, library, settings, core, macros)
        check_pins(report, layout)
        check_layers(report, layout, settings)
    if not args.spares:
        check_scan(report, layout, library, netlist, bounds=bounds)
    else:
        try:
            plan = SparePlan(args.spares)
        except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
            report.check("spare plan", False, f"cannot read {args.spares}: {error}")
            check_scan(report, layout, library, netlist, bounds=bounds)
            print(f"floorplan check: {report.failures} failed")
            return 1
        used = set()
        if args.used:
            try:
                used = used_spares(args.used)
            except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
                report.check("fix plan", False, f"cannot read {args.used}: {error}")
        spares, strays = find_spares(layout, plan)
        check_scan(report, layout, library, netlist, spares, bounds)
        if not args.only_scan:
            check_spares(report, layout, library, netlist, plan, spares, strays, used)
    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
