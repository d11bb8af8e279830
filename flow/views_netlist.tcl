source [file join [file dirname [info script]] common.tcl]

read_db $::env(BUILD_DIR)/route/$top.odb

# Fillers and taps have no signal pin, and the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist_left_out [lsort $physical]"
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
