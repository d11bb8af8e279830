set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# CLOCK GATES
# A gate whose enable is tied high would be dropped as a plain wire; the port
# registers need it to sit at the same depth as the other flops.
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
if {[llength $gates] == 0} {
  error "no instantiated clock gate found"
}
set_dont_touch $gates

# SYNTHESIS
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 10 > $out/paths.txt
report_checks -unconstrained -path_count 1 > $out/unconstrained.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# CELL COUNTS
# Logic is flattened and named by number, so only flops are told by instance.
set total 0
set flops 0
set gates 0
set area 0.0
set flops_by_instance [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set type [get_property $cell ref_name]
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF|ASYNC)} $type]} {
    incr flops
    set group [lindex [split $name .] 0]
    if {$group eq $name} {
      set group top
    }
    dict incr flops_by_instance $group
  } elseif {[regexp {^ICG} $type]} {
    incr gates
  }
}
set counts [open $out/cells.txt w]
puts $counts "# written by tools/synth.tcl"
puts $counts "cells $total"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts [format "area_um2 %.1f" $area]
puts $counts ""
puts $counts "instance flops"
foreach group [lsort -dictionary [dict keys $flops_by_instance]] {
  puts $counts "$group [dict get $flops_by_instance $group]"
}
close $counts
