include = "signoff/clutter_engine.limits.toml"
design = "build/eco/src/design.json"
patience = 2

[files]
synth = "build/eco/synth/clutter_engine.v"
def = "build/eco/route/clutter_engine.def"
gds = "build/eco/final/clutter_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the ECO's new flops are stitched into a chain of their clock leaf, so the RTL only declares the scan ports"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the bridge treats every AHB-Lite transfer alike, so it reads neither the burst kind, the protection bits nor the difference between SEQ and NONSEQ"

[[allow]]
what = "unread_input"
names = ["ego_tdata[48]", "ego_tdata[49]", "ego_tdata[50]", "ego_tdata[51]", "ego_tdata[52]", "ego_tdata[53]", "ego_tdata[54]", "ego_tdata[55]", "ego_tdata[56]", "ego_tdata[57]", "ego_tdata[58]", "ego_tdata[59]", "ego_tdata[60]", "ego_tdata[61]", "ego_tdata[62]", "ego_tdata[63]"]
reason = "the top 16 bits of an ego beat carry nothing"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bus_bridge.request", "u_bus_bridge.link_clear", "u_bus_bridge.ack", "u_bus_bridge.link_down"]
reason = "bridge handshake levels, each sampled by a two-flop sync_cell in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_bus_bridge.command_*"]
reason = "command words change only with the rise of request and are captured once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_bus_bridge.response_*"]
reason = "response words change only with the rise of ack and are read once the synchronized ack is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is sampled by the two flops of reset_sync, which assert and release core_reset on clk edges"

# POWER
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# IR-DROP SHARE
# The chip grid on M8 and M9 adds its own drop to the block's, so the block
# keeps 1% of the 3% from its M7 pins to its cells (road-clutter engine
# specification, section Power grid).
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# FROZEN BASE
[frozen]
start = "build/route/clutter_engine.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO on the routed layout of release 1.1"
except = [
  # The new register u_sequencer.u_chirp_length_max: 16 scan flops and their clock
  # gate, which joins the clock tree on the leaf net clknet_leaf_5_clk.
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[0]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[10]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[11]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[12]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[13]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[14]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[15]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[1]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[2]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[3]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[4]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[5]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[6]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[7]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[8]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].group_q[9]$_SDFF_PP0_",
  "u_sequencer.u_chirp_length_max.gen_group[0].u_gate.u_icg",
  # Gates of the old read-data and fault cones of u_regs that drive nothing once
  # the new cones are in, removed by the ECO stage (build/eco/route/removed.txt).
  "_103076_",
  "_103077_",
  "_103079_",
  "_119214_",
  "_119782_",
  "_119886_",
  "_135777_",
  "_135778_",
  "_135779_",
  "_135782_",
  "_135789_",
  "_136087_",
  "_136088_",
  "_136089_",
  "_136090_",
  "_136429_",
  "_136430_",
  "_136483_",
  "_136484_",
  "_136485_",
  "_136537_",
  "_136549_",
  "_143850_",
  "_143851_",
  "_143852_",
  "_143853_",
  "_143955_",
  "_144926_",
  "_145647_",
  "_145648_",
  "_145649_",
  "_145650_",
  "_145651_",
  "_145652_",
  "_145653_",
  "_145656_",
  "_145657_",
  "_145660_",
  "_145663_",
  "_145668_",
  "_145669_",
  "_145670_",
  "_145677_",
  "_145679_",
  "_145682_",
  "_145683_",
  "_145686_",
  "_145687_",
  "_145883_",
  "_145884_",
  "_145889_",
  "_145890_",
  "_145957_",
  "_145958_",
  "_145959_",
  "_148271_",
  "_148722_",
  "_148766_",
  "_148767_",
  "_148768_",
  "_148769_",
  "_148770_",
  "_148771_",
  "_148772_",
  "_148773_",
  "_148774_",
  "_148775_",
  "_148776_",
  "_148777_",
  "_148778_",
  "_148779_",
  "_148780_",
  "_148781_",
  "_148782_",
  "_148783_",
  "_148784_",
  "_148785_",
  "_148786_",
  "_148787_",
  "_148788_",
  "_148789_",
  "_148790_",
  "_148791_",
  "_148792_",
  "_148793_",
  "_148794_",
  "_148795_",
  "_148811_",
  "_148838_",
  "_148839_",
  "_148840_",
  "_148841_",
  "_148882_",
  "_148883_",
  "_148884_",
  "_148885_",
  "_148886_",
  "_148887_",
  "_148888_",
  "_148889_",
  "_148890_",
  "_148891_",
  "_148892_",
  "_148893_",
  "_148894_",
  "_148895_",
  "_148896_",
  "_148947_",
  "_148948_",
  "_148949_",
  "_148951_",
  "_148952_",
  "_148953_",
  "_151549_",
  "_151550_",
  "_151554_",
  "rebuffer1042",
  "rebuffer11778",
  "rebuffer11795",
  "rebuffer15788",
  "rebuffer5385",
  "rebuffer5386",
  "rebuffer5387",
  "rebuffer5392",
  "rebuffer5399",
  "rebuffer5401",
]

# ECO SIZE
# Derived in the run record of the ECO (section The ECO's own targets).
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
