source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners place
set_dont_use [concat $dont_use_cells $fast_vt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so the outside drive and
# load meet one known cell.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK GATES
# A root gate clocks other gates, and a leaf gate clocks registers alone.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

set root_gates {}
set leaf_gates {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set kind leaf
  foreach iterm [loads_of [[$inst findITerm GCLK] getNet]] {
    if {[is_gate [$iterm getInst]]} {
      set kind root
    }
  }
  lappend ${kind}_gates $inst
}
puts "clock_gates_root [llength $root_gates]"
puts "clock_gates_leaf [llength $leaf_gates]"

# LEAF GATE GROUPS
# A wide register is split over several leaf gates with one enable, bit by bit,
# so the flops of one gate can lie far apart. Gates that share their clock and
# enable are interchangeable: their flops are pooled and dealt out again by
# place, in compact groups of equal size.
proc split_by_place {insts parts} {
  if {$parts == 1} {
    return [list $insts]
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide ? 0 : 1}]
  set keyed [lmap inst $insts {list [lindex [$inst getLocation] $index] $inst}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat \
    [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_by_place [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]]
}

# The test enables of one group are buffered copies, so each is traced back
# through buffers and inverters to its source before the gates are grouped.
proc source_of {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL" || [llength [$driver getITerms]] > 4} {
      break
    }
    set inverted [expr {$inverted ^ [string match INV* [[$driver getMaster] getName]]}]
    set net [[$driver findITerm A] getNet]
  }
  return "[$net getName] $inverted"
}

set groups [dict create]
foreach gate $leaf_gates {
  set key [list [[[$gate findITerm CLK] getNet] getName] [[[$gate findITerm ENA] getNet] getName] \
    [source_of [[$gate findITerm SE] getNet]]]
  dict lappend groups $key $gate
}
set regrouped 0
dict for {key gates} $groups {
  if {[llength $gates] < 2} {
    continue
  }
  set flops {}
  foreach gate $gates {
    foreach iterm [loads_of [[$gate findITerm GCLK] getNet]] {
      lappend flops [$iterm getInst]
    }
  }
  set free $gates
  foreach part [split_by_place $flops [llength $gates]] {
    lassign [centre_of $part] x y
    set nearest ""
    foreach gate $free {
      lassign [$gate getLocation] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $gate
        set nearest_distance $distance
      }
    }
    set free [lsearch -all -inline -not -exact $free $nearest]
    set clock [[$nearest findITerm GCLK] getNet]
    foreach flop $part {
      set pin [$flop findITerm CLK]
      if {[$pin getNet] ne $clock} {
        $pin disconnect
        $pin connect $clock
        incr regrouped
      }
    }
  }
}
puts "clock_gate_groups [dict size $groups]"
puts "flops_regrouped $regrouped"

# GATE PLACEMENT
# Leaf gates go to the middle of their flops. Root gates go next to their clock
# port, so the whole tree below them stops with the gate, and are fixed there,
# since the tree builder would otherwise take them to the middle of their loads.
foreach gate $leaf_gates {
  set flops [lmap iterm [loads_of [[$gate findITerm GCLK] getNet]] {$iterm getInst}]
  $gate setLocation {*}[centre_of $flops]
  $gate setPlacementStatus PLACED
}

set core [$block getCoreArea]
set root_inset [expr {round(2.0 * $row_height * $dbu)}]
foreach gate $root_gates {
  set port [lindex [[[$gate findITerm CLK] getNet] getBTerms] 0]
  if {$port eq ""} {
    error "root gate [$gate getName] is not clocked from a port"
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $root_inset)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}

# CLOCK TREES
# Clock wires are estimated on M5, where the trunks run; the platform's
# default value is near that of M2. The SRAM clock pins stay connected: the
# tree builder gives each a leaf buffer of its own, balanced with the register
# leaves, and the clock report holds them to the register mean.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew 35.0                     ;# ps, leaves port registers within 30 ps of the mean
set clock_slew 60.0                     ;# ps at the slow corner, under the typical limit
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_skew -max_slew $clock_slew -no_gate_clones

# SCAN CHAINS BY CLOCK LEAF
source [file join [file dirname [info script]] scan_restitch.tcl]

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]

# TIMING REPAIR
# Hold is repaired with a small margin at both corners. Setup is repaired again
# after it, for the cells that the hold buffers pushed aside. Slew keeps a
# margin because extracted wires read the long scan enable nets slower.
set setup_margin 30.0                   ;# ps, for the routed wires to come
set hold_margin 5.0                     ;# ps
set slew_margin 10                      ;# percent of each limit
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {[worst_slack -max] < $setup_margin} {
  unset_dont_use $fast_vt_cells
  set_dont_use $dont_use_cells
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
  set_dont_use [concat $dont_use_cells $fast_vt_cells]
}
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

# REPORTS
source [file join [file dirname [info script]] corner_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
if {$fast_vt_share > $max_fast_vt_share} {
  error [format "SLVT cells are %.1f%% of the cells, over %.0f%%" \
    [expr {100.0 * $fast_vt_share}] [expr {100.0 * $max_fast_vt_share}]]
}

save_stage cts
