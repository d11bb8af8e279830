# FIXED PINS
# A speed grade takes every pin of the 1.0 GHz grade's abstract as it stands,
# so that either grade fits the same place on the chip.
if {[info exists pin_file]} {
  source $pin_file
  return
}

# PIN REGIONS
# The interfaces keep the edges that the chip's floorplan expects: AHB-Lite,
# clocks and resets north, the ego-motion stream and strobe west towards the
# sequencer, the map stream east towards the synthesizer. The side pins stand
# above the SRAM row, and the scan ports use the south edge between the SRAM
# groups, so no port opens onto a macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set clearance [expr {2.0 * $macro_halo}]
set sram_top 0.0
set tables_right 0.0
set banks_left $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set sram_top [expr {max($sram_top, double([$box yMax]) / $dbu)}]
  if {[string match $table_pattern [$inst getName]]} {
    set tables_right [expr {max($tables_right, double([$box xMax]) / $dbu)}]
  } else {
    set banks_left [expr {min($banks_left, double([$box xMin]) / $dbu)}]
  }
}
set corner_room 10.0
set side_span [format "%.2f-%.2f" [expr {$sram_top + $clearance}] [expr {$die_height - $corner_room}]]
set regions [dict create \
  top [format "top:%.2f-%.2f" $corner_room [expr {$die_width - $corner_room}]] \
  left "left:$side_span" \
  right "right:$side_span" \
  bottom [format "bottom:%.2f-%.2f" [expr {$tables_right + $clearance}] [expr {$banks_left - $clearance}]]]

# The clock ports sit in the middle of the north edge, so the trees start
# equally far from the two SRAM groups.
set die_middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $clock_ports -region [format "top:%.2f-%.2f" \
  [expr {$die_middle - $clock_span / 2.0}] [expr {$die_middle + $clock_span / 2.0}]]
set placed_ports $clock_ports
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_name $port] ni $clock_ports} {
        lappend names [get_name $port]
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
  set placed_ports [concat $placed_ports $names]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
