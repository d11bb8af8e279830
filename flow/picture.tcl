foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The floorplan shows the grid straps, the placement shows the cells alone.
if {$::env(PICTURE_STAGE) eq "floorplan"} {
  set layers {M5 M6 M7}
} else {
  set layers {}
}
set options [list -display_option {Layers/* false}]
foreach layer $layers {
  lappend options -display_option [list Layers/$layer true]
}
save_image -width 1600 {*}$options $::env(PICTURE_FILE)
