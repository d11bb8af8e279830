source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
set top $::env(DESIGN_TOP)
set build $::env(BUILD_DIR)
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/place/$top.def"}]

foreach lef $lefs {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# The DEF gives the core only as the bounding box of its rows, which the SRAM
# columns cut back, so the core is taken as the die less its margin.
set margin [expr {round($core_margin * $dbu)}]
set core [odb::new_Rect [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {check problems detail} {
  if {[llength $problems] == 0} {
    puts "check $check pass $detail"
  } else {
    incr ::failures
    puts "check $check FAIL $detail"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  and [expr {[llength $problems] - 20}] more"
    }
  }
}

set srams {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE AND UTILIZATION
# The die is the outline fixed at the RTL freeze. The synthesized area may not
# fill more of its core than that of release 1.4 does, whose deeper merge
# buffers raised it from the freeze's 54%, and the placed cells must still leave
# room for the clock tree and timing repair.
set problems {}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio [expr {$die_width / $die_height}]
if {[$core dx] != $core_sites * round($site_width * $dbu) || [$core dy] != $core_rows * round($row_height * $dbu)} {
  lappend problems [format "core is %.3f by %.3f um, not the outline fixed at the freeze" \
    [um [$core dx]] [um [$core dy]]]
}
if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
  lappend problems [format "die is %.3f by %.3f um, ratio %.3f" $die_width $die_height $ratio]
}
set synth_area 0.0
set netlist [open $build/synth/$top.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z_]\w*)\s+\S+\s*\($} $line -> cell_name]} {
    set master [[ord::get_db] findMaster $cell_name]
    if {$master ne "NULL"} {
      set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
set start_utilization [expr {$synth_area / $core_area}]
set max_start_utilization 0.57          ;# release 1.4: 56.0%, and 56.5% at 1.2 GHz
if {$start_utilization > $max_start_utilization} {
  lappend problems [format "synthesized area fills %.1f%% of the core" [expr {100.0 * $start_utilization}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {$placed_area / $core_area}]
if {$placed_utilization > $max_placed_utilization} {
  lappend problems [format "placed cells fill %.1f%% of the core" [expr {100.0 * $placed_utilization}]]
}
verdict utilization $problems [format "die %.2f x %.2f um, start %.1f%%, placed %.1f%%" \
  $die_width $die_height [expr {100.0 * $start_utilization}] [expr {100.0 * $placed_utilization}]]

# SRAM KEEP-OUTS
set problems {}
set halo [expr {round($macro_halo * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set upper [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left &&
        [$cell_box yMin] < $upper && [$cell_box yMax] > $bottom} {
      lappend problems "[$inst getName] lies within the keep-out of [$sram getName]"
    }
  }
}
verdict keepout $problems "[llength $cells] cells against [llength $srams] SRAM keep-outs of $macro_halo um"

# MACROS
# The SRAMs stand upright in one row on the south edge of the core, tables
# west of banks. Each group is two facing pairs, MY then R0, whose pin edges
# face each other across a channel, and the two pairs stand back to back with
# no room for rows between them.
set problems {}
if {[llength $srams] != 8} {
  lappend problems "[llength $srams] SRAMs, not 8"
}
set channel [expr {round($channel_width * $dbu)}]
set back_room [expr {round(2 * $site_width * $dbu)}]
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set spans {}
set index 0
foreach sram $row {
  set name [$sram getName]
  set box [$sram getBBox]
  lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  set group [expr {$index < 4 ? $table_pattern : $bank_pattern}]
  set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {![string match $group $name]} {
    lappend problems "$name stands in place [expr {$index + 1}] from the west, which belongs to $group"
  }
  if {[$sram getOrient] ne $wanted} {
    lappend problems "$name is [$sram getOrient], not $wanted"
  }
  if {[$box yMin] != [$core yMin]} {
    lappend problems "$name does not stand on the south edge of the core"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {$index > 0} {
    set gap [expr {[$box xMin] - [lindex $spans end-1 1]}]
    if {$index % 2 == 1 && $gap < $channel} {
      lappend problems [format "%s faces its pair across %.2f um, less than %.1f" $name [um $gap] $channel_width]
    }
    if {$index % 4 == 2 && ($gap <= 0 || $gap > $back_room)} {
      lappend problems [format "%s stands %.3f um from the back of its neighbour" $name [um $gap]]
    }
  }
  incr index
}
verdict macros $problems "[llength $srams] SRAMs"

# PIN SIDES
# Every port keeps its interface's edge, and no pin may open onto an SRAM
# that stands at that edge: its position must miss the SRAM's span.
set problems {}
set edge_room [expr {round(($core_margin + 2.0 * $macro_halo) * $dbu)}]
set sides [dict create]
foreach {side patterns} $pin_sides {
  foreach pattern $patterns {
    dict set sides $pattern $side
  }
}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
    }
  }
  set pin_boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_boxes $box
    }
  }
  if {$wanted eq "" || [llength $pin_boxes] == 0} {
    lappend problems "$name has no side or no pin shape"
    continue
  }
  incr pins
  set box [lindex $pin_boxes 0]
  set at [dict create \
    top [expr {[$box yMax] == [$die yMax]}] \
    bottom [expr {[$box yMin] == [$die yMin]}] \
    left [expr {[$box xMin] == [$die xMin]}] \
    right [expr {[$box xMax] == [$die xMax]}]]
  if {![dict get $at $wanted]} {
    lappend problems "$name is not on the $wanted edge"
    continue
  }
  foreach span $spans {
    lassign $span left right lower upper
    set near [dict create \
      top [expr {[$die yMax] - $upper < $edge_room}] \
      bottom [expr {$lower - [$die yMin] < $edge_room}] \
      left [expr {$left - [$die xMin] < $edge_room}] \
      right [expr {[$die xMax] - $right < $edge_room}]]
    if {![dict get $near $wanted]} {
      continue
    }
    if {$wanted in {top bottom}} {
      set facing [expr {[$box xMax] > $left && [$box xMin] < $right}]
    } else {
      set facing [expr {[$box yMax] > $lower && [$box yMin] < $upper}]
    }
    if {$facing} {
      lappend problems "$name opens onto an SRAM"
      break
    }
  }
}
verdict pins $problems "$pins signal pins"

# SCAN CHAINS
# Each chain is walked from its scan input along the SI pins to its scan
# output; all its flops must reach the same clock port, and it must not end on
# the first stage of a synchronizer.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm B] eq "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {![dict exists $::clock_of_net $name]} {
    dict set ::clock_of_net $name [clock_port $net]
  }
  return [dict get $::clock_of_net $name]
}

proc crosses_clocks {inst clock} {
  set pending [list [[$inst findITerm D] getNet] 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net level]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL" && [$source findITerm GCLK] eq "NULL"} {
      if {[flop_clock $source] ne $clock} {
        return 1
      }
      continue
    }
    if {$level < 3} {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pending [$iterm getNet] [expr {$level + 1}]
        }
      }
    }
  }
  return 0
}

# Timing repair may size a scan flop or change its threshold voltage, so scan
# flops are told by their scan pins rather than by the swapped masters.
set clock_of_net [dict create]
set scan_flops [dict create]
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

# Repair puts buffers into the shift paths, so the walk goes through them.
proc buffer_output {inst} {
  set master [$inst getMaster]
  if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL" || [llength [$master getMTerms]] > 4} {
    return NULL
  }
  return [[$inst findITerm Y] getNet]
}

proc downstream {net} {
  set scan_inputs {}
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        lappend scan_inputs $inst
      } elseif {$pin eq "A"} {
        set output [buffer_output $inst]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return [list $scan_inputs $nets]
}

set problems {}
set lengths [dict create]
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp "^$scan_in_prefix\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set chain_clock ""
  set length 0
  set last ""
  while {1} {
    lassign [downstream $net] scan_inputs reached
    if {[llength $scan_inputs] == 0} {
      break
    }
    if {[llength $scan_inputs] > 1} {
      lappend problems "chain $index forks after [$net getName]"
    }
    set next [lindex $scan_inputs 0]
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend problems "chain $index reaches $name twice or through a cell that is no scan flop"
      break
    }
    dict set scan_flops $name 1
    set clock [flop_clock $next]
    if {$chain_clock eq ""} {
      set chain_clock $clock
    } elseif {$clock ne $chain_clock} {
      lappend problems "chain $index mixes $chain_clock and $clock at $name"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set output [[$block findBTerm "$scan_out_prefix\[$index\]"] getNet]
  if {$length == 0 || $output ni $reached} {
    lappend problems "chain $index does not end at $scan_out_prefix\[$index\]"
  } elseif {[crosses_clocks $last $chain_clock]} {
    lappend problems "chain $index ends on [$last getName], the first stage of a synchronizer"
  }
  dict lappend lengths $chain_clock $length
}
dict for {name visited} $scan_flops {
  if {!$visited} {
    lappend problems "$name is on no chain"
  }
}
set summary {}
dict for {clock chain_lengths} $lengths {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  if {$longest - $shortest > 1} {
    lappend problems "$clock chains run from $shortest to $longest flops"
  }
  lappend summary "$clock [llength $chain_lengths] x $shortest..$longest"
}
verdict chains $problems "[dict size $scan_flops] scan flops in $chain_count chains ([join $summary {, }])"

# ROUTING LAYERS
# Signals and the grid stay on M1 to M7; M8 and M9 belong to the chip grid.
set problems {}
set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach range [list $signal_layers $clock_layers] {
  foreach layer [split $range -] {
    if {$layer ni $allowed} {
      lappend problems "the flow routes on $layer"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $allowed} {
        lappend problems "[$net getName] has a wire on $layer"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers $problems "signal $signal_layers, clock $clock_layers"

if {$failures > 0} {
  puts "check_floorplan: $failures of 6 checks failed on $layout"
  exit 1
}
puts "check_floorplan: 6 checks passed on $layout"
