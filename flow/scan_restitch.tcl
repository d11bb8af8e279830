source [file join [file dirname [info script]] scan_chains.tcl]

# CHAIN ORDER
# The leaf gate regrouping and the tree builder leave many chain neighbours on
# different clock leaves, and each such link takes hold buffers at the fast
# corner. The chains are dealt again leaf by leaf before any hold repair, on
# the same ports and clocks.
set chains [move_chain_ends [deal_chains [scan_flops_by_root] leaf_walk]]

# SCAN PORTS
# Port buffers lie between each scan port and its chain. Both ends are found
# before any link moves, since a chain may take another chain's first flop.
proc is_buffer {inst} {
  return [expr {[[$inst getMaster] findMTerm A] ne "NULL" && [[$inst getMaster] findMTerm Y] ne "NULL" &&
    [llength [$inst getITerms]] <= 4}]
}

proc chain_head {port} {
  set net [[$::block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no SI pin is reached from $port"
}

# The tail is the input of a buffer that serves the scan output alone. Repair
# may have put a buffer on the last flop's output that also drives functional
# loads, and moving that one would cut them off. Repair also splits nets with
# pairs of inverters, so the tail is taken where an even number of inverters
# lies between it and the port, as between a flop and its port at stitching.
# Inverters left behind drive nothing and are removed.
proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc chain_tail {port} {
  set net [[$::block findBTerm $port] getNet]
  set path {}
  while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    lappend path $inst
    set pin [$inst findITerm A]
    set input [$pin getNet]
    set source [driver_of $input]
    if {$source eq "NULL"} {
      break
    }
    if {[[$source getMTerm] getName] eq "QN" || [llength [$input getITerms]] > 2 ||
        [llength [$input getBTerms]] > 0} {
      set inverters 0
      foreach cell $path {
        incr inverters [is_inverter $cell]
      }
      while {$inverters % 2 != 0} {
        set dropped [lindex $path end]
        set path [lrange $path 0 end-1]
        if {[llength $path] == 0} {
          error "the scan output path of $port holds only inverters"
        }
        incr inverters [expr {-[is_inverter $dropped]}]
        lappend ::dropped_tail_cells $dropped
      }
      return [[lindex $path end] findITerm A]
    }
    set net $input
  }
  error "no scan flop is reached from $port"
}

set dropped_tail_cells {}
set heads {}
set tails {}
for {set i 0} {$i < [llength $chains]} {incr i} {
  lappend heads [chain_head "$scan_in_prefix\[$i\]"]
  lappend tails [chain_tail "$scan_out_prefix\[$i\]"]
}

# STITCHING
set old_links {}
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    lappend old_links [[[$inst findITerm SI] getNet] getName]
  }
}
set chain_index 0
foreach chain $chains head $heads tail $tails {
  lassign $chain root members
  $tail connect [connect_chain $head $members]
  puts [format "scan_chain %d %s %d flops" $chain_index $root [llength $members]]
  incr chain_index
}

# Buffers that repair put on the old links now drive nothing and are removed.
set dropped 0
foreach name [lsort -unique $old_links] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
}
foreach inst [lreverse $dropped_tail_cells] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] != 1 || [llength [$output getBTerms]] != 0} {
    error "[$inst getName] left the scan output path but still drives a load"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr dropped
}
puts "scan_link_buffers_removed $dropped"
write_chain_file $::env(BUILD_DIR)/cts/scan_chains.tsv flow/scan_restitch.tcl $chains
