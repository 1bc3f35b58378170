#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

CHAINS = 12
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
# Lock-up latches pass D to Q without inverting and add no shift cycle.
LATCH = re.compile(r"^D[HL]Lx")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[().,;=\[\]:{}]")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# PIN DIRECTIONS
def read_directions(platform):
    directions = defaultdict(dict)
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
    for path in lefs:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    if not directions:
        raise ValueError(f"no cell views under {platform}")
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, top, directions):
        self.loads = defaultdict(list)
        self.outputs = defaultdict(dict)
        self.masters = {}
        self.alias = {}
        self.read(path, top, directions)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def read(self, path, top, directions):
        with open_text(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            raise ValueError(f"no module {top} in {path}")
        instances = []
        for statement in match.group(1).split(";"):
            tokens = TOKEN.findall(statement)
            if len(tokens) < 2 or not re.match(r"[A-Za-z_\\]", tokens[0]):
                continue
            if tokens[0] == "assign" and len(tokens) == 4 and tokens[2] == "=":
                left, right = self.find(plain(tokens[1])), self.find(plain(tokens[3]))
                if left != right:
                    self.alias[left] = right
            elif tokens[0] not in ("input", "output", "inout", "wire", "module", "assign", "supply0", "supply1"):
                master, name = tokens[0], plain(tokens[1])
                connections = re.findall(r"\.\s*(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)", statement)
                instances.append((master, name, connections))
        for master, name, connections in instances:
            if master not in directions:
                raise ValueError(f"cell {master} of {name} has no view")
            self.masters[name] = master
            for pin, net in connections:
                if not net:
                    continue
                net = self.find(plain(net))
                if directions[master].get(pin) == "OUTPUT":
                    self.outputs[name][pin] = net
                else:
                    self.loads[net].append((name, pin))

    # Scan inputs that a net reaches through buffers, inverters and lock-up
    # latches, each with the inversions and latches on the way, and the
    # inversions and latches up to the port if it reaches that.
    def scan_loads(self, net, port):
        found = []
        port_path = None
        pending = [(self.find(net), 0, ())]
        seen = set()
        while pending:
            net, inversions, latches = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == port:
                port_path = (inversions, latches)
            for inst, pin in self.loads.get(net, []):
                master = self.masters[inst]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((inst, inversions, latches))
                elif LATCH.match(master) and pin == "D" and "Q" in self.outputs[inst]:
                    pending.append((self.outputs[inst]["Q"], inversions, latches + (inst,)))
                elif BUFFER.match(master) or INVERTER.match(master):
                    step = 1 if INVERTER.match(master) else 0
                    for output in self.outputs[inst].values():
                        pending.append((output, inversions + step, latches))
        return found, port_path


def trace(netlist, chain):
    port_in = f"scan_in[{chain}]"
    port_out = netlist.find(f"scan_out[{chain}]")
    flops = []
    latches = []
    inversions = 0
    net = port_in
    visited = set()
    while True:
        found, port_path = netlist.scan_loads(net, port_out)
        if len(found) == 1 and port_path is None:
            flop, step, passed = found[0]
            if flop in visited:
                return flops, latches, inversions, f"loops back to {flop}"
            visited.add(flop)
            flops.append(flop)
            latches.extend(passed)
            inversions += step + 1
            # The scan flops have only QN, so each one inverts.
            net = netlist.outputs[flop].get("QN")
            if net is None:
                return flops, latches, inversions, f"{flop} drives nothing"
        elif not found and port_path is not None:
            latches.extend(port_path[1])
            return flops, latches, inversions + port_path[0], None
        elif not found:
            return flops, latches, inversions, f"ends after {len(flops)} flops without reaching scan_out[{chain}]"
        else:
            names = [flop for flop, step, passed in found][:3]
            return flops, latches, inversions, f"forks after {len(flops)} flops into {names}"


def main():
    parser = argparse.ArgumentParser(description="Chain lengths and polarities of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("include", help="SystemVerilog include file to write for the shift testbench")
    parser.add_argument("--top", default="rha")
    parser.add_argument("--spare-prefix", help="scan flops with this name prefix are spares and must be on no chain")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top, read_directions(args.platform))
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1

    # CHAINS
    lengths = []
    inverts = []
    latch_counts = []
    on_chain = set()
    failures = 0
    print(f"{'chain':>5s} {'flops':>6s} {'inversions':>10s} {'polarity':>9s}  first ... last")
    for chain in range(CHAINS):
        flops, latches, inversions, problem = trace(netlist, chain)
        if problem or not flops:
            print(f"{chain:5d} FAIL chain {problem or 'holds no flop'}")
            failures += 1
            lengths.append(0)
            inverts.append(0)
            latch_counts.append(0)
            continue
        on_chain.update(flops)
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        latch_counts.append(len(latches))
        polarity = "inverted" if inversions % 2 else "true"
        through = f"  through {' '.join(latches)}" if latches else ""
        print(f"{chain:5d} {len(flops):6d} {inversions:10d} {polarity:>9s}  {flops[0]} ... {flops[-1]}{through}")
    spare = (lambda name: name.startswith(args.spare_prefix)) if args.spare_prefix else (lambda name: False)
    chained_spares = sorted(name for name in on_chain if spare(name))
    if chained_spares:
        print(f"FAIL {len(chained_spares)} spare flops on a chain, such as {chained_spares[:3]}")
        failures += 1
    loose = sorted(name for name, master in netlist.masters.items()
                   if SCAN_FLOP.match(master) and name not in on_chain and not spare(name))
    if loose and not failures:
        print(f"FAIL {len(loose)} scan flops on no chain, such as {loose[:3]}")
        failures += 1
    if failures:
        return 1

    # INCLUDE
    with open(args.include, "w") as stream:
        stream.write(f"// Generated by scripts/scan_shift.py from {os.path.basename(args.netlist)}.\n")
        stream.write(f"localparam int CHAIN_COUNT = {CHAINS};\n")
        stream.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(str(n) for n in lengths)}}};\n")
        stream.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(str(n) for n in inverts)}}};\n")
        stream.write(f"localparam int CHAIN_LATCHES [CHAIN_COUNT] = '{{{', '.join(str(n) for n in latch_counts)}}};\n")
        stream.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    latched = f", {sum(latch_counts)} lock-up latches" if sum(latch_counts) else ""
    print(f"{sum(lengths)} scan flops on {CHAINS} chains, longest {max(lengths)}{latched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
