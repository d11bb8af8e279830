source [file join [file dirname [info script]] common.tcl]

# One corner a session, in the timer that sign-off runs. The port budgets take
# their reference register from the clock arrivals of the corner loaded, so
# the parasitics come before the constraints.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}
if {[info exists ::env(VIEW_NETLIST)]} {
  read_verilog $::env(VIEW_NETLIST)
  link_design $top
} else {
  read_def $::env(BUILD_DIR)/route/$top.def
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC_SOURCE)

# The parasitics are read again, because once the port budgets have asked for
# clock arrivals the timer keeps its reduced net models, and the output loads
# set after them would be timed on the old ones.
read_spef $::env(VIEW_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACKS
# Worst of each check in ps, and at the ports the worst path of each role.
proc worst_end {side roles args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end check_role] ni $roles} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $roles path at the ports"
  }
  return $worst
}

set slacks [open $::env(VIEW_SLACKS) w]
foreach {label side} {setup max hold min} {
  puts $slacks [format "%s_%s_ps %.3f" $label $corner [worst_slack -$side]]
  set input [worst_end $side [list $label] -from [all_inputs -no_clocks]]
  puts $slacks [format "input_%s_%s_ps %.3f" $label $corner $input]
  set output [worst_end $side [list "output $label"] -to [all_outputs]]
  puts $slacks [format "output_%s_%s_ps %.3f" $label $corner $output]
}
close $slacks

if {[info exists ::env(VIEW_SDC_OUTPUT)]} {
  write_sdc -digits 6 $::env(VIEW_SDC_OUTPUT)
}
