#!/usr/bin/env python3
"""Count the DRC windows that sign-off runs checked, and those that hold listed cells.

The sign-off command's DRC check clips the die into windows and runs the deck on a random draw of
them, writing one clipped GDS for each window into its run folder (``drc/window*.gds``). This script
finds each window's place on a grid of the die (a window holds its grid cell and the cells that
cross the cell's edges), merges the draws of several runs, and, given a DEF and a list of cell
names, counts the windows that hold one of those cells and how many of them were checked.

Usage:
    drc_windows.py (--die W H | --def DEF) --grid NX NY [--def DEF [--cells LIST]] RUN_FOLDER...

Without --die, the die's width and height are the DEF's DIEAREA.

It fails when a run folder holds no window, when a window's content is not near its grid cell, when
two windows of one run fall on one grid cell, or when a listed cell is missing from the DEF.

Needs KLayout's Python module (klayout.db).
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# A window's content reaches beyond its grid cell by the cells that cross the cell's edges.
LARGEST_CONTENT_UM = 12.0
EDGE_SLACK_UM = 4.0


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else 0.5 * (values[middle - 1] + values[middle])


def window_cell(path, die, grid):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    # The window's place is read from the layers whose extent stays window-sized: layers that span
    # the die (rails, boundary) say nothing of it. A wire that crosses the window's edge can stretch
    # one layer's extent, so each edge of the window is the median of that edge over those layers.
    boxes = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        box = box.to_dtype(layout.dbu)
        if box.width() <= LARGEST_CONTENT_UM and box.height() <= LARGEST_CONTENT_UM:
            boxes.append(box)
    content = db.DBox()
    if boxes:
        content = db.DBox(median([box.left for box in boxes]), median([box.bottom for box in boxes]),
                          median([box.right for box in boxes]), median([box.top for box in boxes]))
    if content.empty():
        fail(f"{path}: no layer with a window-sized extent")
    pitch_x = die[0] / grid[0]
    pitch_y = die[1] / grid[1]
    ix = int(content.center().x // pitch_x)
    iy = int(content.center().y // pitch_y)
    if not (0 <= ix < grid[0] and 0 <= iy < grid[1]):
        fail(f"{path}: content {content} lies outside the die")
    if (content.left < ix * pitch_x - EDGE_SLACK_UM or content.right > (ix + 1) * pitch_x + EDGE_SLACK_UM
            or content.bottom < iy * pitch_y - EDGE_SLACK_UM
            or content.top > (iy + 1) * pitch_y + EDGE_SLACK_UM):
        fail(f"{path}: content {content} does not fit grid cell ({ix}, {iy})")
    return ix, iy


def cell_places(def_path, names):
    units = None
    places = {}
    inside = False
    pattern = re.compile(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = pattern.match(line)
                if match and match.group(1) in names:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if units is None:
        fail(f"{def_path}: no UNITS line")
    missing = names - set(places)
    if missing:
        fail(f"{len(missing)} listed cells are not placed in {def_path}, e.g. {sorted(missing)[0]}")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def die_area(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4 or numbers[0] != 0 or numbers[1] != 0:
                    fail(f"{def_path}: DIEAREA not read as a box from the origin: {line.strip()}")
                return numbers[2] / units, numbers[3] / units
    fail(f"{def_path}: no DIEAREA line")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, metavar=("W", "H"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("NX", "NY"))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--cells", help="file whose first column names cells; '#' starts a comment")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    if args.die is None:
        if not args.def_path:
            fail("--die or --def is needed")
        args.die = die_area(args.def_path)
    print(f"die {args.die[0]:.3f} x {args.die[1]:.3f} um, grid {args.grid[0]} x {args.grid[1]}")

    checked = set()
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            fail(f"{run}: no drc/window*.gds")
        cells = [window_cell(path, args.die, args.grid) for path in paths]
        if len(set(cells)) != len(cells):
            fail(f"{run}: two windows fall on one grid cell")
        print(f"{run}: {len(cells)} windows")
        checked |= set(cells)
    total = args.grid[0] * args.grid[1]
    print(f"windows_checked {len(checked)} of {total}")

    if args.cells:
        if not args.def_path:
            fail("--cells needs --def")
        with open(args.cells) as handle:
            names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        if not names:
            fail(f"{args.cells}: no cell names")
        places = cell_places(args.def_path, names)
        pitch_x = args.die[0] / args.grid[0]
        pitch_y = args.die[1] / args.grid[1]
        holding = {(int(x // pitch_x), int(y // pitch_y)) for x, y in places.values()}
        print(f"listed_cells {len(places)} in {len(holding)} windows, "
              f"of which {len(holding & checked)} checked")


if __name__ == "__main__":
    main()
