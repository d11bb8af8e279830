set report_file $::env(GATED_REPORT)
set min_share $::env(GATED_MIN_SHARE)
set gate_pattern ICG*_ASAP7*
set gate_output GCLK
set gate_clock CLK

foreach lib $::env(GATED_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GATED_NETLIST)
link_design $::env(DESIGN_TOP)

# CLOCK PATH TRACE
# Each net is traced back to its source once. A net driven by a clock gate's
# output is gated, and the trace goes on from the gate's clock input to find
# the root. Buffers and inverters are passed. Any other driver ends the trace.
proc trace_net {net} {
  global trace gate_pattern gate_output gate_clock
  set name [get_full_name $net]
  if {[info exists trace($name)]} {
    return $trace($name)
  }
  set ports [get_ports -quiet -of_objects $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0 && [llength $ports] == 1} {
    set result [list free [get_full_name $ports] {}]
  } elseif {[llength $drivers] != 1 || [llength $ports] > 0} {
    set result [list other other "$name has [llength $drivers] drivers and [llength $ports] ports"]
  } else {
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[string match $gate_pattern $master] && [get_property $drivers lib_pin_name] eq $gate_output} {
      lassign [trace_net [get_nets -of_objects [get_pins [get_full_name $cell]/$gate_clock]]] kind root
      set result [list gated $root [get_full_name $cell]]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set result [trace_net [get_nets -of_objects $input]]
    } else {
      set result [list other other "[get_full_name $cell] ($master)"]
    }
  }
  set trace($name) $result
  return $result
}

# FLOPS
# Every sequential cell with a register clock pin counts, except the clock
# gates themselves and the SRAM macros.
set masters {}
set gates {}
set roots {}
set ungated {}
set flop_count 0
set gated_count 0
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[string match $gate_pattern $master] || [get_property $lib_cell is_memory]} {
    continue
  }
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock"]
  if {[llength $clock_pins] != 1} {
    error "[get_full_name $cell] ($master) has [llength $clock_pins] register clock pins"
  }
  set net [get_nets -quiet -of_objects $clock_pins]
  if {$net eq ""} {
    error "the clock pin of [get_full_name $cell] is unconnected"
  }
  lassign [trace_net $net] kind root source
  dict incr masters $master
  dict incr roots "$root total"
  incr flop_count
  if {$kind eq "gated"} {
    dict incr roots "$root gated"
    dict set gates $source 1
    incr gated_count
  } else {
    lappend ungated [string trim "[get_full_name $cell] $kind $root $source"]
  }
}
if {$flop_count == 0} {
  error "no flops in $::env(GATED_NETLIST)"
}

# REPORT
set share [expr {double($gated_count) / $flop_count}]
set verdict [expr {$share >= $min_share ? "pass" : "fail"}]
set lines [list "# written by scripts/clock_gated_share.tcl"]
dict for {master count} $masters {
  lappend lines "flop_master $master $count"
}
lappend lines "clock_gates_with_flops [dict size $gates]"
foreach root [lsort -unique [lmap key [dict keys $roots] {lindex $key 0}]] {
  set total [dict get $roots "$root total"]
  set gated [expr {[dict exists $roots "$root gated"] ? [dict get $roots "$root gated"] : 0}]
  lappend lines [format "gated_flops_%s %d of %d (%.4f)" $root $gated $total [expr {double($gated) / $total}]]
}
foreach flop [lrange $ungated 0 49] {
  lappend lines "ungated_flop $flop"
}
if {[llength $ungated] > 50} {
  lappend lines "ungated_flop ... [expr {[llength $ungated] - 50}] more"
}
lappend lines [format "gated_flops %d of %d" $gated_count $flop_count]
lappend lines [format "gated_flops_share: %.4f (at least %s) %s" $share $min_share $verdict]
set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$verdict ne "pass"} {
  exit 1
}
