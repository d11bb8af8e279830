import os

import klayout.db as db

# SETTINGS
# The Makefile runs this script in klayout and passes the settings in the
# environment, lists separated by spaces.
technology_file = os.environ["GDS_TECHNOLOGY"]
lef_files = os.environ["GDS_LEF_FILES"].split()
cell_gds_files = os.environ["GDS_CELL_FILES"].split()
def_file = os.environ["GDS_DEF"]
top = os.environ["GDS_TOP"]
output = os.environ["GDS_OUTPUT"]
black_boxes = os.environ.get("GDS_BLACK_BOXES", "").split()

# READER
# The platform's layer map streams wires and vias on datatype 0, pins on 251
# and their labels on 2. The LEF paths are given in full, since those in the
# technology file count from the folder of the DEF. Cells come from the kit's
# GDS as instances. A macro without a layout stays an empty cell, which
# sign-off takes as a black box with the pins of its LEF.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = cell_gds_files
config.macro_resolution_mode = 0
config.read_lef_with_def = False

layout = db.Layout()
layout.dbu = config.dbu
layout.read(def_file, options)

# CHECKS
# Every placed cell that a LEF defines must have come from a GDS, except the
# named black boxes, so a cell that the kit lacks does not pass as an outline.
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"{def_file}: no top cell {top}")
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
kit_cells = set()
for path in cell_gds_files:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
missing = set()
for index in top_cell.each_child_cell():
    name = layout.cell(index).name
    if name in macros and name not in kit_cells and name not in black_boxes:
        missing.add(name)
if missing:
    raise RuntimeError(f"cells without a layout: {' '.join(sorted(missing))}")
others = [cell.name for cell in layout.top_cells() if cell.name != top]
if others:
    raise RuntimeError(f"top cells besides {top}: {' '.join(others)}")

# WRITER
# No time stamps, so that the same database always streams to the same bytes.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"wrote {output} from {def_file}: {top_cell.child_instances()} instances")
