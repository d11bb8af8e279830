# CLOCK ROOTS
# A flop belongs to the clock port that its CLK pin reaches back through clock
# gates and buffers, so every chain shifts on one clock.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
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
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$master findMTerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_masters [dict values [dict create {*}$flop_swaps]]
set roots [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $roots $name]} {
    dict set roots $name [clock_root $net]
  }
  set root [dict get $roots $name]
  if {$root eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  dict lappend flops $root $inst
}

# SYNCHRONIZER FIRST STAGES
# The first stage of a synchronizer may feed only its second stage, so no chain
# ends on a flop whose D comes from another clock: the scan output buffer would
# be a second reader of a possibly metastable value.
proc first_stage {inst root depth} {
  global roots
  set net [[$inst findITerm D] getNet]
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net level]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set clock_net [$clock_pin getNet]
      if {$clock_net ne "NULL" && [dict exists $roots [$clock_net getName]] &&
          [dict get $roots [$clock_net getName]] ne $root} {
        return 1
      }
      continue
    }
    if {$level >= $depth} {
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet] [expr {$level + 1}]
      }
    }
  }
  return 0
}

# CLOCK GATES
# The gate whose GCLK clocks a flop, or the clock port for a flop without one.
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# CHAIN ORDER
# Flops are walked in a serpentine over horizontal bands. The walk takes the
# flops of one clock gate together, so that most neighbours in a chain sit on
# one branch of the clock tree. Across branches the skew at the fast corner
# exceeds the SI hold margin, and each such link needs hold buffers. The tree
# builder still moves flops between gates that share an enable.
proc serpentine_keys {insts} {
  global dbu scan_band_height
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return $keyed
}

proc serpentine {insts} {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [serpentine_keys $insts]]]
  return [lmap item $ordered {lindex $item 2}]
}

proc gate_walk {insts} {
  global dbu scan_band_height
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [clock_gate_of [[$inst findITerm CLK] getNet]] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set x [expr {$x_sum / [llength $members]}]
    set y [expr {$y_sum / [llength $members]}]
    set band [expr {int($y / ($scan_band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $members]
  }
  set walk {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set walk [concat $walk [serpentine [lindex $item 2]]]
  }
  puts [format "scan_clock_groups %d" [dict size $groups]]
  return $walk
}

set chain_count [llength [get_ports $scan_in_prefix*]]
if {$chain_count != [llength [get_ports $scan_out_prefix*]]} {
  error "scan_in and scan_out differ in width"
}
set other_roots [lsort [lsearch -all -inline -not -exact [dict keys $flops] $main_clock]]
set main_chains [expr {$chain_count - [llength $other_roots]}]
set chains {}
set walk [gate_walk [dict get $flops $main_clock]]
set total [llength $walk]
for {set i 0} {$i < $main_chains} {incr i} {
  set first [expr {$i * $total / $main_chains}]
  set last [expr {($i + 1) * $total / $main_chains - 1}]
  lappend chains [list $main_clock [lrange $walk $first $last]]
}
foreach root $other_roots {
  lappend chains [list $root [gate_walk [dict get $flops $root]]]
}

# CHAIN ENDS
set chain_index 0
set ordered_chains {}
foreach chain $chains {
  lassign $chain root members
  set end [expr {[llength $members] - 1}]
  for {set j $end} {$j >= 0} {incr j -1} {
    if {![first_stage [lindex $members $j] $root 3]} {
      break
    }
  }
  if {$j < 0} {
    error "chain $chain_index holds only synchronizer first stages"
  }
  if {$j != $end} {
    set tail [lindex $members $j]
    set members [linsert [lreplace $members $j $j] end $tail]
  }
  lappend ordered_chains [list $root $members]
  incr chain_index
}

# STITCHING
# SDFH has only QN, so each flop shifts the complement of the one before it and
# a chain inverts at every stage.
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $::env(BUILD_DIR)/place/scan_chains.tsv w]
puts $report "# written by flow/scan_stitch.tcl"
puts $report "chain\tclock\tposition\tflop"
set chain_index 0
foreach chain $ordered_chains {
  lassign $chain root members
  set previous [[$block findBTerm "$scan_in_prefix\[$chain_index\]"] getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$chain_index\t$root\t$position\t[$inst getName]"
    incr position
  }

  set output [[$block findBTerm "$scan_out_prefix\[$chain_index\]"] getNet]
  # The RTL ties each scan output low, through a port buffer or not; that
  # driver goes, and so does the tie cell once nothing else reads it.
  set driver [driver_of $output]
  if {$driver ne "NULL"} {
    set source $driver
    while {$source ne "NULL" && [[$source getInst] findITerm A] ne "NULL" &&
           [llength [[$source getInst] getITerms]] <= 4} {
      set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "NULL" || ![string match TIELO* [[[$source getInst] getMaster] getName]]} {
      error "$scan_out_prefix\[$chain_index\] is driven by [[$driver getInst] getName], not from a tie cell"
    }
    set tie [$source getInst]
    set port_driver [$driver getInst]
    odb::dbInst_destroy $port_driver
    if {$tie ne $port_driver && [llength [[[$tie findITerm L] getNet] getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  puts [format "scan_chain %d %s %d flops" $chain_index $root [llength $members]]
  incr chain_index
}
close $report
