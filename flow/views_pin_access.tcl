source [file join [file dirname [info script]] common.tcl]

set work $::env(PIN_ACCESS_DIR)
set abstract $::env(PIN_ACCESS_LEF)
set report_file $::env(PIN_ACCESS_REPORT)
file mkdir $work
file delete $report_file

# LIBRARIES
read_lef $::env(PIN_ACCESS_TECH_LEF)
read_lef $abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "$abstract holds no macro $top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [$master getWidth]
set block_height [$master getHeight]

# TEST TOP
# The top is written from the abstract on every run, one port for each signal
# pin of the block, joined to it by a net of the same name.
set buses [dict create]
set directions [dict create]
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  lappend pins $name
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    set base $name
    dict set buses $base {}
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}

set test_top ${top}_pin_access
set netlist [open $work/$test_top.v w]
puts $netlist "module $test_top ([join [dict keys $buses] {, }]);"
set connections {}
dict for {base indices} $buses {
  set direction [dict get $directions $base]
  if {[llength $indices] > 0} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  } else {
    set range ""
  }
  puts $netlist "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
puts $netlist "  $top u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

read_verilog $work/$test_top.v
link_design $test_top
set block [ord::get_db_block]

# FLOORPLAN
# The margin is three times 8.64 um, the least common multiple of the track
# pitches of M3 to M7 and of the 0.27 um period of the M2 tracks. The block's
# tracks then fall on the top's, and so do its pins.
set margin [expr {round(25.92 * $dbu)}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
$block setDieArea [odb::Rect die 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
place_inst -name u_block -location [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}]] \
  -status FIRM
set instance [$block findInst u_block]

# TOP PINS
# A pin that touches no edge of the outline is given to the nearest one, so
# that a pin buried in the block is still offered to the router.
set sides {north {} south {} west {} east {}}
foreach name $pins {
  set iterm [$instance findITerm $name]
  set geometry [lindex [$iterm getGeometries] 0]
  set layer [lindex $geometry 0]
  set box [lindex $geometry 1]
  set x_low [expr {[$box xMin] - $margin}]
  set y_low [expr {[$box yMin] - $margin}]
  set x_high [expr {[$box xMax] - $margin}]
  set y_high [expr {[$box yMax] - $margin}]
  set distances [dict create \
    north [expr {$block_height - $y_high}] south $y_low west $x_low east [expr {$block_width - $x_high}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$side in {north south}} {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict lappend sides $side [list $position $name $layer [$box dx] [$box dy]]
}

# The top pins of a side are spread evenly over the length of the block's
# edge, in the order of the block's pins. The dense groups (map_* at two
# tracks) then fan out in the margin, so every wire has to turn or change
# layer outside the block, as a chip's wires do.
set pin_counts {}
dict for {side entries} $sides {
  lappend pin_counts $side [llength $entries]
  if {[llength $entries] == 0} {
    continue
  }
  set entries [lsort -index 0 -integer $entries]
  if {$side in {north south}} {
    set edge_length $block_width
  } else {
    set edge_length $block_height
  }
  set step [expr {double($edge_length) / [llength $entries]}]
  set slot 0
  foreach entry $entries {
    lassign $entry position name layer width height
    set pitch [$layer getPitch]
    set offset [expr {$position % $pitch}]
    set wanted [expr {$margin + round(($slot + 0.5) * $step)}]
    set along [expr {$offset + round(double($wanted - $offset) / $pitch) * $pitch}]
    switch $side {
      north {set location [list $along [expr {$die_height - $height / 2}]]}
      south {set location [list $along [expr {$height / 2}]]}
      west {set location [list [expr {$width / 2}] $along]}
      east {set location [list [expr {$die_width - $width / 2}] $along]}
    }
    place_pin -pin_name $name -layer [$layer getName] \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    incr slot
  }
}

# ROUTING
# The platform's global routing settings take their layers from the
# environment, so the flow's layers are put there first.
lassign [split $signal_layers -] bottom_layer top_layer
set ::env(MIN_ROUTING_LAYER) $bottom_layer
set ::env(MAX_ROUTING_LAYER) $top_layer
set ::env(MIN_CLK_ROUTING_LAYER) [lindex [split $clock_layers -] 0]
source $platform/fastroute.tcl

proc report_entries {file} {
  set count 0
  set nets {}
  if {[file exists $file]} {
    set listing [open $file r]
    foreach line [split [read $listing] \n] {
      if {[string match "violation type*" $line]} {
        incr count
      }
      foreach {match net} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $net
      }
    }
    close $listing
  }
  return [list $count [lsort -unique $nets]]
}

# Congestion is let through, so that the detailed router tries every pin, and
# the reports name the nets that it could not finish.
set faults {}
file delete $work/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $work/congestion.rpt
lassign [report_entries $work/congestion.rpt] overflow congested_nets
if {$overflow > 0} {
  lappend faults "$overflow global routing overflows, listed in $work/congestion.rpt"
}

if {[catch {pin_access} message]} {
  lappend faults "pin access failed: $message"
}
file delete $work/drc.rpt
if {[catch {detailed_route -output_drc $work/drc.rpt -verbose 1} message]} {
  lappend faults "detailed routing failed: $message"
  set violations unknown
} else {
  set violations [detailed_route_num_drvs]
  if {$violations != 0} {
    lappend faults "$violations routing violations, listed in $work/drc.rpt"
  }
}
set violating_nets [lindex [report_entries $work/drc.rpt] 1]
write_def $work/$test_top.def

# CONNECTIONS
# A net joins its pins when its wire connects the top pin to the block pin,
# and it has no other pin. Shapes touch when they share a layer and overlap or
# abut, and the shapes of a via count as one.
proc touching {shapes_a shapes_b} {
  foreach {layer_a box_a} $shapes_a {
    foreach {layer_b box_b} $shapes_b {
      if {$layer_a ne $layer_b} {
        continue
      }
      lassign $box_a ax0 ay0 ax1 ay1
      lassign $box_b bx0 by0 bx1 by1
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

proc net_joins_pins {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set nodes {}
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend nodes $shapes
  }
  set terminals [llength $nodes]
  foreach iterm [$net getITerms] {
    set shapes {}
    foreach {layer box} [join [$iterm getGeometries]] {
      lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend nodes $shapes
  }
  set pin_nodes [llength $nodes]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set shapes {}
        foreach box [[$shape getTechVia] getBoxes] {
          lappend shapes [[$box getTechLayer] getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        set shapes [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach {layer box} $shapes {
        dict set ::wire_layers $layer 1
      }
      lappend nodes $shapes
    }
  }
  set reached [list 0]
  set queue [list 0]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    for {set other 0} {$other < [llength $nodes]} {incr other} {
      if {$other ni $reached && [touching [lindex $nodes $current] [lindex $nodes $other]]} {
        lappend reached $other
        lappend queue $other
      }
    }
  }
  for {set node 0} {$node < $pin_nodes} {incr node} {
    if {$node ni $reached} {
      return 0
    }
  }
  return [expr {$pin_nodes == 2 && $terminals == 1}]
}

# A pin is reached when its net joins both pins and neither router names the
# net in a violation.
set wire_layers [dict create]
set joined 0
set unreached {}
foreach name $pins {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_joins_pins $net]} {
    incr joined
    if {$name ni $congested_nets && $name ni $violating_nets} {
      continue
    }
  }
  lappend unreached $name
}
if {[llength $unreached] > 0} {
  lappend faults "[llength $unreached] block pins not reached: [lrange $unreached 0 9]"
}

set tech [ord::get_db_tech]
set lowest [[$tech findLayer $bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set metal_layers {}
foreach name [dict keys $wire_layers] {
  set layer [$tech findLayer $name]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend metal_layers $name
  if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
    lappend faults "wires on $name, outside $signal_layers"
  }
}

# REPORT
set lines [list \
  "abstract $abstract" \
  "die_um [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] margin_um [expr {double($margin) / $dbu}]" \
  "signal_pins [llength $pins] $pin_counts" \
  "routing_layers $signal_layers" \
  "wire_layers [lsort $metal_layers]" \
  "global_route_overflow $overflow" \
  "routing_violations $violations" \
  "nets_joining_both_pins $joined of [llength $pins]" \
  "pins_reached [expr {[llength $pins] - [llength $unreached]}] of [llength $pins]"]
foreach name $unreached {
  lappend lines "unreached $name"
}
foreach fault $faults {
  lappend lines "fault $fault"
}
lappend lines "result [expr {[llength $faults] == 0 ? {passed} : {FAILED}}]"
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $faults] > 0} {
  error "[llength $faults] faults, listed in $report_file"
}
