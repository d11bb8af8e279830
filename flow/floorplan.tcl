source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells

# DIE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline was fixed at the RTL freeze of release 1.0, from that netlist's
# area at the starting utilization and the aspect ratio, and later netlists
# keep it.
set margin $core_margin
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "sram_area_um2 %.1f" $sram_area]
puts [format "die_width_um %.3f" $die_width]
puts [format "die_height_um %.3f" $die_height]
puts [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# MACROS AND PINS
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]
global_connect
check_supply_pins

save_stage floorplan
