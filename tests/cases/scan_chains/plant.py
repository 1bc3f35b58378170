#!/usr/bin/env python3
import argparse
import os
import re
import sys

BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
LATCH = re.compile(r"D[HL]Lx")
LOCKUP_NAME = re.compile(r"scan_lockup_(\d+)_(\d+)")
HEAD = re.compile(r"\s*-\s+\S+((?:\s*\(\s*\S+\s+\S+\s*\))*)", re.S)


def plain(name):
    return name.replace("\\", "")


# DEF TEXT
# Only the connections of the edited nets are rewritten; every other line,
# routing included, is copied as read.
class Design:
    def __init__(self, path):
        self.parts = {"COMPONENTS": [], "NETS": []}
        self.text = []
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if section is None:
                    if words and words[0] in self.parts and len(words) == 3:
                        section = words[0]
                        self.text.append(section)
                    else:
                        self.text.append(line)
                    continue
                if words[:2] == ["END", section]:
                    self.text.append(line)
                    section = None
                    continue
                statement.append(line)
                if words and words[-1] == ";":
                    self.parts[section].append("".join(statement))
                    statement = []
        if not self.parts["COMPONENTS"] or not self.parts["NETS"]:
            raise ValueError(f"{path} has no COMPONENTS or no NETS")

        self.masters = {}
        for raw in self.parts["COMPONENTS"]:
            words = raw.split()
            self.masters[words[1]] = words[2]
        self.nets = {}
        self.rest = {}
        self.order = []
        self.terminal = {}
        for raw in self.parts["NETS"]:
            name = raw.split()[1]
            match = HEAD.match(raw)
            self.nets[name] = [tuple(pair) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1))]
            self.rest[name] = (raw, raw[match.end():])
            self.order.append(name)
            for inst, pin in self.nets[name]:
                self.terminal[(inst, pin)] = name
        self.edited = set()
        self.removed = set()

    def write(self, path):
        with open(path, "w") as stream:
            for line in self.text:
                if line not in self.parts:
                    stream.write(line)
                    continue
                if line == "COMPONENTS":
                    entries = [raw for raw in self.parts[line] if raw.split()[1] not in self.removed]
                else:
                    entries = [self.net_text(name) for name in self.order if name not in self.removed]
                stream.write(f"{line} {len(entries)} ;\n")
                stream.writelines(entries)

    def net_text(self, name):
        raw, rest = self.rest.get(name, (None, " + USE SIGNAL ;\n"))
        if raw is not None and name not in self.edited:
            return raw
        pairs = "".join(f" ( {inst} {pin} )" for inst, pin in self.nets[name])
        return f"    - {name}{pairs}{rest}"

    # EDITS
    def detach(self, inst, pin):
        net = self.terminal.pop((inst, pin), None)
        if net is None:
            raise ValueError(f"{plain(inst)} {pin} is on no net")
        self.nets[net].remove((inst, pin))
        self.edited.add(net)
        return net

    def attach(self, net, inst, pin):
        if (inst, pin) in self.terminal:
            raise ValueError(f"{plain(inst)} {pin} is already on {plain(self.terminal[(inst, pin)])}")
        if net not in self.nets:
            self.nets[net] = []
            self.order.append(net)
        self.nets[net].append((inst, pin))
        self.terminal[(inst, pin)] = net
        self.edited.add(net)

    def add_component(self, name, master, near):
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                          next(raw for raw in self.parts["COMPONENTS"] if raw.split()[1] == near))
        place = f" + PLACED ( {match.group(2)} {match.group(3)} ) N" if match else ""
        self.parts["COMPONENTS"].append(f"    - {name} {master}{place} ;\n")
        self.masters[name] = master

    def remove_component(self, name):
        for (inst, pin) in [key for key in self.terminal if key[0] == name]:
            net = self.detach(inst, pin)
            if not self.nets[net]:
                self.removed.add(net)
        self.removed.add(name)

    def rename_pin_net(self, port, net):
        pattern = re.compile(r"(-\s+" + re.escape(port) + r"\s+\+\s+NET\s+)(\S+)")
        for index, line in enumerate(self.text):
            if pattern.search(line):
                self.text[index] = pattern.sub(lambda match: match.group(1) + net, line)
                return
        raise ValueError(f"no pin {port}")

    # SCAN PATHS
    def scan_loads(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                master = self.masters.get(inst, "")
                if inst == "PIN" and plain(pin).startswith("scan_out"):
                    found.append((inst, pin, net))
                elif pin == "SI" or (pin == "D" and LATCH.match(master)):
                    found.append((inst, pin, net))
                elif BUFFER.match(master) and pin == "A":
                    pending.append(self.terminal.get((inst, "Y")))
        return found

    def output(self, inst):
        pin = "Q" if LATCH.match(self.masters[inst]) else "QN"
        return self.terminal.get((inst, pin))

    def chain(self, chain):
        """Elements of a chain in order, each with the net its scan input sits on."""
        net = self.terminal.get(("PIN", f"scan_in[{chain}]")) or self.terminal.get(("PIN", f"scan_in\\[{chain}\\]"))
        steps = []
        while net is not None:
            loads = self.scan_loads(net)
            if len(loads) != 1:
                raise ValueError(f"chain {chain} has {len(loads)} scan loads after {len(steps)} elements")
            inst, pin, feed = loads[0]
            if inst == "PIN":
                if plain(pin) != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain} ends at {plain(pin)}")
                return steps, feed
            steps.append((inst, pin, feed))
            net = self.output(inst)
        raise ValueError(f"chain {chain} stops after {len(steps)} elements")


# FAULTS
def over_bound(design, chain, into):
    """Run one chain on into the next: its scan_out net feeds the next chain's first flop."""
    steps, end = design.chain(into)
    first, pin, feed = steps[0]
    design.detach(first, pin)
    _, out_net = design.chain(chain)
    out_port = next(pin for inst, pin in design.nets[out_net] if inst == "PIN")
    design.detach("PIN", out_port)
    design.attach(out_net, first, pin)
    # The freed port keeps a net of its own, so that the DEF still reads.
    open_net = f"planted_open_scan_out_{chain}"
    design.attach(open_net, "PIN", out_port)
    design.rename_pin_net(out_port, open_net)
    return f"chain {chain} runs on into {plain(first)}, the first flop of chain {into}, whose scan_in drives nothing"


def no_lockup(design, latch):
    if latch is None:
        latch = min((name for name in design.masters if LOCKUP_NAME.fullmatch(plain(name))),
                    key=lambda name: [int(number) for number in LOCKUP_NAME.fullmatch(plain(name)).groups()],
                    default=None)
        if latch is None:
            raise ValueError("no lock-up latch scan_lockup_<chain>_<index> in the layout")
    elif latch not in design.masters:
        named = [name for name in design.masters if plain(name) == latch]
        if not named:
            raise ValueError(f"no latch {latch} in the layout")
        latch = named[0]
    source = design.terminal.get((latch, "D"))
    sink = design.terminal.get((latch, "Q"))
    if source is None or sink is None:
        raise ValueError(f"{plain(latch)} has an open D or Q")
    for inst, pin in list(design.nets[sink]):
        if inst != latch:
            design.detach(inst, pin)
            design.attach(source, inst, pin)
    design.remove_component(latch)
    return f"{plain(latch)} removed, its D net {plain(source)} drives the loads of {plain(sink)}"


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a stitched DEF with one planted scan fault.")
    faults = parser.add_subparsers(dest="fault", required=True)
    bound = faults.add_parser("over-bound", help="one chain runs on into the next")
    bound.add_argument("--chain", type=int, default=8, help="chain that runs over its bound")
    bound.add_argument("--into", type=int, default=9, help="chain that it runs into")
    lockup = faults.add_parser("no-lockup", help="one lock-up latch bypassed and removed")
    lockup.add_argument("--latch", help="latch to bypass; the first by chain and index if not given")
    for fault in (bound, lockup):
        fault.add_argument("layout", help="stitched DEF, placed or final")
        fault.add_argument("output", help="faulty DEF to write")
    args = parser.parse_args()

    try:
        design = Design(args.layout)
        if args.fault == "over-bound":
            summary = over_bound(design, args.chain, args.into)
        else:
            summary = no_lockup(design, args.latch)
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL {args.fault}: {error}")
        return 1
    folder = os.path.dirname(args.output)
    if folder:
        os.makedirs(folder, exist_ok=True)
    design.write(args.output)
    print(f"{args.fault}: {summary}; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
