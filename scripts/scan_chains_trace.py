#!/usr/bin/env python3
import argparse
import re
import sys

from netlist_reader import NetlistError, read_module

SCAN_FLOP = re.compile(r"SDFH(x\d+)?_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_(L|SL|R)$")
# Cells that pass one input A to one output Y: buffers, hold buffers and inverters,
# the clock-cell variants too, which repair may put on a scan link.
BUFFER = re.compile(r"(CK)?(BUF|HB\d)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"(CK)?INV\w*_ASAP7_75t_(L|SL|R)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    sys.exit(f"scan_chains_trace: {message}")


class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            if left is not None and right is not None:
                self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        for instance, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    if net in self.drivers:
                        fail(f"net {net} has two drivers, {self.drivers[net][0]} and {instance}")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def clock_port(module, nets, flop, ports):
    net = nets.find(module.instances[flop][1]["CLK"])
    seen = set()
    while net not in ports:
        if net in seen or net not in nets.drivers:
            fail(f"the clock of {flop} does not reach a port (stops at net {net})")
        seen.add(net)
        instance, pin = nets.drivers[net]
        cell, pins = module.instances[instance]
        if CLOCK_GATE.match(cell) and pin == "GCLK":
            net = nets.find(pins["CLK"])
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = nets.find(pins["A"])
        else:
            fail(f"the clock of {flop} passes {instance} ({cell}), which the trace does not follow")
    return net


def trace(module, nets, start, end):
    # From a net, buffers and inverters are followed to the next SI pin or to
    # the chain's scan output; every other load is logic that also reads the net.
    flops = []
    inverters = 0
    net = nets.find(start)
    end = nets.find(end)
    visited = set()
    while True:
        hops = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current in visited:
                fail(f"{start}: the chain runs into net {current} a second time")
            visited.add(current)
            if current == end:
                hops.append(("end", None, inverted))
            for instance, pin in nets.loads.get(current, []):
                cell, pins = module.instances[instance]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    hops.append(("flop", instance, inverted))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and pins.get("Y"):
                    pending.append((nets.find(pins["Y"]), inverted + bool(INVERTER.match(cell))))
        if not hops:
            fail(f"{start}: the chain stops after {len(flops)} flops at net {net} and does not reach {end}")
        if len(hops) > 1:
            found = ", ".join(hop[1] or end for hop in hops)
            fail(f"{start}: the chain forks after {len(flops)} flops into {found}")
        kind, instance, inverted = hops[0]
        inverters += inverted
        if kind == "end":
            return flops, inverters
        if instance in (flop for flop, _ in flops):
            fail(f"{start}: {instance} appears twice in the chain")
        flops.append((instance, module.instances[instance][0]))
        net = nets.find(module.instances[instance][1]["QN"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        module = read_module(arguments.netlist, arguments.top)
    except NetlistError as error:
        fail(str(error))
    for port in (arguments.scan_in, arguments.scan_out):
        if port not in module.ports or module.ports[port][1] is None:
            fail(f"{arguments.netlist}: no bus port {port}")
    width = {}
    for port in (arguments.scan_in, arguments.scan_out):
        _, msb, lsb = module.ports[port]
        width[port] = abs(msb - lsb) + 1
    if width[arguments.scan_in] != width[arguments.scan_out]:
        fail(f"{arguments.scan_in} and {arguments.scan_out} differ in width")
    nets = Nets(module)
    ports = {nets.find(name) for name in module.ports}

    # TRACE
    chains = []
    for index in range(width[arguments.scan_in]):
        start = f"{arguments.scan_in}[{index}]"
        end = f"{arguments.scan_out}[{index}]"
        flops, inverters = trace(module, nets, start, end)
        if not flops:
            fail(f"{start} reaches {end} through no flop")
        clocks = {clock_port(module, nets, flop, ports) for flop, _ in flops}
        if len(clocks) != 1:
            fail(f"chain {index} shifts on several clocks: {' '.join(sorted(clocks))}")
        # Each flop passes on the complement of its input, from QN.
        inverted = (len(flops) + inverters) % 2 == 1
        chains.append((index, start, end, clocks.pop(), flops, inverted))

    every = [flop for chain in chains for flop, _ in chain[4]]
    if len(every) != len(set(every)):
        fail("a flop stands in two chains")
    scan_flops = sum(1 for cell, _ in module.instances.values() if SCAN_FLOP.match(cell))

    # REPORT
    with open(arguments.output, "w") as report:
        report.write(f"# written by scripts/scan_chains_trace.py from {arguments.netlist}\n")
        report.write(f"# {len(chains)} chains, {len(every)} of {scan_flops} scan flops, traced from SI to QN\n")
        report.write("chain\tscan_in\tscan_out\tclock\tlength\toutput_inverted\n")
        for index, start, end, clock, flops, inverted in chains:
            report.write(f"{index}\t{start}\t{end}\t{clock}\t{len(flops)}\t{'yes' if inverted else 'no'}\n")
        report.write("\nchain\tposition\tflop\tcell\n")
        for index, _, _, _, flops, _ in chains:
            for position, (flop, cell) in enumerate(flops):
                report.write(f"{index}\t{position}\t{flop}\t{cell}\n")
    lengths = [len(chain[4]) for chain in chains]
    print(f"scan_chains {len(chains)} flops {len(every)} of {scan_flops} length {min(lengths)} to {max(lengths)}")
    if len(every) != scan_flops:
        fail(f"{scan_flops - len(every)} scan flops are in no chain")


if __name__ == "__main__":
    main()
