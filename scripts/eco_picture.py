#!/usr/bin/env python3
"""Draws an ECO layout's cells with the cells that the ECO added marked."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

from lef_cells import is_physical, read_lef_cells
from module_picture import cell_box, read_def

WIDTH_PIXELS = 800
MARK_MICRONS = 1.2


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eco_picture.py DEF ADDED PNG LEF...")
    def_path, added_path, png_path = sys.argv[1:4]
    for path in [def_path, added_path] + sys.argv[4:]:
        if not os.path.isfile(path):
            sys.exit("missing input %s" % path)
    cells = read_lef_cells(sys.argv[4:])
    design = read_def(def_path)
    dbu = design["dbu"]
    die = design["die"]
    with open(added_path) as listing:
        added = {line.split("\t")[0] for line in listing if line.strip() and not line.startswith("#")}
    if not added:
        sys.exit("%s lists no cell" % added_path)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    styles = []

    def layer(colour, filled=True):
        styles.append((colour, filled))
        return layout.layer(len(styles), 0)

    base_layer = layer("#c8c8c8")
    outline = layer("#404040", filled=False)
    mark_layer = layer("#e01010")
    label = layer("#000000", filled=False)
    top.shapes(outline).insert(die)

    found = set()
    half = round(MARK_MICRONS * dbu / 2)
    for name, (master, x, y, orientation) in design["components"].items():
        if master not in cells:
            sys.exit("%s: %s has no LEF view" % (def_path, master))
        cell = cells[master]
        box = cell_box(cell, x, y, orientation, dbu)
        if cell["class"].startswith("BLOCK"):
            top.shapes(outline).insert(box)
        elif name in added:
            found.add(name)
        elif not is_physical(cell["class"]):
            top.shapes(base_layer).insert(box)
    for name, (master, x, y, orientation) in design["components"].items():
        if name in found:
            center = cell_box(cells[master], x, y, orientation, dbu).center()
            top.shapes(mark_layer).insert(db.Box(center.x - half, center.y - half, center.x + half, center.y + half))
    missing = sorted(added - found)
    if missing:
        sys.exit("%d listed cells are not in %s, such as %s" % (len(missing), def_path, missing[0]))

    swatch = 4 * dbu
    y = die.bottom - 10 * dbu
    for position, (index, text) in enumerate([(base_layer, "cells of release 1.1"),
                                               (mark_layer, "cells added by the ECO (%d)" % len(found))]):
        x = die.left + position * die.width() // 2
        top.shapes(index).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        legend = db.Text(text, db.Trans(x + swatch, y))
        legend.valign = db.VAlign.VAlignCenter
        top.shapes(label).insert(legend)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, (colour, filled) in enumerate(styles, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % index
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), properties)

    margin = 6 * dbu
    area = db.Box(die.left - margin, die.bottom - 16 * dbu, die.right + margin, die.top + margin)
    height_pixels = round(WIDTH_PIXELS * area.height() / area.width())
    if os.path.exists(png_path):
        os.remove(png_path)
    view.save_image_with_options(png_path, WIDTH_PIXELS, height_pixels, 1, 1, 0, area.to_dtype(layout.dbu), False)
    if not os.path.isfile(png_path):
        sys.exit("no picture written to %s" % png_path)
    print("wrote %s with %d added cells marked" % (png_path, len(found)))


if __name__ == "__main__":
    main()
