#!/usr/bin/env python3
import argparse
import re
import sys

PIN = r"\.{pin}\((\\\S+ |[^()\s]+)\)"
OPEN_NET = "scan_link_open"


def fail(message):
    sys.exit(f"cut_scan_chain: {message}")


def chain_flops(path, chain):
    flops = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4 and fields[0] == str(chain):
                flops.append(re.sub(r"\\(.)", r"\1", fields[3]))
    if not flops:
        fail(f"{path} has no chain {chain}")
    return flops


def instance_span(lines, name):
    # An instance runs from its header line to the line that closes it with ");".
    escaped = "\\" + name + " "
    for start, line in enumerate(lines):
        words = line.split(None, 2)
        if len(words) >= 2 and words[1] in (escaped.strip(), name) and "(" in line:
            end = start
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return start, end
    fail(f"no instance {name} in the netlist")


def pin_net(lines, span, pin):
    for number in range(span[0], span[1] + 1):
        match = re.search(PIN.format(pin=pin), lines[number])
        if match:
            return number, match
    fail(f"pin {pin} not found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the stitching step")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop whose scan input is moved")
    parser.add_argument("--mode", choices=("bypass", "open"), default="bypass")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    flops = chain_flops(arguments.chains, arguments.chain)
    if not 1 <= arguments.position < len(flops):
        fail(f"position {arguments.position} is outside 1 to {len(flops) - 1}")
    with open(arguments.netlist) as netlist:
        lines = netlist.read().split("\n")

    # Bypass: the flop takes the scan input of the flop before it, which drops that flop
    # from the chain and shortens it by one. Open: the scan input floats.
    target = flops[arguments.position]
    number, match = pin_net(lines, instance_span(lines, target), "SI")
    if arguments.mode == "bypass":
        skipped = flops[arguments.position - 1]
        new_net = pin_net(lines, instance_span(lines, skipped), "SI")[1].group(1)
        what = f"{target} takes the scan input of {skipped}"
    else:
        new_net = OPEN_NET
        what = f"{target} has its scan input open"
        first_wire = next(index for index, line in enumerate(lines) if line.startswith(" wire "))
        lines.insert(first_wire, f" wire {OPEN_NET};")
        number += 1
    lines[number] = lines[number][:match.start(1)] + new_net + lines[number][match.end(1):]

    with open(arguments.output, "w") as output:
        output.write(f"// written by scripts/cut_scan_chain.py: chain {arguments.chain}, {what}\n")
        output.write("\n".join(lines))
    print(f"cut_scan_chain: chain {arguments.chain}, {what}")


if __name__ == "__main__":
    main()
