#!/usr/bin/env python3
import re
import sys

from lef_cells import is_physical, read_lef_cells, read_lef_sites

# The DEF does not hold the core box, and the rows stop at the SRAMs on the
# core's edges, so the core is taken as the bounding box of the rows and the
# SRAMs. Taps and fillers are left out of the used area, as in the layout
# stages' own figure, and the taps are given apart.

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\b")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: core_utilization.py DEF REPORT LEF...")
    def_path, report_path = sys.argv[1:3]
    lef_cells = read_lef_cells(sys.argv[3:])
    sites = read_lef_sites(sys.argv[3:])

    dbu = None
    rows = []
    boxes = []
    areas = {"standard": 0.0, "macro": 0.0, "tap": 0.0, "filler": 0.0}
    counts = {key: 0 for key in areas}
    declared = None
    in_components = False
    complete = False
    with open(def_path) as source:
        for line in source:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                found = COMPONENT.match(line.strip())
                if not found:
                    continue
                master = found.group(2)
                cell = lef_cells.get(master)
                if cell is None:
                    sys.exit("%s: %s has no LEF view" % (def_path, master))
                if cell["class"].startswith("BLOCK"):
                    kind = "macro"
                    placement = PLACEMENT.search(line)
                    if not placement:
                        sys.exit("%s: macro %s is not placed on one line" % (def_path, found.group(1)))
                    width, height = cell["size"]
                    if placement.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(placement.group(1)) / dbu, int(placement.group(2)) / dbu
                    boxes.append((x, y, x + width, y + height))
                elif cell["class"].startswith("CORE WELLTAP"):
                    kind = "tap"
                elif is_physical(cell["class"]):
                    kind = "filler"
                else:
                    kind = "standard"
                width, height = cell["size"]
                areas[kind] += width * height
                counts[kind] += 1
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                site, x, y = words[2], int(words[3]), int(words[4])
                columns, heights, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
                if site not in sites:
                    sys.exit("%s: row site %s has no LEF view" % (def_path, site))
                rows.append((site, x, y, columns, heights, step_x, step_y))
                width, height = sites[site]
                boxes.append((x / dbu, y / dbu, (x + (columns - 1) * step_x) / dbu + width,
                              (y + (heights - 1) * step_y) / dbu + height))
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                in_components = True
            elif line.startswith("END DESIGN"):
                complete = True
    if not complete:
        sys.exit("%s: no END DESIGN, the file is cut short" % def_path)
    if dbu is None or not rows or declared is None:
        sys.exit("%s: no units, rows or components" % def_path)
    if sum(counts.values()) != declared:
        sys.exit("%s: %d components read of %d" % (def_path, sum(counts.values()), declared))

    # core
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    core_area = (right - left) * (top - bottom)
    used = areas["standard"] + areas["macro"]
    utilization = used / core_area
    lines = [
        "# written by scripts/core_utilization.py",
        "core_um %.3f %.3f %.3f %.3f" % (left, bottom, right, top),
        "rows %d" % len(rows),
        "core_area_um2 %.1f" % core_area,
        "standard_cells %d" % counts["standard"],
        "standard_cell_area_um2 %.1f" % areas["standard"],
        "macros %d" % counts["macro"],
        "macro_area_um2 %.1f" % areas["macro"],
        "tap_cells %d" % counts["tap"],
        "tap_area_um2 %.1f" % areas["tap"],
        "filler_cells %d" % counts["filler"],
        "core_utilization_with_taps %.4f" % ((used + areas["tap"]) / core_area),
        "core_utilization: %.4f (no limit) report" % utilization,
    ]
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
