#!/usr/bin/env python3
import argparse
import sys

from netlist_reader import NetlistError, read_module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist whose top gives the ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        module = read_module(arguments.netlist, arguments.top)
    except NetlistError as error:
        sys.exit(f"views_wrapper: {error}")

    lines = [
        "// written by scripts/views_wrapper.py",
        f"module {arguments.top}_wrapper ({', '.join(module.port_order)});",
    ]
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for name in module.port_order)
    lines.append(f"  {arguments.top} {arguments.instance} (\n    {connections});")
    lines.append("endmodule")
    with open(arguments.output, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
