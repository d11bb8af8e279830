source [file join [file dirname [info script]] common.tcl]

# One corner a session. The port budgets take their reference register from
# the clock arrivals of the corners loaded, so each corner gets the budgets
# that sign-off times it with, and the parasitics come before the constraints.
set corner $::env(VIEW_CORNER)
read_db $::env(BUILD_DIR)/route/$top.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC_SOURCE)

# SLACKS
set slacks [open $::env(VIEW_SLACKS) w]
foreach {label side} {setup -max hold -min} {
  puts $slacks [format "%s_wns_%s_ps %.2f" $label $corner [worst_slack $side]]
  puts $slacks [format "%s_tns_%s_ps %.2f" $label $corner [total_negative_slack $side]]
}
close $slacks

if {[info exists ::env(VIEW_SDC_OUTPUT)]} {
  write_sdc -digits 6 $::env(VIEW_SDC_OUTPUT)
}
