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

# FACING PAIRS ALONG THE SOUTH EDGE
# Each pair stands upright with its pin edges facing across a channel that
# opens north to the logic, so no net has to cross an SRAM, and the west, north
# and east edges stay free for the ports. The tables take the west end and the
# banks the east end, and the two pairs of a group stand back to back. The
# fakeram pins lie on the west edge in R0, so the west SRAM of a pair is
# mirrored (MY).
# The rails are thin, so the rows beside an SRAM must end close to an M5
# strap. Every SRAM that faces rows stands on the 5.4 um lattice of the
# straps, and flow/pdn.tcl sets the strap offset to match.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set sram_master_object [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_object getWidth]) / $dbu}]
# Two SRAMs back to back stand one site further apart than their width rounds
# to, since their M4 blockages closer than that break the spacing rule.
set back_gap [expr {(ceil($sram_width / $site_width) + 1) * $site_width}]
set lattice $m5_pitch
proc lattice_below {x} {
  return [expr {$::core_left + floor(($x - $::core_left) / $::lattice + 1e-9) * $::lattice}]
}
proc lattice_above {x} {
  return [expr {$::core_left + ceil(($x - $::core_left) / $::lattice - 1e-9) * $::lattice}]
}

set table_x [list $core_left [lattice_above [expr {$core_left + $sram_width + $channel_width}]]]
lappend table_x [expr {[lindex $table_x 1] + $back_gap}]
lappend table_x [lattice_above [expr {[lindex $table_x 2] + $sram_width + $channel_width}]]
set bank_x [list [lattice_below [expr {$core_right - $sram_width}]]]
set bank_x [linsert $bank_x 0 [lattice_below [expr {[lindex $bank_x 0] - $channel_width - $sram_width}]]]
set bank_x [linsert $bank_x 0 [expr {[lindex $bank_x 0] - $back_gap}]]
set bank_x [linsert $bank_x 0 [lattice_below [expr {[lindex $bank_x 0] - $channel_width - $sram_width}]]]

foreach inst [concat $tables $banks] x [concat $table_x $bank_x] orientation {MY R0 MY R0 MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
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
