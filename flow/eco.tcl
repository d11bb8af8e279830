source [file join [file dirname [info script]] common.tcl]

# BASE LAYOUT
# The routed database of the base, with the slow and the fast corner.
set ::clock_tree_built 1
set base_dir $::env(ECO_BASE)
read_db $base_dir/route/$top.odb
define_corners slow fast
foreach lib $::env(SLOW_LAYOUT_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LAYOUT_LIBS) {
  read_liberty -corner fast $lib
}
read_constraints $::env(SDC_FILE)
source $::platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells $fast_vt_cells]
source [file join [file dirname [info script]] scan_chains.tcl]
set reports $::env(BUILD_DIR)/route/reports
file mkdir $reports

set bottom_layer M2
set top_layer M7
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set base_filler_count [llength [lsearch -all -glob [dict values $base_cells] {FILLER*}]]

remove_fillers
global_route -start_incremental

# EDITS
# scripts/eco_cone.py lists every copied cell and pin. New registers become
# scan flops at once; their scan pins are stitched once they are placed.
set swaps [dict create {*}$flop_swaps]
set added_cells {}
set added_flops {}
set added_gates {}
set touched_nets [dict create]
set old_data_nets {}
set clock_pins {}

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc eco_cell {kind name master} {
  if {$kind eq "flop"} {
    if {![dict exists $::swaps $master]} {
      error "no scan flop for $master"
    }
    set master [dict get $::swaps $master]
  }
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "$name exists in the base"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added_cells $inst
  if {$kind eq "flop"} {
    lappend ::added_flops $inst
  } elseif {$kind eq "gate"} {
    lappend ::added_gates $inst
  }
}

proc reference_net {kind args} {
  switch $kind {
    new {
      set net [$::block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [lindex $args 0]]
      }
    }
    port {
      set bterm [$::block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $args 0]"
      }
      set net [$bterm getNet]
    }
    pin {
      lassign $args name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name in the base"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    net {
      set net [$::block findNet [lindex $args 0]]
      if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
        error "no driven net [lindex $args 0] in the base"
      }
    }
    default {
      error "unknown reference $kind"
    }
  }
  if {$net eq "NULL"} {
    error "reference $kind $args has no net"
  }
  return $net
}

# BOUNDARY TAPS
# A copied cone reads a base register, macro or port through a buffer of its
# own at the driver, so the base net keeps its load and its timing.
set tap_master BUFx2_ASAP7_75t_L
set taps [dict create]
set tap_cells {}

proc tapped_net {kind args} {
  set net [reference_net $kind {*}$args]
  if {$kind eq "new"} {
    return $net
  }
  set name [$net getName]
  if {[dict exists $::taps $name]} {
    return [dict get $::taps $name]
  }
  set index [dict size $::taps]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::tap_master] eco1_tap_$index]
  set output [odb::dbNet_create $::block eco1_tap_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  if {$kind eq "port"} {
    set box [[lindex [[$::block findBTerm [lindex $args 0]] getBPins] 0] getBBox]
  } elseif {$kind eq "net"} {
    set box [[[driver_of $net] getInst] getBBox]
  } else {
    set box [[$::block findInst [lindex $args 0]] getBBox]
  }
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::added_cells $buffer
  lappend ::tap_cells $buffer
  dict set ::taps $name $output
  touch $net
  touch $output
  return $output
}

proc eco_pin {name pin kind args} {
  set net [tapped_net $kind {*}$args]
  set iterm [[$::block findInst $name] findITerm $pin]
  $iterm connect $net
  touch $net
}

proc eco_data {name pin kind args} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the base"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [tapped_net $kind {*}$args]
  $iterm disconnect
  $iterm connect $net
  lappend ::old_data_nets $old
  touch $old
  touch $net
}

proc eco_clock {name pin kind args} {
  lappend ::clock_pins [list $name $pin [reference_net $kind {*}$args]]
}

source $::env(ECO_EDITS)
puts "eco_cells_added [llength $added_cells]"
puts "eco_boundary_taps [llength $tap_cells]"

# A new gate that clocks more than nine flops is sized up before placement,
# since its synthesized size does not allow for the placed wires.
set gate_master ICGx4_ASAP7_75t_L
foreach inst $added_gates {
  set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$fanout > 9} {
    $inst swapMaster [$db findMaster $gate_master]
  }
}

# DEAD GATES
# Gates of the old cones that drive nothing now are removed, back to registers
# and ports. Clock, macro and test cells are never removed.
set removed_cells {}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc removable {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|fakeram|TAP|FILL|TIE)} $master] || [$inst isFixed]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ([has_loads $net] || [$net getSigType] eq "CLOCK")} {
      return 0
    }
  }
  return 1
}

set work $old_data_nets
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[has_loads $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![removable $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    touch $other
    if {[$iterm isInputSignal]} {
      lappend work $other
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  } elseif {$net eq "NULL"} {
    dict unset touched_nets $name
  } else {
    dict set touched_nets $name $net
  }
}
puts "eco_cells_removed [llength $removed_cells]"

# FIRST PLACES
# Each new cell starts at the mean place of the cells that share its nets, and
# the detailed placer then moves it to free sites. Every base cell is locked.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    dict set placed [$inst getName] 1
  }
}
foreach inst $tap_cells {
  dict set placed [$inst getName] 1
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added_cells {
    if {[lsearch -exact $tap_cells $inst] >= 0} {
      continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
          lassign [inst_center $neighbour] x y
          incr xs $x
          incr ys $y
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
          incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] has no placed neighbour"
  }
}

proc lock_base {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

proc place_new_cells {} {
  lock_base LOCKED
  detailed_placement
  lock_base PLACED
}

place_new_cells

# CLOCK GATE
# The new gate takes its clock from the nearest leaf of its clock's tree that
# already feeds a clock gate, so the tree keeps its buffers and balance.
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    if {[$master findMTerm A] eq "NULL" || [llength [$inst getITerms]] > 4} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Leaves are the nets at the clock pins of existing gates whose clock comes
# from the same port or gate as the new gate's, with no gate between.
proc leaf_nets {source} {
  set leaves [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [dict exists $::added_gate_names [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [clock_source $net] ne $source} {
      continue
    }
    dict set leaves [$net getName] $driver
  }
  return $leaves
}

set added_gate_names [dict create]
foreach inst $added_gates {
  dict set added_gate_names [$inst getName] 1
}
set clock_leaves {}
foreach entry $clock_pins {
  lassign $entry name pin root_net
  set inst [$block findInst $name]
  set root [clock_source $root_net]
  if {$root eq ""} {
    error "no clock source found for $name"
  }
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  dict for {leaf driver} [leaf_nets $root] {
    lassign [inst_center [$driver getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root found for $name"
  }
  set net [$block findNet $best]
  [$inst findITerm $pin] connect $net
  touch $net
  lappend clock_leaves $best
  puts [format "eco_clock_leaf %s %s %.1f um" $name $best [expr {double($best_distance) / $dbu}]]
}

# SCAN
# The new flops join one chain of the clock leaf that feeds their gate, in
# front of its flop nearest to them. An even number of new flops keeps the
# chain's inversion count.
if {[llength $added_flops] % 2 != 0} {
  error "an odd number of new flops would turn a chain round"
}
set chain_rows {}
set chain_file [open $::env(ECO_CHAINS) r]
foreach line [split [read $chain_file] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "chain\t*" $line]} {
    continue
  }
  lappend chain_rows [split $line \t]
}
close $chain_file

set leaf [lindex $clock_leaves 0]
set xs 0
set ys 0
foreach inst $added_flops {
  lassign [inst_center $inst] x y
  incr xs $x
  incr ys $y
}
set center_x [expr {$xs / [llength $added_flops]}]
set center_y [expr {$ys / [llength $added_flops]}]
set target ""
set target_distance 0
foreach row $chain_rows {
  lassign $row chain clock position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "chain flop $name is not in the base"
  }
  set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
  if {$gate eq "" || [$block findInst $gate] eq "NULL"} {
    continue
  }
  if {[[[$block findInst $gate] findITerm CLK] getNet] ne [$block findNet $leaf]} {
    continue
  }
  lassign [inst_center $inst] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$target eq "" || $distance < $target_distance} {
    set target $row
    set target_distance $distance
  }
}
if {$target eq ""} {
  error "no chain flop hangs on leaf $leaf"
}
lassign $target target_chain target_clock target_position target_name
set target_inst [$block findInst $target_name]
puts "eco_scan_chain $target_chain before $target_name"

set order {}
set left $added_flops
lassign [inst_center $target_inst] x y
while {[llength $left] > 0} {
  set best 0
  set best_distance -1
  for {set i 0} {$i < [llength $left]} {incr i} {
    lassign [inst_center [lindex $left $i]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  set inst [lindex $left $best]
  set order [linsert $order 0 $inst]
  set left [lreplace $left $best $best]
  lassign [inst_center $inst] x y
}

set scan_in [$target_inst findITerm SI]
set scan_enable [[$target_inst findITerm SE] getNet]
set head [$scan_in getNet]
$scan_in disconnect
touch $head
set tail [connect_chain $head $order]
$scan_in connect $tail
foreach inst $order {
  [$inst findITerm SE] connect $scan_enable
}
touch $scan_enable
foreach inst $order {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
    }
  }
}

set chain_out [open $::env(BUILD_DIR)/route/scan_chains.tsv w]
puts $chain_out "# written by flow/eco.tcl"
puts $chain_out "chain\tclock\tposition\tflop"
set shift 0
foreach row $chain_rows {
  lassign $row chain clock position name
  if {$chain == $target_chain && $position == $target_position} {
    foreach inst $order {
      puts $chain_out "$chain\t$clock\t$position\t[$inst getName]"
      incr position
    }
    set shift [llength $order]
  } elseif {$chain == $target_chain} {
    incr position $shift
  }
  puts $chain_out "$chain\t$clock\t$position\t$name"
}
close $chain_out

global_connect
check_supply_pins

# REPAIR ON PLACEMENT
# Base cells keep their size. Repair may buffer a base net that the new cones
# load, and the buffers are new cells.
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set test_controls {scan_en scan_mode}

proc repair_design_with_test_nets {args} {
  unset_case_analysis [get_ports $::test_controls]
  repair_design {*}$args
  set_case_analysis 0 [get_ports $::test_controls]
}

estimate_parasitics -placement
repair_design_with_test_nets -slew_margin 10
repair_timing -setup -setup_margin 10.0
repair_timing -hold -hold_margin 5.0
place_new_cells
puts [format "placed_setup_wns_slow_ps %.1f" [worst_slack -max -scene slow]]
puts [format "placed_hold_wns_fast_ps %.1f" [worst_slack -min -scene fast]]

# ROUTING
# Wires of every net whose pins changed are removed, and incremental global
# routing and the detailed router route them again.
proc changed_nets {} {
  set nets $::touched_nets
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc clear_wires {nets} {
  set count 0
  dict for {name net} $nets {
    if {[$::block findNet $name] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

proc route_changes {} {
  set nets [changed_nets]
  set count [clear_wires $nets]
  global_route -end_incremental -congestion_report_file $::reports/congestion.rpt
  detailed_route -output_drc $::reports/drc.rpt -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer
  return $count
}

set rerouted [route_changes]
puts "eco_nets_rerouted $rerouted"

# REPAIR ON EXTRACTED WIRES
# The extraction takes the via resistances of sign-off's, so that hold at the
# SRAM pins reads as sign-off reads it.
proc extract_timing {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/route/$::top.spef
  read_spef $::env(BUILD_DIR)/route/$::top.spef
}

define_process_corner -ext_model_index 0 X
extract_timing
puts [format "extracted_setup_wns_slow_ps %.1f" [worst_slack -max -scene slow]]
puts [format "extracted_hold_wns_fast_ps %.1f" [worst_slack -min -scene fast]]
set routed_hold_target 10.0             ;# ps at FF, as the base
if {[worst_slack -min] < $routed_hold_target || [worst_slack -max] < 0} {
  global_route -start_incremental
  repair_design_with_test_nets -slew_margin 10
  repair_timing -setup -setup_margin 5.0
  repair_timing -hold -hold_margin $routed_hold_target
  place_new_cells
  set rerouted [expr {$rerouted + [route_changes]}]
  extract_timing
}

# FILL AND SAVE
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
save_stage route

# REPORT
source [file join [file dirname [info script]] corner_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set added {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $base_cells $name]} {
    lappend added [list $name $master]
    continue
  }
  lassign [dict get $base_cells $name] base_master base_location
  if {$base_master ne $master} {
    incr resized
  }
  if {$base_location ne [$inst getLocation]} {
    incr moved
  }
}
set removed_count 0
dict for {name cell} $base_cells {
  if {![string match FILLER* [lindex $cell 0]] && [$block findInst $name] eq "NULL"} {
    incr removed_count
  }
}
set listing [open $::env(BUILD_DIR)/route/added.txt w]
puts $listing "# written by flow/eco.tcl"
foreach cell $added {
  puts $listing [join $cell \t]
}
close $listing
set listing [open $::env(BUILD_DIR)/route/removed.txt w]
puts $listing "# written by flow/eco.tcl"
foreach name $removed_cells {
  puts $listing $name
}
close $listing

set overflow 0
set congestion [open $reports/congestion.rpt r]
foreach line [split [read $congestion] \n] {
  if {[string match "violation type*" $line]} {
    incr overflow
  }
}
close $congestion
set drc_count 0
if {[file exists $reports/drc.rpt]} {
  set drc [open $reports/drc.rpt r]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type*" $line]} {
      incr drc_count
    }
  }
  close $drc
}
set summary [open $reports/summary.txt a]
foreach line [list \
  "eco_cells_added [llength $added]" \
  "eco_flops_added [llength $added_flops]" \
  "eco_clock_gates_added [llength $added_gates]" \
  "eco_cells_removed $removed_count" \
  "eco_cells_resized $resized" \
  "eco_cells_moved $moved" \
  "eco_nets_rerouted $rerouted" \
  "global_route_overflow_gcells $overflow" \
  "router_drc_violations $drc_count"] {
  puts $line
  puts $summary $line
}
close $summary
