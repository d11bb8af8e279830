#!/usr/bin/env python3
import argparse
import sys

from lef_ports_check import read_macro


def pin_key(pin):
    shapes = sorted((layer, tuple(round(value, 4) for value in box)) for layer, box in pin["shapes"])
    return pin["direction"], pin["use"], shapes


def describe(pin):
    direction, use, shapes = pin_key(pin)
    boxes = ", ".join(f"{layer} ({' '.join(f'{value:g}' for value in box)})" for layer, box in shapes)
    return f"{direction} {use} {boxes}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="abstract that the top was built with")
    parser.add_argument("--changed", required=True, help="abstract of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    base = read_macro(arguments.base, arguments.top)
    changed = read_macro(arguments.changed, arguments.top)
    lines = []
    faults = 0

    # OUTLINE
    if base["size"] != changed["size"] or base["class"] != changed["class"]:
        lines.append(f"outline: {base['class']} {base['size']} in the base, "
                     f"{changed['class']} {changed['size']} in the changed abstract")
        faults += 1

    # PINS
    for name in sorted(base["pins"].keys() | changed["pins"].keys()):
        if name not in changed["pins"]:
            lines.append(f"pin {name}: missing from the changed abstract")
        elif name not in base["pins"]:
            lines.append(f"pin {name}: not in the base")
        elif pin_key(base["pins"][name]) != pin_key(changed["pins"][name]):
            lines.append(f"pin {name}: base {describe(base['pins'][name])}")
            lines.append(f"pin {name}: changed {describe(changed['pins'][name])}")
        else:
            continue
        faults += 1

    shapes = sum(len(pin["shapes"]) for pin in base["pins"].values())
    lines.insert(0, f"# {arguments.changed} against {arguments.base}: {len(base['pins'])} pins with {shapes} "
                    f"shapes in the base, {len(changed['pins'])} in the changed abstract")
    lines.append(f"abstract_pin_differences: {faults} (at most 0) {'pass' if faults == 0 else 'fail'}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
