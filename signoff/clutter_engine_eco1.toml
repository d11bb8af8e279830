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
reason = "the register of release 1.2 is a functional ECO on the routed base layout"
except = [
  # The new register u_sequencer.u_chirp_length_max: 16 scan flops and their clock
  # gate, which joins the clock tree on the leaf net clknet_leaf_8_clk.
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
  "_131823_",
  "_133129_",
  "_135147_",
  "_135148_",
  "_135253_",
  "_149829_",
  "_150532_",
  "_152740_",
  "_152741_",
  "_152753_",
  "_152865_",
  "_163380_",
  "_163381_",
  "_164048_",
  "_164318_",
  "_164319_",
  "_164343_",
  "_170120_",
  "_170121_",
  "_170122_",
  "_170376_",
  "_170405_",
  "_170406_",
  "_170447_",
  "_170448_",
  "_171488_",
  "_174564_",
  "_174585_",
  "_174586_",
  "_174587_",
  "_174588_",
  "_174589_",
  "_174590_",
  "_174591_",
  "_174592_",
  "_174593_",
  "_174594_",
  "_174595_",
  "_174596_",
  "_174622_",
  "_174625_",
  "_174626_",
  "_174627_",
  "_174628_",
  "_174629_",
  "_174630_",
  "_174631_",
  "_174632_",
  "_174633_",
  "_174634_",
  "_174635_",
  "_174636_",
  "_174637_",
  "_174638_",
  "_174639_",
  "_174640_",
  "_174641_",
  "_174642_",
  "_174654_",
  "_174655_",
  "_174656_",
  "_174657_",
  "_174659_",
  "_174664_",
  "_174665_",
  "_174679_",
  "_174680_",
  "_174681_",
  "_174682_",
  "_174683_",
  "_174749_",
  "_174750_",
  "_174751_",
  "_174752_",
  "_174759_",
  "_174760_",
  "_174761_",
  "_174800_",
  "_175079_",
  "_175144_",
  "_175145_",
  "_175175_",
  "_175176_",
  "_175177_",
  "_175178_",
  "_175277_",
  "_175278_",
  "_175279_",
  "_175280_",
  "_175285_",
  "_175286_",
  "_175287_",
  "_175288_",
  "_175289_",
  "_175290_",
  "_175291_",
  "_175292_",
  "_175329_",
  "_175330_",
  "_175342_",
  "_175412_",
  "_175428_",
  "_175429_",
  "_175452_",
  "_175453_",
  "_177680_",
  "_177681_",
  "_177829_",
  "_177830_",
  "_177831_",
  "_177832_",
  "_177839_",
  "_177840_",
  "_177858_",
  "_177859_",
  "_177860_",
  "_178242_",
  "_178243_",
  "_178244_",
  "_178245_",
  "rebuffer16179",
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
