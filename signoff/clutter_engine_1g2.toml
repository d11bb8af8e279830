# The 1.2 GHz speed grade: the RTL of release 1.2, built from scratch with its own
# constraints in build/1g2 (road-clutter engine specification, section Speed grade at 1.2 GHz).
include = "signoff/clutter_engine_1g2.limits.toml"
design = "build/1g2/src/design.json"
patience = 2

[files]
synth = "build/1g2/synth/clutter_engine.v"
def = "build/1g2/route/clutter_engine.def"
gds = "build/1g2/final/clutter_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/1g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g2/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL only declares the scan ports"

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
# At the grade's full-load power the chip grid's drop rises with the current, so
# the block's share is derived again: the block keeps 0.6% of the 3% from its M7
# pins to its cells, and the chip grid on M8 and M9 has 2.4% (road-clutter engine
# specification, section Speed grade at 1.2 GHz, Power and IR drop).
[[goal]]
figure = "ir_drop_pct"
max = 0.6
