source [file join [file dirname [info script]] common.tcl]

read_db $::env(BUILD_DIR)/route/$top.odb

# BLOCK ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the chip
# reaches the block through its pins alone.
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/final/$top.lef
