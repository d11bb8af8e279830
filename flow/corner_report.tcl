# TIMING AT BOTH CORNERS
# Setup is read at the slow corner and hold at both, the fast one binding.
set reports $::env(BUILD_DIR)/$::env(STAGE)/reports
file mkdir $reports

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 3 > $reports/setup_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/hold.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $reports/hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -scenes slow -path_group $name -group_path_count 5 -digits 3 > $reports/setup_$name.txt
}

set summary [open $reports/summary.txt w]
puts $summary "# written by flow/corner_report.tcl"
set lines [list \
  [format "setup_wns_slow_ps %.1f" [worst_slack -max -scene slow]] \
  [format "setup_tns_ps %.1f" [total_negative_slack -max]] \
  [format "hold_wns_fast_ps %.1f" [worst_slack -min -scene fast]] \
  [format "hold_wns_slow_ps %.1f" [worst_slack -min -scene slow]] \
  [format "hold_tns_ps %.1f" [total_negative_slack -min]]]

# THRESHOLD VOLTAGE MIX AND AREA
# Taps and fillers carry no logic and stay out of the count.
set block [ord::get_db_block]
set cell_count 0
set fast_vt_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    continue
  }
  incr cell_count
  if {[string match $fast_vt_cells [$master getName]]} {
    incr fast_vt_count
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set fast_vt_share [expr {double($fast_vt_count) / $cell_count}]
lappend lines \
  "cells $cell_count" \
  "slvt_cells $fast_vt_count" \
  [format "slvt_share_pct %.1f" [expr {100.0 * $fast_vt_share}]] \
  [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]] \
  [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary

# CONSTRAINT GAPS
# With two corners loaded the timer also lists input ports that drive nothing
# (the unread AHB and ego bits) as unconstrained endpoints; those are dropped
# here, and any other endpoint stops the flow.
check_setup -verbose > $reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained_all.txt
set unconstrained {}
set listing [open $reports/unconstrained_all.txt r]
foreach line [split [read $listing] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} {
    continue
  }
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
    continue
  }
  lappend unconstrained $name
}
close $listing
set listing [open $reports/unconstrained.txt w]
foreach name $unconstrained {
  puts $listing $name
}
close $listing
if {[llength $unconstrained] > 0} {
  error "unconstrained endpoints, listed in $reports/unconstrained.txt"
}
