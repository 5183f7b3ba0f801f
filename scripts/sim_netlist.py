#!/usr/bin/env python3
# Netlist queries for the netlist simulations

import argparse
import re
import sys
from collections import defaultdict, deque

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.aliases = defaultdict(list)
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin in PIN.finditer(body):
                pins[pin.group(1)] = (clean(pin.group(2)), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
            self.instances[name] = (cell, pins)
            for pin, (net, _, _) in pins.items():
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for match in ASSIGN.finditer(self.text):
            left, right = clean(match.group(1)), clean(match.group(2))
            self.aliases[right].append(left)

    def cell(self, name):
        return cell_base(self.instances[name][0])

    def net(self, name, pin):
        return self.instances[name][1][pin][0]

    def is_scan_flop(self, name):
        return re.match(r"SDF[HL]x\d", self.cell(name)) is not None

    def follow(self, net):
        """Nets reached through buffers, inverters and assigns, with their inversion."""
        seen = {net: 0}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            parity = seen[current]
            steps = [(alias, parity) for alias in self.aliases.get(current, [])]
            for name, pin in self.loads.get(current, []):
                base = self.cell(name)
                if pin == "A" and re.match(r"(BUF|HB)", base):
                    steps.append((self.net(name, "Y"), parity))
                elif pin == "A" and base.startswith("INV"):
                    steps.append((self.net(name, "Y"), parity ^ 1))
            for following, following_parity in steps:
                if following not in seen:
                    seen[following] = following_parity
                    queue.append(following)
        return seen


def trace_chains(netlist, count):
    chains = []
    chained = set()
    for index in range(count):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net = start
        length = 0
        inversions = 0
        first = last = None
        error = None
        while True:
            reached = netlist.follow(net)
            inputs = [(name, parity) for tail, parity in reached.items()
                      for name, pin in netlist.loads.get(tail, []) if pin == "SI" and netlist.is_scan_flop(name)]
            if end in reached:
                if inputs:
                    error = f"scan_out also feeds {inputs[0][0]}"
                inversions += reached[end]
                break
            if len(inputs) != 1:
                error = f"{len(inputs)} scan inputs after {last or start}"
                break
            flop, parity = inputs[0]
            if flop in chained:
                error = f"{flop} reached twice"
                break
            chained.add(flop)
            length += 1
            inversions += parity + 1
            first = first or flop
            last = flop
            net = netlist.net(flop, "QN")
        clock = netlist.net(first, "CLK") if first else ""
        chains.append((index, length, inversions % 2, first, last, clock, error))
    scan_flops = [name for name in netlist.instances if netlist.is_scan_flop(name)]
    unchained = [name for name in scan_flops if name not in chained]
    return chains, len(scan_flops), unchained


def command_chains(arguments):
    netlist = Netlist(arguments.netlist)
    chains, total, unchained = trace_chains(netlist, arguments.count)
    failed = False
    with open(arguments.table, "w") as table:
        for index, length, invert, first, last, clock, error in chains:
            print(f"chain {index:2d}: {length:5d} flops, {'inverting' if invert else 'non-inverting'}, clock {clock}, "
                  f"{first} to {last}" + (f", BROKEN: {error}" if error else ""))
            table.write(f"{length:x} {invert:x}\n")
            failed |= error is not None or length == 0
    print(f"chains: {total} scan flops, {total - len(unchained)} on chains, {len(unchained)} on none")
    for name in unchained[:10]:
        print(f"  not on a chain: {name}")
    failed |= bool(unchained) or total == 0
    return 1 if failed else 0


def rewrite(netlist, output, cuts, net="sim_cut_open"):
    """Write a copy with the given pin connections moved to another net, by default an undriven one."""
    text = netlist.text
    if not re.match(r"^[A-Za-z_]\w*(\[\d+\])?$", net):
        net = "\\" + net + " "
    for start, end in sorted(cuts, reverse=True):
        text = text[:start] + net + text[end:]
    text = re.sub(r"(\bmodule\s+matutum_amo\b[^;]*;)", r"\1\n  wire sim_cut_open;", text, count=1)
    with open(output, "w") as handle:
        handle.write(text)


def command_cut_chain(arguments):
    netlist = Netlist(arguments.netlist)
    chains, _, _ = trace_chains(netlist, arguments.count)
    index, length, _, first, _, _, error = chains[arguments.chain]
    if error or length < 2:
        print(f"cut_chain: chain {arguments.chain} is not intact: {error}")
        return 1

    # Walk to the middle flop of the chain and open its shift input
    flop = first
    for _ in range(length // 2):
        reached = netlist.follow(netlist.net(flop, "QN"))
        flop = [name for tail in reached for name, pin in netlist.loads.get(tail, []) if pin == "SI"][0]
    _, start, end = netlist.instances[flop][1]["SI"]
    rewrite(netlist, arguments.output, [(start, end)])
    print(f"cut_chain: opened SI of {flop}, stage {length // 2 + 1} of {length} on chain {index}")
    return 0


def command_cut_reset(arguments):
    netlist = Netlist(arguments.netlist)

    # Collect the nets that carry a synchronized reset
    reset_nets = {}
    for name in netlist.instances:
        if re.search(r"reset_sync\.stage\[1\]", name) and netlist.cell(name).startswith("DFFASR"):
            reset_nets.update(netlist.follow(netlist.net(name, "QN")))
    for name, (cell, pins) in netlist.instances.items():
        if re.search(r"reset_sync\.", name) and cell_base(cell).startswith(("AO", "OA", "AND", "OR", "NAND", "NOR")):
            reset_nets.update(netlist.follow(pins["Y"][0]))

    # Find the flop and the first gate in its data cone that takes a reset net
    flops = [name for name in netlist.instances if arguments.flop in name and "D" in netlist.instances[name][1]]
    if len(flops) != 1:
        print(f"cut_reset: {len(flops)} flops match {arguments.flop}")
        return 1
    flop = flops[0]
    queue = deque([(netlist.net(flop, "D"), 0)])
    seen = set()
    while queue:
        net, depth = queue.popleft()
        if net in seen or net not in netlist.driver or depth > 6:
            continue
        seen.add(net)
        gate, _ = netlist.driver[net]
        if netlist.cell(gate).startswith(("DFF", "SDF")):
            continue
        for pin, (source, start, end) in netlist.instances[gate][1].items():
            if pin in ("Y",):
                continue
            if source in reset_nets:
                rewrite(netlist, arguments.output, [(start, end)])
                print(f"cut_reset: opened pin {pin} of {gate} ({netlist.cell(gate)}), reset net {source}, "
                      f"in the data cone of {flop}")
                return 0
            queue.append((source, depth + 1))
    print(f"cut_reset: no reset net found in the data cone of {flop}")
    return 1


def command_rewire(arguments):
    netlist = Netlist(arguments.netlist)
    instance, pin = arguments.pin.rsplit("/", 1)
    source, source_pin = arguments.to.rsplit("/", 1)
    if instance not in netlist.instances or source not in netlist.instances:
        print(f"rewire: {instance} or {source} is not in {arguments.netlist}")
        return 1
    net = netlist.net(source, source_pin)
    _, start, end = netlist.instances[instance][1][pin]
    rewrite(netlist, arguments.output, [(start, end)], net)
    print(f"rewire: {arguments.pin} moved from {netlist.net(instance, pin)} to {net}, the net on {arguments.to}")
    return 0


def command_plain(arguments):
    """Rename escaped identifiers to plain ones in a netlist and its SDF, which Icarus cannot match otherwise."""
    with open(arguments.netlist) as handle:
        text = handle.read()
    names = {}
    taken = set(re.findall(r"\b[A-Za-z_]\w*\b", text))

    def plain(name):
        if name not in names:
            candidate = re.sub(r"\W", "_", name)
            while candidate in taken:
                candidate += "_"
            taken.add(candidate)
            names[name] = candidate
        return names[name]

    text = re.sub(r"\\(\S+)\s", lambda match: plain(match.group(1)) + " ", text)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"plain: {len(names)} escaped names renamed in {arguments.output}")

    if arguments.sdf:
        def sdf_name(name):
            name = name.replace("\\", "")
            return names.get(name, name)

        def sdf_path(path):
            parts = re.split(r"(?<!\\)/", path)
            if len(parts) == 2:
                return sdf_name(parts[0]) + "/" + parts[1]
            return sdf_name(path)

        # Icarus ignores the SDF timescale, rejects COND, and picks the typical value of a triple. So the
        # delays are written in ns as single slow-corner values, and conditional arcs and checks are dropped.
        def value(match):
            delays = [float(number) for number in match.group(1).split(":") if number]
            return "(%.4f)" % (delays[-1] * scale) if delays else "()"

        scale = 1.0
        skip = 0
        dropped = 0
        with open(arguments.sdf[0]) as source, open(arguments.sdf[1], "w") as target:
            for line in source:
                stripped = line.strip()
                if skip > 0:
                    skip += line.count("(") - line.count(")")
                    continue
                if stripped.startswith("(TIMESCALE"):
                    number, unit = re.match(r"\(TIMESCALE\s*([\d.]+)\s*(\w+)\)", stripped).groups()
                    scale = float(number) * {"ps": 1e-3, "ns": 1.0, "us": 1e3}[unit]
                    line = " (TIMESCALE 1ns)\n"
                elif stripped.startswith("(TIMINGCHECK") or stripped.startswith("(COND"):
                    skip = line.count("(") - line.count(")")
                    dropped += 1
                    continue
                elif "(INSTANCE " in line:
                    line = re.sub(r"\(INSTANCE (\S+)\)", lambda match: f"(INSTANCE {sdf_name(match.group(1))})", line)
                elif "(INTERCONNECT " in line:
                    line = re.sub(r"\(INTERCONNECT (\S+) (\S+) ",
                                  lambda match: f"(INTERCONNECT {sdf_path(match.group(1))} {sdf_path(match.group(2))} ", line)
                if "(INTERCONNECT " in line or "(IOPATH " in line:
                    line = re.sub(r"\(([-\d.]*:[-\d.]*:[-\d.]*|[-\d.]+)\)", value, line)
                target.write(line)
        print(f"plain: {arguments.sdf[1]} written with the same names, {dropped} conditional arcs and check blocks dropped")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("netlist")
    chains.add_argument("table")
    chains.add_argument("--count", type=int, default=16)
    chains.set_defaults(run=command_chains)

    cut_chain = commands.add_parser("cut-chain")
    cut_chain.add_argument("netlist")
    cut_chain.add_argument("output")
    cut_chain.add_argument("--chain", type=int, default=5)
    cut_chain.add_argument("--count", type=int, default=16)
    cut_chain.set_defaults(run=command_cut_chain)

    cut_reset = commands.add_parser("cut-reset")
    cut_reset.add_argument("netlist")
    cut_reset.add_argument("output")
    cut_reset.add_argument("--flop", default="rate_control.dfi_init_start")
    cut_reset.set_defaults(run=command_cut_reset)

    rewire = commands.add_parser("rewire")
    rewire.add_argument("netlist")
    rewire.add_argument("output")
    rewire.add_argument("--pin", required=True, help="INSTANCE/PIN to move")
    rewire.add_argument("--to", required=True, help="INSTANCE/PIN whose net it joins")
    rewire.set_defaults(run=command_rewire)

    plain = commands.add_parser("plain")
    plain.add_argument("netlist")
    plain.add_argument("output")
    plain.add_argument("--sdf", nargs=2, metavar=("IN", "OUT"))
    plain.set_defaults(run=command_plain)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
