source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set_dont_use [concat $dont_use_cells $fast_vt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density -random_seed $random_seed
source [file join [file dirname [info script]] pins.tcl]
global_placement -timing_driven -routability_driven -density $place_density -random_seed $random_seed

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# INCREMENTAL PLACEMENT AND REPAIR
global_placement -incremental -density $place_density -random_seed $random_seed
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Setup repair sizes and buffers in LVT first. SLVT cells are freed only if
# that leaves paths under the margin, and then for threshold swaps alone,
# because a repair that may also size changes cells on paths that meet and
# would spend SLVT there.
repair_timing -setup -setup_margin $setup_margin
if {[worst_slack -max] < $setup_margin} {
  unset_dont_use $fast_vt_cells
  set_dont_use $dont_use_cells
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
}
detailed_placement
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
source [file join [file dirname [info script]] report.tcl]
if {$fast_vt_share > $max_fast_vt_share} {
  error [format "SLVT cells are %.1f%% of the cells, over %.0f%%" \
    [expr {100.0 * $fast_vt_share}] [expr {100.0 * $max_fast_vt_share}]]
}

save_stage place
