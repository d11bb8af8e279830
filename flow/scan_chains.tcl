set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ROOTS
# A flop belongs to the clock port that its CLK pin reaches back through clock
# gates and buffers, so every chain shifts on one clock.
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

# Returns the scan flops by clock port, and keeps the port of each clock net
# in roots for first_stage.
proc scan_flops_by_root {} {
  global block flop_swaps roots
  set scan_masters [dict values [dict create {*}$flop_swaps]]
  set roots [dict create]
  set flops [dict create]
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
  return $flops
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

# CLOCK GROUPS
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

proc gate_key {inst} {
  return [clock_gate_of [[$inst findITerm CLK] getNet]]
}

# The clock tree leaf of a flop is the net at its CLK pin once the tree is built.
proc leaf_key {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# CHAIN ORDER
# Flops are walked in a serpentine over horizontal bands. The walk takes the
# flops of one clock group together, so that most neighbours in a chain sit on
# one branch of the clock tree. Across branches the skew at the fast corner
# exceeds the SI hold margin, and each such link needs hold buffers.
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

# Greedy nearest neighbour from the flop closest to the point (x, y).
proc nearest_path {insts x y} {
  set left {}
  foreach inst $insts {
    lappend left [list {*}[$inst getLocation] $inst]
  }
  set path {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $left {
      lassign $item item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend path $inst
    set left [lreplace $left $best $best]
  }
  return $path
}

# Groups are taken in a serpentine of their centres. Inside a group the flops
# follow a serpentine, or a nearest neighbour path (within set to nearest) that
# starts next to the last flop of the group before.
proc group_walk {insts key within} {
  global dbu scan_band_height
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [$key $inst] $inst
  }
  set keyed {}
  dict for {group members} $groups {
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
    set members [lindex $item 2]
    if {$within eq "nearest" && [llength $walk] > 0} {
      set walk [concat $walk [nearest_path $members {*}[[lindex $walk end] getLocation]]]
    } else {
      set walk [concat $walk [serpentine $members]]
    }
  }
  puts [format "scan_clock_groups %d" [dict size $groups]]
  return $walk
}

proc gate_walk {insts} {
  return [group_walk $insts gate_key serpentine]
}

proc leaf_walk {insts} {
  return [group_walk $insts leaf_key nearest]
}

# CHAINS
# The main clock's flops are dealt in equal runs of one walk over the chains
# that the other clocks leave, and each other clock has a chain of its own.
proc deal_chains {flops walker} {
  global main_clock scan_in_prefix scan_out_prefix
  set chain_count [llength [get_ports $scan_in_prefix*]]
  if {$chain_count != [llength [get_ports $scan_out_prefix*]]} {
    error "scan_in and scan_out differ in width"
  }
  set other_roots [lsort [lsearch -all -inline -not -exact [dict keys $flops] $main_clock]]
  set main_chains [expr {$chain_count - [llength $other_roots]}]
  set chains {}
  set walk [$walker [dict get $flops $main_clock]]
  set total [llength $walk]
  for {set i 0} {$i < $main_chains} {incr i} {
    set first [expr {$i * $total / $main_chains}]
    set last [expr {($i + 1) * $total / $main_chains - 1}]
    lappend chains [list $main_clock [lrange $walk $first $last]]
  }
  foreach root $other_roots {
    lappend chains [list $root [$walker [dict get $flops $root]]]
  }
  return $chains
}

# CHAIN ENDS
proc move_chain_ends {chains} {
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
  return $ordered_chains
}

# LINKS
# SDFH has only QN, so each flop shifts the complement of the one before it and
# a chain inverts at every stage. Returns the net of the last QN.
proc connect_chain {head members} {
  set previous $head
  foreach inst $members {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $previous} {
      $pin connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

proc write_chain_file {path writer chains} {
  set report [open $path w]
  puts $report "# written by $writer"
  puts $report "chain\tclock\tposition\tflop"
  set chain_index 0
  foreach chain $chains {
    lassign $chain root members
    set position 0
    foreach inst $members {
      puts $report "$chain_index\t$root\t$position\t[$inst getName]"
      incr position
    }
    incr chain_index
  }
  close $report
}
