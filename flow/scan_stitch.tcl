source [file join [file dirname [info script]] scan_chains.tcl]

# CHAIN ORDER
# The walk goes clock gate by clock gate. The tree builder still moves flops
# between gates that share an enable, so the chains are dealt again by clock
# leaf once the tree is built.
set flops [scan_flops_by_root]
set ordered_chains [move_chain_ends [deal_chains $flops gate_walk]]

# STITCHING
set buffer_master [$db findMaster $scan_out_buffer]
set chain_index 0
foreach chain $ordered_chains {
  lassign $chain root members
  set head [[$block findBTerm "$scan_in_prefix\[$chain_index\]"] getNet]
  set previous [connect_chain $head $members]

  set output [[$block findBTerm "$scan_out_prefix\[$chain_index\]"] getNet]
  # The RTL ties each scan output low, through a port buffer or not; that
  # driver goes, and so does the tie cell once nothing else reads it.
  set driver [driver_of $output]
  if {$driver ne "NULL"} {
    set source $driver
    while {$source ne "NULL" && [[$source getInst] findITerm A] ne "NULL" &&
           [llength [[$source getInst] getITerms]] <= 4} {
      set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "NULL" || ![string match TIELO* [[[$source getInst] getMaster] getName]]} {
      error "$scan_out_prefix\[$chain_index\] is driven by [[$driver getInst] getName], not from a tie cell"
    }
    set tie [$source getInst]
    set port_driver [$driver getInst]
    odb::dbInst_destroy $port_driver
    if {$tie ne $port_driver && [llength [[[$tie findITerm L] getNet] getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  puts [format "scan_chain %d %s %d flops" $chain_index $root [llength $members]]
  incr chain_index
}
write_chain_file $::env(BUILD_DIR)/place/scan_chains.tsv flow/scan_stitch.tcl $ordered_chains
