# Loads a saved stage with the slow corner for setup and the fast corner for
# hold. Each corner reads the layout copies of the sequential Liberty files.
proc load_corners {stage} {
  read_db $::env(BUILD_DIR)/$stage/$::top.odb
  define_corners slow fast
  foreach lib $::env(SLOW_LAYOUT_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LAYOUT_LIBS) {
    read_liberty -corner fast $lib
  }
  read_constraints $::env(SDC_FILE)
  source $::platform/setRC.tcl
}
