#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


def fail(message):
    sys.exit(f"lef_bury_pin: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--depth", type=float, required=True, help="microns that the pin moves in from its edge")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as lef:
        lines = lef.read().split("\n")

    # MACRO SIZE
    in_macro = False
    size = None
    for line in lines:
        words = line.split()
        if words[:2] == ["MACRO", arguments.macro]:
            in_macro = True
        elif in_macro and SIZE.match(line):
            size = tuple(float(value) for value in SIZE.match(line).groups())
            break
    if size is None:
        fail(f"{arguments.lef} gives no SIZE of macro {arguments.macro}")
    width, height = size

    # PIN SHAPES
    # Every shape of the pin moves inward, away from the edge nearest to it, and
    # stays under the obstructions that cover the outline.
    in_pin = False
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            in_pin = True
        elif in_pin and words[:2] == ["END", arguments.pin]:
            in_pin = False
        elif in_pin and RECT.match(line):
            prefix, *values, suffix = RECT.match(line).groups()
            x0, y0, x1, y1 = (float(value) for value in values)
            distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            shift_x, shift_y = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}[
                min(distances, key=distances.get)]
            x0 += shift_x * arguments.depth
            x1 += shift_x * arguments.depth
            y0 += shift_y * arguments.depth
            y1 += shift_y * arguments.depth
            lines[number] = f"{prefix}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}{suffix}"
            moved += 1
    if moved == 0:
        fail(f"{arguments.lef} has no shape of pin {arguments.pin}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"lef_bury_pin: {moved} shapes of {arguments.pin} moved {arguments.depth} um into {arguments.macro}")


if __name__ == "__main__":
    main()
