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

# PLACEMENT ALONG THE SOUTH EDGE
# Each group is two facing pairs. The fakeram pins lie on the west edge in R0,
# so the west SRAM of a pair is mirrored (MY) and both pin edges face the
# channel between them. The two pairs of a group stand back to back.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set sram_master_object [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_object getWidth]) / $dbu}]
set channel [expr {ceil($channel_width / $site_width) * $site_width}]
set sram_step [expr {ceil($sram_width / $site_width) * $site_width}]
# Pairs that stand back to back keep one site apart, because the SRAM's M4 pin and
# obstruction shapes reach its edge and would break spacing across a 0.02 um gap.
set back_gap $site_width
set offsets [list 0.0 [expr {$sram_step + $channel}] [expr {2.0 * $sram_step + $channel + $back_gap}] \
  [expr {3.0 * $sram_step + 2.0 * $channel + $back_gap}]]
set group_width [expr {[lindex $offsets end] + $sram_width}]
set orientations {MY R0 MY R0}

set east_start [expr {$core_left + floor(($core_right - $core_left - $group_width) / $site_width) * $site_width}]
foreach group [list $tables $banks] start [list $core_left $east_start] {
  foreach inst $group offset $offsets orientation $orientations {
    set x [expr {$start + $offset}]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation -exact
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
