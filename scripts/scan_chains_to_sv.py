#!/usr/bin/env python3
import argparse
import re
import sys

# Only these flops may be in a chain: their single output is QN, so every stage inverts.
SCAN_FLOP = re.compile(r"SDFH(x\d+)?_ASAP7_75t_(L|SL|R)$")
CLOCKS = ("clk", "hclk")


def fail(message):
    sys.exit(f"scan_chains_to_sv: {message}")


def read_chains(path):
    chains = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("# written by"):
        fail(f"{path}: the first line does not say which script wrote it")
    if len(lines) < 2 or lines[1].split("\t") != ["chain", "clock", "position", "flop"]:
        fail(f"{path}: line 2 is not the column header")
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, clock, position, flop = int(fields[0]), fields[1], int(fields[2]), fields[3]
        if clock not in CLOCKS:
            fail(f"{path}:{number}: unknown clock '{clock}'")
        entry = chains.setdefault(chain, {"clock": clock, "flops": []})
        if entry["clock"] != clock:
            fail(f"{path}:{number}: chain {chain} changes clock")
        if position != len(entry["flops"]):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        entry["flops"].append(flop)
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{path}: chain numbers are not 0 to N-1")
    return [chains[index] for index in range(len(chains))]


def netlist_masters(path):
    # Instance headers look like " CELL NAME (.PIN(net),", NAME escaped or not.
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    masters = {}
    with open(path) as netlist:
        for line in netlist:
            match = header.match(line)
            if match:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the stitching step")
    parser.add_argument("--netlist", required=True, help="netlist that must hold every chain flop")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    masters = netlist_masters(arguments.netlist)
    flops = set()
    for index, chain in enumerate(chains):
        for flop in chain["flops"]:
            name = re.sub(r"\\(.)", r"\1", flop)
            if name in flops:
                fail(f"{flop} is listed twice")
            flops.add(name)
            master = masters.get(name)
            if master is None:
                fail(f"chain {index}: {flop} is not in {arguments.netlist}")
            if not SCAN_FLOP.match(master):
                fail(f"chain {index}: {flop} is a {master}, not a QN-only scan flop")

    # The stitching step links QN to SI directly or through buffers and ends each chain
    # on a buffer, so the chain output is inverted once per flop.
    lengths = [len(chain["flops"]) for chain in chains]
    on_hclk = [int(chain["clock"] == "hclk") for chain in chains]
    inverts = [length % 2 for length in lengths]

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(arguments.output, "w") as include:
        include.write(f"// written by scripts/scan_chains_to_sv.py from {arguments.chains}\n")
        include.write(f"localparam int SCAN_CHAIN_COUNT = {len(chains)};\n")
        include.write(f"localparam int SCAN_CHAIN_MAX_LENGTH = {max(lengths)};\n")
        include.write(f"localparam int SCAN_CHAIN_LENGTH [SCAN_CHAIN_COUNT] = {array(lengths)};\n")
        include.write(f"localparam bit SCAN_CHAIN_ON_HCLK [SCAN_CHAIN_COUNT] = {array(on_hclk)};\n")
        include.write(f"localparam bit SCAN_CHAIN_INVERTS [SCAN_CHAIN_COUNT] = {array(inverts)};\n")
    print(f"scan_chains_to_sv: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
