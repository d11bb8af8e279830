# SCAN FLOP SWAP
# Every plain flop becomes a mux-scan flop of the same name, with the same D,
# CLK and QN. SE goes to scan_en (buffered by repair later), and SI loops back
# from the flop's own QN until the chains are stitched after placement, so no
# input floats and no large tie net pulls the flops together in placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swaps [dict create {*}$flop_swaps]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[dict exists $swaps $master_name]} {
    set name [$inst getName]
    set d [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set q [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $swaps $master_name]] $name]
    foreach {pin net} [list D $d CLK $clock QN $q SE $scan_enable SI $q] {
      [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    lappend kept "[$inst getName] $master_name"
  }
}
puts "scan_swapped_flops $swapped"
set listing [open $::env(BUILD_DIR)/floorplan/kept_flops.txt w]
puts $listing "# written by flow/scan_swap.tcl"
foreach line $kept {
  puts "scan_kept_flop $line"
  puts $listing $line
}
close $listing
