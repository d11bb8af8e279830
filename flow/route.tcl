source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corners cts
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells $fast_vt_cells]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/route/reports
file mkdir $reports

proc count_lines {file pattern} {
  set count 0
  if {[file exists $file]} {
    set listing [open $file r]
    foreach line [split [read $listing] \n] {
      if {[string match $pattern $line]} {
        incr count
      }
    }
    close $listing
  }
  return $count
}

# GLOBAL ROUTING
# M1 holds the cell pins and rails. Signals and clocks route on M2 to M7, and
# M8 and M9 are left to the chip grid.
set bottom_layer M2
set top_layer M7
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
puts [format "global_route_setup_wns_slow_ps %.1f" [worst_slack -max -scene slow]]
puts [format "global_route_hold_wns_fast_ps %.1f" [worst_slack -min -scene fast]]

# TEST NETS
# The functional constraints hold the test controls at 0, and the timer then
# leaves their nets out of the slew and capacitance checks, while sign-off
# checks every pin in every mode. Design rule repair runs with them free.
set test_controls {scan_en scan_mode}

proc repair_design_with_test_nets {args} {
  unset_case_analysis [get_ports $::test_controls]
  repair_design {*}$args
  set_case_analysis 0 [get_ports $::test_controls]
}

# REPAIR ON GLOBAL ROUTES
set setup_margin 10.0                   ;# ps
set hold_margin 5.0                     ;# ps
set slew_margin 10                      ;# percent of each limit
global_route -start_incremental
repair_design_with_test_nets -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# OVERFLOW
# The report lists each gcell edge whose use passes its capacity less the 25%
# adjustment, one violation each.
set overflow [count_lines $reports/congestion.rpt "violation type*"]
puts "global_route_overflow_gcells $overflow"

# ANTENNAS
# The kit's LEF states no antenna rules and the kit has no diode cell, so the
# check is expected to find nothing; a finding stops the flow.
set antenna_violations [check_antennas -report_file $reports/antenna.txt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, listed in $reports/antenna.txt"
}

# DETAILED ROUTING
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins
save_stage route

# REPAIR ON EXTRACTED WIRES
# Hold at port registers reads a few ps worse on extracted wires than on the
# global routes, and flat timing at the chip reads the block's hold a few ps
# worse again. One round of repair on the routed layout mends the slew of the
# test nets' trees and lifts every end to the hold target, and the router takes
# up the changed nets. The layout is saved ahead of each extraction, which may
# drop the router's patches.
proc extract_timing {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/route/$::top.spef
  read_spef $::env(BUILD_DIR)/route/$::top.spef
}

define_process_corner -ext_model_index 0 X
extract_timing
puts [format "extracted_hold_wns_ps %.1f" [worst_slack -min]]
set routed_hold_target 10.0             ;# ps at FF, kept for flat timing at the chip
if {[worst_slack -min] < $routed_hold_target} {
  remove_fillers
  global_route -start_incremental
  repair_design_with_test_nets -slew_margin $slew_margin
  repair_timing -hold -hold_margin $routed_hold_target
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  filler_placement $fillers
  global_connect
  check_placement -verbose
  check_supply_pins
  save_stage route
  extract_timing
}

# REPORTS
unset_case_analysis [get_ports $test_controls]
report_check_types -max_slew -max_capacitance -violators > $reports/limits_test_nets.txt
set_case_analysis 0 [get_ports $test_controls]
source [file join [file dirname [info script]] corner_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set drc_count [count_lines $reports/drc.rpt "violation type*"]
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_length [$wire getLength]
  }
}
set route_summary [open $reports/summary.txt a]
foreach line [list \
  "global_route_overflow_gcells $overflow" \
  "antenna_violations $antenna_violations" \
  "router_drc_violations $drc_count" \
  [format "wire_length_um %.0f" [expr {double($wire_length) / $dbu}]]] {
  puts $line
  puts $route_summary $line
}
close $route_summary
