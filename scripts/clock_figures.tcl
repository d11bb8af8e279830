set report_file $::env(CLOCK_REPORT)
set sram_master $::env(CLOCK_SRAM)
set max_port_offset $::env(CLOCK_MAX_PORT_OFFSET_PS)
set gate_pattern ICG*

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# DESIGN AT THE SLOW AND FAST CORNERS
define_corners slow fast
foreach lib $::env(CLOCK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLOCK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(DESIGN_TOP)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# The timer sets a parasitics file read without -corner on one corner alone,
# so it is read for each.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOCK_SPEF)
}

# CLOCK SKEW REPORT
# Its figure takes the clock gates' pins as ends too, and holds uncertainty
# and CRPR, so it is given beside the register figures and not in their place.
set skew_file [file rootname $report_file]_skew.txt
report_clock_skew -setup -digits 1 > $skew_file
report_clock_skew -hold -digits 1 >> $skew_file
set listing [open $skew_file r]
set clock_name ""
set tool_skew {}
foreach line [split [read $listing] \n] {
  if {[regexp {^Clock (\S+)} $line -> clock_name]} {
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> value check]} {
    dict set tool_skew $clock_name $check $value
  }
}
close $listing

# PORT REGISTERS
set port_registers [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_register_names [lsort -unique [lmap cell $port_registers {get_full_name $cell}]]

# REGISTER CLOCK PINS
# Late arrival is read at the slow corner and early arrival at the fast one.
set lines [list "# written by scripts/clock_figures.tcl"]
set limit_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  set port_late {}
  set port_early {}
  set sram_late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match $gate_pattern $master]} {
      continue
    }
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $late_arrival] || ![string is double -strict $early_arrival]} {
      error "[get_full_name $pin] has no propagated clock arrival"
    }
    if {$master eq $sram_master} {
      lappend sram_late $late_arrival
      continue
    }
    lappend late $late_arrival
    lappend early $early_arrival
    if {[lsearch -sorted -exact $port_register_names [get_full_name $cell]] >= 0} {
      lappend port_late $late_arrival
      lappend port_early $early_arrival
    }
  }
  if {[llength $late] == 0} {
    error "clock $name reaches no register"
  }
  foreach check {setup hold} {
    if {![dict exists $tool_skew $name $check]} {
      error "$skew_file: no $check skew of $name"
    }
  }
  lassign [spread $late] late_min late_mean late_max late_skew
  lassign [spread $early] early_min early_mean early_max early_skew
  set port_offset 0.0
  foreach time $port_late {
    set port_offset [expr {max($port_offset, abs($time - $late_mean))}]
  }
  foreach time $port_early {
    set port_offset [expr {max($port_offset, abs($time - $early_mean))}]
  }
  lappend lines \
    "clock_${name}_registers [llength $late]" \
    "clock_${name}_srams [llength $sram_late]" \
    "clock_${name}_port_registers [llength $port_late]" \
    [format "clock_%s_insertion_slow_ps %.1f %.1f %.1f" $name $late_min $late_mean $late_max] \
    [format "clock_%s_insertion_fast_ps %.1f %.1f %.1f" $name $early_min $early_mean $early_max]
  if {[llength $sram_late] > 0} {
    lassign [spread $sram_late] sram_min sram_mean sram_max
    lappend lines [format "clock_%s_sram_insertion_slow_ps %.1f %.1f %.1f" $name $sram_min $sram_mean $sram_max]
  }
  set port_verdict [expr {$port_offset <= $max_port_offset ? "pass" : "fail"}]
  lappend limit_lines \
    [format "clock_%s_sinks: %d (no limit) report" $name [expr {[llength $late] + [llength $sram_late]}]] \
    [format "clock_%s_insertion_slow_min_ps: %.1f (no limit) report" $name $late_min] \
    [format "clock_%s_insertion_slow_mean_ps: %.1f (no limit) report" $name $late_mean] \
    [format "clock_%s_insertion_slow_max_ps: %.1f (no limit) report" $name $late_max] \
    [format "clock_%s_insertion_fast_min_ps: %.1f (no limit) report" $name $early_min] \
    [format "clock_%s_insertion_fast_mean_ps: %.1f (no limit) report" $name $early_mean] \
    [format "clock_%s_insertion_fast_max_ps: %.1f (no limit) report" $name $early_max] \
    [format "clock_%s_skew_slow_ps: %.1f (no limit) report" $name $late_skew] \
    [format "clock_%s_skew_fast_ps: %.1f (no limit) report" $name $early_skew] \
    [format "clock_%s_report_setup_skew_ps: %.1f (no limit) report" $name [dict get $tool_skew $name setup]] \
    [format "clock_%s_report_hold_skew_ps: %.1f (no limit) report" $name [dict get $tool_skew $name hold]] \
    [format "clock_%s_port_offset_ps: %.1f (at most %s) %s" $name $port_offset $max_port_offset $port_verdict]
}

# REPORT
set report [open $report_file w]
foreach line [concat $lines $limit_lines] {
  puts $line
  puts $report $line
}
close $report
if {[llength [lsearch -all $limit_lines "* fail"]] > 0} {
  exit 1
}
