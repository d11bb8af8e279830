set corner $::env(CLOCK_CORNER)
set key [string tolower $corner]
set report_file $::env(CLOCK_REPORT)
set sram_master $::env(CLOCK_SRAM)
set max_port_offset $::env(CLOCK_MAX_PORT_OFFSET_PS)

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [mean $values] $high [expr {$high - $low}]]
}

# Early and late arrival of a rising edge at a pin.
proc rise_arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "[get_full_name $pin] has no propagated clock arrival"
  }
  return [list $early $late]
}

# DESIGN AT ONE CORNER
# One corner a session, because with two corners loaded the arrival of a pin
# is the earliest and latest over both. The SRAM has a typical view alone,
# which serves every corner.
foreach lib $::env(CLOCK_LIBS) {
  if {[file tail $lib] ne "$sram_master.lib" && ![string match "*_${corner}_*" [file tail $lib]]} {
    error "$lib is not a library of corner $corner"
  }
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# CLOCK NET PARASITICS
# A net missing from the parasitics file is timed as if it had no wire, which
# would shorten the tree without a warning. Unconnected ports and outputs may
# stay unannotated, clock network drivers may not. Their count is a figure
# with a limit rather than an error, so that the other checks still report.
set annotation_file [file rootname $report_file]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set listing [open $annotation_file r]
set unannotated {}
set sections 0
foreach line [split [read $listing] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr sections
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated $name
  }
}
close $listing
if {$sections != 2} {
  error "$annotation_file: the annotation report was not read"
}
set unannotated_clock_pins {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
    set pin [sta::get_port_pin_error port [get_ports $name]]
  }
  if {[llength $pin] != 1} {
    error "$annotation_file: $name is no pin or port of the design"
  }
  if {[llength [get_property $pin clocks]] > 0} {
    lappend unannotated_clock_pins $name
  }
}
foreach name $unannotated_clock_pins {
  puts "clock driver $name not fully annotated by $::env(CLOCK_SPEF)"
}

# CLOCK SKEW REPORT
# Its figure takes the clock gates' pins as ends too, and holds uncertainty,
# CRPR and the derates, so it is given beside the register figures.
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
# Registers are the rising-edge flops of each clock. Clock gates and dividers
# (cells with a clock on an output) are tree cells, not sinks, and the SRAM
# clock pins are counted apart.
set clock_names {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clock_names $name
  set other_edge [expr {[llength [all_registers -clock $clock -clock_pins]]
    - [llength [all_registers -rise_clock $clock -edge_triggered -clock_pins]]}]
  if {$other_edge > 0} {
    error "clock $name has $other_edge falling-edge or latch clock pins, which the figures below do not take"
  }
  dict set registers $name {}
  dict set srams $name {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [concat {*}[lmap out $outputs {get_property $out clocks}]]] > 0} {
      continue
    }
    if {[get_property $cell ref_name] eq $sram_master} {
      dict lappend srams $name $pin
    } else {
      dict lappend registers $name $pin
    }
  }
  if {[llength [dict get $registers $name]] == 0} {
    error "clock $name reaches no register"
  }
  foreach check {setup hold} {
    if {![dict exists $tool_skew $name $check]} {
      error "$skew_file: no $check skew of $name"
    }
  }
}

# ARRIVAL WITH THE DERATES
# The constraints' derates apply, as in the timing checks. The sign-off figure
# is the mean over registers of the midpoint between early and late arrival,
# counted from the clock edge at the driving cell's input.
foreach name $clock_names {
  set rise_edge [sta::time_sta_ui [lindex [[get_clocks $name] waveform] 0]]
  set early {}
  set late {}
  set midpoints {}
  set port_early {}
  set port_late {}
  foreach pin [dict get $registers $name] {
    lassign [rise_arrivals $pin] early_arrival late_arrival
    lappend early $early_arrival
    lappend late $late_arrival
    lappend midpoints [expr {($early_arrival + $late_arrival) / 2 - $rise_edge}]
    if {[lsearch -sorted -exact $port_register_names [get_full_name [get_cells -of_objects $pin]]] >= 0} {
      lappend port_early $early_arrival
      lappend port_late $late_arrival
    }
  }
  set early_mean [mean $early]
  set late_mean [mean $late]
  set port_offset 0.0
  foreach time $port_late {
    set port_offset [expr {max($port_offset, abs($time - $late_mean))}]
  }
  foreach time $port_early {
    set port_offset [expr {max($port_offset, abs($time - $early_mean))}]
  }
  dict set rise_edges $name $rise_edge
  dict set derated $name [dict create early $early_mean late $late_mean signoff [mean $midpoints] \
    port_registers [llength $port_late] port_offset $port_offset]
}

# INSERTION WITHOUT DERATES
# The insertion of a pin is the midpoint between its early and late arrival,
# which differ by the Liberty pin capacitance ranges even without derates. It
# counts from the clock edge at the input of the driving cell that the
# constraints put on the port, as the sign-off figure does. The timer keeps
# that cell's delay ahead of set_input_transition, so it cannot be taken out
# here.
unset_timing_derate
foreach name $clock_names {
  set rise_edge [dict get $rise_edges $name]
  set insertion {}
  set early {}
  set late {}
  foreach pin [dict get $registers $name] {
    lassign [rise_arrivals $pin] early_arrival late_arrival
    lappend early [expr {$early_arrival - $rise_edge}]
    lappend late [expr {$late_arrival - $rise_edge}]
    lappend insertion [expr {($early_arrival + $late_arrival) / 2 - $rise_edge}]
  }
  set sram_insertion {}
  foreach pin [dict get $srams $name] {
    lappend sram_insertion [expr {[tcl::mathop::+ {*}[rise_arrivals $pin]] / 2 - $rise_edge}]
  }
  dict set nominal $name [dict create insertion $insertion early [mean $early] late [mean $late] \
    sram_insertion $sram_insertion]
}

# REPORT
set lines [list "# written by scripts/clock_figures.tcl, $corner alone"]
set limit_lines {}
foreach name $clock_names {
  set prefix clock_${name}
  set figures [dict get $nominal $name]
  set checked [dict get $derated $name]
  lassign [spread [dict get $figures insertion]] low middle high skew
  set sram_insertion [dict get $figures sram_insertion]
  lappend lines \
    "${prefix}_registers_$key [llength [dict get $registers $name]]" \
    "${prefix}_srams_$key [llength $sram_insertion]" \
    "${prefix}_port_registers_$key [dict get $checked port_registers]" \
    [format "%s_insertion_%s_ps %.1f %.1f %.1f" $prefix $key $low $middle $high] \
    [format "%s_derated_%s_ps %.1f %.1f" $prefix $key [dict get $checked early] [dict get $checked late]]
  lappend limit_lines \
    [format "%s_sinks_%s: %d (no limit) report" $prefix $key \
      [expr {[llength [dict get $registers $name]] + [llength $sram_insertion]}]] \
    [format "%s_insertion_%s_ps: %.1f (no limit) report" $prefix $key $middle] \
    [format "%s_insertion_%s_min_ps: %.1f (no limit) report" $prefix $key $low] \
    [format "%s_insertion_%s_max_ps: %.1f (no limit) report" $prefix $key $high] \
    [format "%s_insertion_%s_early_ps: %.1f (no limit) report" $prefix $key [dict get $figures early]] \
    [format "%s_insertion_%s_late_ps: %.1f (no limit) report" $prefix $key [dict get $figures late]]
  if {[llength $sram_insertion] > 0} {
    lassign [spread $sram_insertion] sram_low sram_middle sram_high
    lappend lines [format "%s_sram_insertion_%s_ps %.1f %.1f %.1f" $prefix $key $sram_low $sram_middle $sram_high]
    lappend limit_lines [format "%s_sram_insertion_%s_ps: %.1f (no limit) report" $prefix $key $sram_middle]
  }
  set port_offset [dict get $checked port_offset]
  set port_verdict [expr {$port_offset <= $max_port_offset ? "pass" : "fail"}]
  lappend limit_lines \
    [format "%s_arrival_%s_ps: %.1f (no limit) report" $prefix $key [dict get $checked signoff]] \
    [format "%s_skew_%s_ps: %.1f (no limit) report" $prefix $key $skew] \
    [format "%s_report_setup_skew_%s_ps: %.1f (no limit) report" $prefix $key [dict get $tool_skew $name setup]] \
    [format "%s_report_hold_skew_%s_ps: %.1f (no limit) report" $prefix $key [dict get $tool_skew $name hold]] \
    [format "%s_port_offset_%s_ps: %.1f (at most %s) %s" $prefix $key $port_offset $max_port_offset $port_verdict]
}

set annotation_verdict [expr {[llength $unannotated_clock_pins] == 0 ? "pass" : "fail"}]
lappend limit_lines [format "clock_unannotated_drivers_%s: %d (at most 0) %s" $key [llength $unannotated_clock_pins] \
  $annotation_verdict]

set report [open $report_file w]
foreach line [concat $lines $limit_lines] {
  puts $line
  puts $report $line
}
close $report
if {[llength [lsearch -all $limit_lines "* fail"]] > 0} {
  exit 1
}
