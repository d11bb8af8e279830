source [file join [file dirname [info script]] common.tcl]

# One corner a session. With several corners loaded, a fast model takes the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
read_db $::env(BUILD_DIR)/route/$top.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# The constraints come without set_driving_cell, whose delay would otherwise
# be counted into every arc from a clock port.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEW_LIBERTY)
