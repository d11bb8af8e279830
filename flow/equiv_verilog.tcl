source [file join [file dirname [info script]] common.tcl]

# The netlists of an ECO are read as written.
read_libraries
read_verilog $::env(EQUIV_SOURCE)
link_design $top

# SCAN OUTPUTS
# The reference has no scan outputs, so the netlist for the proof loses them too.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$scan_out_prefix\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
