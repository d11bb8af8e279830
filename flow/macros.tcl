# SRAM GROUPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tables {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {[string match $table_pattern $name]} {
    lappend tables $inst
  } elseif {[string match $bank_pattern $name]} {
    lappend banks $inst
  } else {
    error "SRAM $name belongs to neither the tables nor the banks"
  }
}
if {[llength $tables] != 4 || [llength $banks] != 4} {
  error "expected 4 tables and 4 banks, found [llength $tables] and [llength $banks]"
}
set tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables]
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

# PLACEMENT IN COLUMNS AT THE WEST AND EAST EDGES
# Each group stands as two columns of two SRAMs, the tables at the west edge and
# the banks at the east edge, with every pin edge facing the middle of the die.
# The fakeram pins lie on the west edge in R0, so the tables are mirrored (MY).
# The outer column's pins open into a channel, and only its nets cross the inner
# column on M6; a single row of four SRAMs made every net of the group cross the
# innermost SRAM, past the capacity of M6 over it.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set sram_master_object [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_object getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_object getHeight]) / $dbu}]
set channel [expr {ceil($channel_width / $site_width) * $site_width}]
set sram_step [expr {ceil($sram_width / $site_width) * $site_width}]
# The upper row keeps the SRAM pins on the M4 tracks and the macro on a row,
# so it steps from the lower row by a multiple of both pitches (2.16 um).
set m4_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set row_units [expr {round($row_height * $dbu)}]
set track_units [expr {round($m4_pitch * $dbu)}]
set common_units $row_units
while {$common_units % $track_units != 0} {
  incr common_units $row_units
}
set row_step [expr {double($common_units) / $dbu}]
set upper_row [expr {$core_bottom + floor(($core_top - $core_bottom - $sram_height) / $row_step) * $row_step}]
set group_width [expr {$sram_step + $channel + $sram_width}]
set east_start [expr {$core_left + floor(($core_right - $core_left - $group_width) / $site_width) * $site_width}]

set slots [list \
  [list 0.0 $core_bottom] \
  [list [expr {$sram_step + $channel}] $core_bottom] \
  [list 0.0 $upper_row] \
  [list [expr {$sram_step + $channel}] $upper_row]]
foreach group [list $tables $banks] start [list $core_left $east_start] orientation {MY R0} {
  foreach inst $group slot $slots {
    lassign $slot offset y
    place_macro -macro_name [$inst getName] -location [list [expr {$start + $offset}] $y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# MACRO LEGALITY
set placed {}
foreach inst [concat $tables $banks] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "SRAM [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "SRAM [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
  puts [format "sram %s %s %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
