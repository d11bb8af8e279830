#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from lef_cells import is_physical, read_lef_cells

# MODULE AND PORT COLOURS
CLOCK_GROUP = "clocks and reset sync"
UNASSIGNED = "unassigned"
MODULES = {
    "u_ego_rx": "#d62728",
    "gen_lane[0]": "#fdae6b",
    "gen_lane[1]": "#fd8d3c",
    "gen_lane[2]": "#d94801",
    "u_request_combine": "#bcbd22",
    "u_patch_fetch": "#2ca02c",
    "gen_bank[0]": "#9ecae1",
    "gen_bank[1]": "#6baed6",
    "gen_bank[2]": "#3182bd",
    "gen_bank[3]": "#08519c",
    "u_map_tx": "#9467bd",
    "u_sequencer": "#e377c2",
    "u_regs": "#8c564b",
    "u_bus_bridge": "#17becf",
    CLOCK_GROUP: "#000000",
    UNASSIGNED: "#c7c7c7",
}
PORTS = [
    ("AHB and clocks", "#17becf", r"ahb_\w+|hclk|hresetn|clk|rst_n"),
    ("ego and chirp", "#d62728", r"ego_\w+|chirp_start"),
    ("map", "#9467bd", r"map_\w+"),
    ("scan", "#000000", r"scan_\w+"),
]
CLOCK_CELLS = re.compile(r"clkbuf_|u_\w+_root\.|u_reset_sync\.")
VOTERS = set(MODULES) - {CLOCK_GROUP, UNASSIGNED}
VOTE_ROUNDS = 10
WIDTH_PIXELS = 800

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NUMBERS = re.compile(r"-?\d+")


def named_module(name):
    name = name.replace("\\", "")
    if CLOCK_CELLS.match(name):
        return CLOCK_GROUP
    if "." not in name:
        return None
    top = name.split(".", 1)[0]
    if top not in MODULES:
        sys.exit("no colour for module %s" % top)
    return top


def read_def(path):
    design = {"components": {}, "pins": {}, "power": set(), "nets": []}
    section = None
    header = None
    pin = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                design[words[0]] = int(words[1])
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(number) for number in NUMBERS.findall(text)]
                design["die"] = db.Box(*numbers[:4])

            elif section == "COMPONENTS":
                found = COMPONENT.match(text)
                if not found:
                    sys.exit("%s: unparsed component line: %s" % (path, text[:80]))
                name, master, x, y, orientation = found.groups()
                design["components"][name] = (master, int(x), int(y), orientation)

            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    design["pins"][pin] = None
                    if "POWER" in words or "GROUND" in words:
                        design["power"].add(pin)
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                    design["pins"][pin] = tuple(int(number) for number in NUMBERS.findall(text)[:2])

            # Only the connection list at the head of each net is kept.
            elif section == "NETS":
                if words[0] == "-":
                    header = text
                elif header is not None and words[0] == "(":
                    header += " " + text
                elif header is not None:
                    design["nets"].append(header)
                    header = None
                if header is not None and text.endswith(";"):
                    design["nets"].append(header)
                    header = None

    for key in ("dbu", "die", "COMPONENTS", "PINS", "NETS"):
        if key not in design:
            sys.exit("%s: no %s section" % (path, key))
    if section is not None:
        sys.exit("%s: cut short in %s" % (path, section))
    for key in ("components", "pins", "nets"):
        if len(design[key]) != design[key.upper()]:
            sys.exit("%s: %s count differs from its section header" % (path, key))
    unplaced = [name for name, place in design["pins"].items() if place is None]
    if unplaced:
        sys.exit("%s: port %s has no place" % (path, unplaced[0]))
    return design


def vote_modules(cells, net_headers):
    module = {}
    for name in cells:
        found = named_module(name)
        if found:
            module[name] = found

    nets = []
    for header in net_headers:
        if "USE CLOCK" in header:
            continue
        members = [instance for instance, _ in CONNECTION.findall(header.split(" + ")[0]) if instance in cells]
        if len(members) > 1:
            nets.append(members)

    # Each net gives its unassigned cells one vote in total, shared by the
    # modules of its assigned cells, so that wide nets do not outweigh the rest.
    # Clock nets and the clock tree cast no vote, or the enable logic of the
    # root clock gates would be drawn to the tree.
    for round_number in range(1, VOTE_ROUNDS + 1):
        votes = {}
        for members in nets:
            tally = Counter(module[m] for m in members if module.get(m) in VOTERS)
            if not tally:
                continue
            share = 1.0 / sum(tally.values())
            for member in members:
                if member not in module:
                    ballot = votes.setdefault(member, Counter())
                    for name, count in tally.items():
                        ballot[name] += count * share
        if not votes:
            break
        for member, ballot in votes.items():
            module[member] = max(sorted(ballot), key=ballot.get)
        print("round %d: %d cells assigned" % (round_number, len(votes)))

    for name in cells:
        module.setdefault(name, UNASSIGNED)
    return module


def cell_box(cell, x, y, orientation, dbu):
    width, height = (round(size * dbu) for size in cell["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: module_picture.py DEF PNG LEF...")
    def_path, png_path = sys.argv[1:3]
    for path in [def_path] + sys.argv[3:]:
        if not os.path.isfile(path):
            sys.exit("missing input %s" % path)
    cells = read_lef_cells(sys.argv[3:])
    design = read_def(def_path)
    dbu = design["dbu"]
    die = design["die"]

    placed = {}
    srams = {}
    for name, (master, x, y, orientation) in design["components"].items():
        if master not in cells:
            sys.exit("%s: %s has no LEF view" % (def_path, master))
        cell = cells[master]
        if cell["class"].startswith("BLOCK"):
            srams[name] = cell_box(cell, x, y, orientation, dbu)
        elif not is_physical(cell["class"]):
            placed[name] = cell_box(cell, x, y, orientation, dbu)
    module = vote_modules(placed, design["nets"])
    ports = {name: place for name, place in design["pins"].items() if name not in design["power"]}
    print("%d cells, %d SRAMs, %d ports" % (len(placed), len(srams), len(ports)))
    for name, count in sorted(Counter(module.values()).items()):
        print("  %-26s %6d" % (name, count))

    # LAYOUT OF THE PICTURE
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    styles = []

    def layer(colour, filled=True):
        styles.append((colour, filled))
        return layout.layer(len(styles), 0)

    module_layers = {name: layer(colour) for name, colour in MODULES.items()}
    for name, box in placed.items():
        top.shapes(module_layers[module[name]]).insert(box)

    outline = layer("#404040", filled=False)
    label = layer("#000000", filled=False)
    top.shapes(outline).insert(die)
    for name, box in srams.items():
        top.shapes(outline).insert(box)
        found = re.search(r"gen_(bank|table)\\?\[(\d+)", name)
        if not found:
            sys.exit("%s: SRAM %s is not a bank or a table" % (def_path, name))
        text = db.Text("%s\n%s" % found.groups(), db.Trans(box.center().x, box.center().y))
        text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
        top.shapes(label).insert(text)

    # PORT MARKS
    depth, half_width = 4 * dbu, dbu // 2
    port_layers = [(re.compile(pattern + "$"), layer(colour)) for _, colour, pattern in PORTS]
    for name, (x, y) in ports.items():
        bus = re.sub(r"\[\d+\]$", "", name)
        target = next((index for pattern, index in port_layers if pattern.match(bus)), None)
        if target is None:
            sys.exit("%s: port %s has no interface" % (def_path, name))
        gaps = [x - die.left, die.right - x, y - die.bottom, die.top - y]
        side = gaps.index(min(gaps))
        if side == 0:
            mark = db.Box(die.left - depth, y - half_width, die.left, y + half_width)
        elif side == 1:
            mark = db.Box(die.right, y - half_width, die.right + depth, y + half_width)
        elif side == 2:
            mark = db.Box(x - half_width, die.bottom - depth, x + half_width, die.bottom)
        else:
            mark = db.Box(x - half_width, die.top, x + half_width, die.top + depth)
        top.shapes(target).insert(mark)

    # LEGEND
    # Four columns below the die, the modules first and the ports in the last row.
    pitch = 6 * dbu
    swatch = 4 * dbu
    column_width = die.width() // 4
    entries = [(name, module_layers[name]) for name in MODULES]
    entries += [(name + " ports", index) for (name, _, _), (_, index) in zip(PORTS, port_layers)]
    for position, (name, index) in enumerate(entries):
        x = die.left + (position % 4) * column_width
        y = die.bottom - 12 * dbu - (position // 4) * pitch
        top.shapes(index).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        text = db.Text(name, db.Trans(x + swatch, y))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(label).insert(text)
    legend_bottom = die.bottom - 12 * dbu - (len(entries) + 3) // 4 * pitch

    # RENDERING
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
    area = db.Box(die.left - margin, legend_bottom, die.right + margin, die.top + margin)
    height_pixels = round(WIDTH_PIXELS * area.height() / area.width())
    if os.path.exists(png_path):
        os.remove(png_path)
    view.save_image_with_options(png_path, WIDTH_PIXELS, height_pixels, 1, 1, 0, area.to_dtype(layout.dbu), False)
    if not os.path.isfile(png_path):
        sys.exit("no picture written to %s" % png_path)
    print("wrote %s (%d x %d)" % (png_path, WIDTH_PIXELS, height_pixels))


if __name__ == "__main__":
    main()
