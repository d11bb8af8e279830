source [file join [file dirname [info script]] common.tcl]

# This step reads the routed DEF, because the database that the layout stages
# write does not open here.
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/route/$top.def
foreach lib $slow_libs {
  read_liberty $lib
}

# VIA RESISTANCE
# The kit's LEF gives the cuts no resistance. setRC.tcl does, in the units of
# the Liberty files read above, and a cut left without one drops out of every
# path resistance without a warning.
source $platform/setRC.tcl
set top_routing_layer [lindex [split $signal_layers -] end]
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set upper [$layer getUpperLayer]
  if {$upper eq "NULL" || [$upper getRoutingLevel] < 2 || [$upper getRoutingLevel] > $top_level} {
    continue
  }
  if {[$layer getResistance] <= 0.0} {
    error "cut layer [$layer getName] has no resistance"
  }
}

# EXTRACTION CORNERS
# The kit's rules file holds one model, so every corner takes model 0 and the
# corners' files are the same. Each model is extracted once.
set model_of_corner {SS 0 TT 0 FF 0}
set rules $platform/rcx_patterns.rules
set extracted ""
foreach corner $::env(VIEW_CORNERS) {
  if {![dict exists $model_of_corner $corner]} {
    error "no extraction model is known for corner $corner"
  }
  set model [dict get $model_of_corner $corner]
  if {$model ne $extracted} {
    define_process_corner -ext_model_index $model X
    extract_parasitics -ext_model_file $rules
    set extracted $model
  }
  write_spef [string map [list CORNER $corner] $::env(VIEW_SPEF)]
  puts "spef_written $corner model $model"
}
