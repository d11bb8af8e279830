foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The floorplan shows the grid straps, the placement the cells alone, and the
# routed layout its signal layers.
if {$::env(PICTURE_STAGE) eq "floorplan"} {
  set layers {M5 M6 M7}
} elseif {$::env(PICTURE_STAGE) eq "route"} {
  set layers {M2 M3 M4 M5 M6 M7}
} else {
  set layers {}
}
set options [list -display_option {Layers/* false}]
foreach layer $layers {
  lappend options -display_option [list Layers/$layer true]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_FILE)
