# CLOCK TREE FIGURES
# Latency is the late arrival at the slow corner and the early one at the fast
# corner, at the rising-edge registers. Clock gates are left out, and SRAMs are
# held to the register mean apart.
set reports $::env(BUILD_DIR)/$::env(STAGE)/reports
file mkdir $reports
report_clock_skew > $reports/clock_skew.txt
report_clock_skew -hold >> $reports/clock_skew.txt
report_clock_latency > $reports/clock_latency.txt

set port_registers [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_register_names [lsort -unique [lmap cell $port_registers {get_full_name $cell}]]

set max_port_offset 30.0                ;# ps, from the register mean
set max_sram_offset 30.0                ;# ps
set clock_faults {}
set clock_figures [open $reports/clocks.txt w]
puts $clock_figures "# written by flow/clock_report.tcl"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  set port_late {}
  set port_early {}
  set sram_pins {}
  set slew 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    if {$master eq $sram_master} {
      lappend sram_pins $pin
      continue
    }
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    lappend late $late_arrival
    lappend early $early_arrival
    if {[lsearch -sorted -exact $port_register_names [get_full_name $cell]] >= 0} {
      lappend port_late $late_arrival
      lappend port_early $early_arrival
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set sram_offsets [lmap pin $sram_pins {expr {[get_property $pin arrival_max_rise] - $late_mean}}]
  set port_offset 0.0
  foreach time $port_late {
    set port_offset [expr {max($port_offset, abs($time - $late_mean))}]
  }
  foreach time $port_early {
    set port_offset [expr {max($port_offset, abs($time - $early_mean))}]
  }
  if {$port_offset > $max_port_offset} {
    lappend clock_faults [format "a port register of %s is clocked %.1f ps from the register mean" $name $port_offset]
  }
  set lines [list \
    [format "clock_%s_registers %d" $name [llength $late]] \
    [format "clock_%s_latency_slow_ps %.1f %.1f %.1f" $name \
      [tcl::mathfunc::min {*}$late] $late_mean [tcl::mathfunc::max {*}$late]] \
    [format "clock_%s_latency_fast_ps %.1f %.1f %.1f" $name \
      [tcl::mathfunc::min {*}$early] $early_mean [tcl::mathfunc::max {*}$early]] \
    [format "clock_%s_spread_slow_ps %.1f" $name \
      [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]] \
    [format "clock_%s_port_registers %d" $name [llength $port_late]] \
    [format "clock_%s_port_offset_ps %.1f" $name $port_offset] \
    [format "clock_%s_pin_slew_slow_ps %.1f" $name $slew]]
  if {[llength $sram_offsets] > 0} {
    lappend lines [format "clock_%s_sram_offset_slow_ps %.1f %.1f" $name \
      [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets]]
    foreach offset $sram_offsets {
      if {abs($offset) > $max_sram_offset} {
        lappend clock_faults [format "an SRAM of %s is clocked %.1f ps from the register mean" $name $offset]
      }
    }
  }
  foreach line $lines {
    puts $line
    puts $clock_figures $line
  }
}
close $clock_figures
if {[llength $clock_faults] > 0} {
  error [join $clock_faults \n]
}
