# PIN REGIONS
# The SRAM columns take the west and east edges, so every port lies on the
# north or south edge between the two groups, where no port opens onto a macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tables_right 0.0
set banks_left [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {[string match $table_pattern [$inst getName]]} {
    set tables_right [expr {max($tables_right, double([$box xMax]) / $dbu)}]
  } else {
    set banks_left [expr {min($banks_left, double([$box xMin]) / $dbu)}]
  }
}
set die_middle [expr {double([$die xMax]) / $dbu / 2.0}]
set clearance [expr {2.0 * $macro_halo}]
set middle_span [format "%.2f-%.2f" [expr {$tables_right + $clearance}] [expr {$banks_left - $clearance}]]
set regions [dict create top "top:$middle_span" bottom "bottom:$middle_span"]

# The clock ports sit in the middle of the north edge, so the trees start
# equally far from the table group and the bank group.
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
