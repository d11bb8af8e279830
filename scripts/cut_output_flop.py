#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^(){}\s]+)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"(BUF|INV|HB|CKINV)\w*_ASAP7_")
REGISTER = re.compile(r"(SDF|DFF)\w*_ASAP7_")
OPEN_NET = "output_flop_open"


def fail(message):
    sys.exit(f"cut_output_flop: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output port whose register loses its D input")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        lines = netlist.read().split("\n")

    # INSTANCES
    instances = {}
    drivers = {}
    current = None
    for number, line in enumerate(lines):
        header = HEADER.match(line)
        if header and header.group(1) not in ("module", "input", "output", "wire"):
            current = {"cell": header.group(1), "name": header.group(2), "pins": {}}
            instances[current["name"]] = current
        if current is None:
            continue
        for pin, net in CONNECTION.findall(line):
            net = net.strip()
            current["pins"][pin] = (net, number)
            if pin in OUTPUT_PINS:
                drivers[net] = current
        if line.rstrip().endswith(");"):
            current = None

    # REGISTER BEHIND THE PORT
    net = arguments.port
    path = []
    while True:
        driver = drivers.get(net)
        if driver is None:
            fail(f"nothing drives {net}")
        path.append(f"{driver['name']} ({driver['cell']})")
        if REGISTER.match(driver["cell"]):
            break
        if not BUFFER.match(driver["cell"]) or "A" not in driver["pins"]:
            fail(f"{arguments.port} comes from {driver['name']} ({driver['cell']}), not from a register")
        net = driver["pins"]["A"][0]

    # CUT
    # The D input floats, so the register takes X at every edge and no reset reaches it.
    if "D" not in driver["pins"]:
        fail(f"{driver['name']} has no D input")
    old_net, number = driver["pins"]["D"]
    lines[number] = re.sub(r"\.D\(" + re.escape(old_net) + r" ?\)", f".D({OPEN_NET})", lines[number])
    first_wire = next(index for index, line in enumerate(lines) if line.startswith(" wire "))
    lines.insert(first_wire, f" wire {OPEN_NET};")

    with open(arguments.output, "w") as output:
        output.write(f"// written by scripts/cut_output_flop.py: {arguments.port} register "
                     f"{driver['name'].lstrip(chr(92))} has its D input open\n")
        output.write("\n".join(lines))
    print(f"cut_output_flop: {arguments.port} through {' <- '.join(path)}, D input open")


if __name__ == "__main__":
    main()
