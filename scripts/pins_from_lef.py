#!/usr/bin/env python3
"""Writes the signal pins of an abstract as place_pin commands, so that another
layout of the same block takes each pin's layer, position and size from it.

Usage: pins_from_lef.py LEF TOP OUTPUT
Fails on a pin with other than one rectangle, or an abstract with no pins.
"""
import sys

from lef_ports_check import read_macro


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lef, top, output = sys.argv[1:]
    macro = read_macro(lef, top)
    lines = [f"# written by scripts/pins_from_lef.py from the abstract of {top}",
             f"# {macro['size']}"]
    count = 0
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"{lef}: pin {name} has {len(pin['shapes'])} shapes, not one")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        centre = f"{(x0 + x1) / 2:.4f} {(y0 + y1) / 2:.4f}"
        size = f"{x1 - x0:.4f} {y1 - y0:.4f}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre}}} -pin_size {{{size}}}")
        count += 1
    if count == 0:
        sys.exit(f"{lef}: no signal pins in {top}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{count} pins written to {output}")


if __name__ == "__main__":
    main()
