# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps carry the block supply pins, where the chip grid on M8 and M9 lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
# The M5 straps keep the phase of the SRAM lattice (flow/macros.tcl), so that a
# strap stands 2.44 um beyond each SRAM edge that faces rows.
set sram_width [expr {double([[[ord::get_db] findMaster $sram_master] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set sram_span [expr {ceil(($sram_width + 2.0 * $macro_halo) / $m5_pitch) * $m5_pitch}]
set m5_offset [expr {$m5_pitch - ($sram_span - $sram_width) / 2.0}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.16 -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $via67_cut_pitch $via67_cut_pitch]

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro; M5 straps over each SRAM
# cross every bar and join the core grid on M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# GRID CHECK
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
