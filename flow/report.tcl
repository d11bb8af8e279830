# TIMING AT THE SLOW CORNER
# Clocks are ideal until the tree is built; the constraints bring the 5% derate
# and the setup uncertainty.
set reports $::env(BUILD_DIR)/$::env(STAGE)/reports
file mkdir $reports
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/setup_endpoints.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.txt
report_worst_slack -max -digits 3 > $reports/summary.txt
report_tns -digits 3 >> $reports/summary.txt
report_wns -digits 3 >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_design_area >> $reports/summary.txt

foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -path_group $name -group_path_count 5 -digits 3 > $reports/setup_$name.txt
}

# THRESHOLD VOLTAGE MIX
# Taps carry no logic and stay out of the count.
set cell_count 0
set fast_vt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  if {[string match $fast_vt_cells [$master getName]]} {
    incr fast_vt_count
  }
}
set fast_vt_share [expr {double($fast_vt_count) / $cell_count}]
set summary [open $reports/summary.txt a]
puts $summary "cells $cell_count"
puts $summary "slvt_cells $fast_vt_count"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $fast_vt_share}]]
close $summary

# CONSTRAINT GAPS
# An endpoint that no constraint reaches stops the flow; the list names each one.
check_setup -verbose > $reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.txt
if {[file size $reports/unconstrained.txt] > 0} {
  error "unconstrained endpoints, listed in $reports/unconstrained.txt"
}
