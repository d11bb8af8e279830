source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set_dont_use $dont_use_cells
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
detailed_placement
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
source [file join [file dirname [info script]] report.tcl]

save_stage place
