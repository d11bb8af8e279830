set window $::env(POWER_WINDOW)
set folder $::env(POWER_DIR)
set min_annotated_share 0.99

# DESIGN AT THE TYPICAL CORNER
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN_TOP)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# ACTIVITY OF THE WINDOW
# The figure is refused when the timer would have to guess the activity of more
# than a few pins, because the ratio must rest on the simulated workload.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $folder/${window}_annotation.txt
report_activity_annotation -report_unannotated > $folder/${window}_unannotated.txt
set listing [open $folder/${window}_annotation.txt r]
set annotation [read $listing]
close $listing
if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
  error "$folder/${window}_annotation.txt: no annotation counts"
}
set annotated_share [expr {double($annotated) / ($annotated + $unannotated)}]
if {$annotated_share < $min_annotated_share} {
  error [format "%s: only %.2f%% of pins take simulated activity" $window [expr {100.0 * $annotated_share}]]
}

# POWER BY GROUP
report_power -digits 6 > $folder/${window}_power.txt
set groups {}
set listing [open $folder/${window}_power.txt r]
foreach line [split [read $listing] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    if {![string is double -strict $total]} {
      error "$folder/${window}_power.txt: unparsed row: $line"
    }
    dict set groups $group $total
  }
}
close $listing
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    error "$folder/${window}_power.txt: no $group row"
  }
}

# ACTIVITY THE POWER TOOK
# The counts above say which pins the SAIF reached, not which activity the power
# was computed with. The timer gives the clock tree up to the gates the rate of
# its SDC clock. It leaves the SRAM read port unknown, with every pin on its nets,
# because the kit's Liberty makes that port a register output with no state. Each
# connected pin's origin is counted, and the pins off the SAIF are listed.
set origins {}
set listing [open $folder/${window}_origins.txt w]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal" || [llength [get_nets -quiet -of_objects $pin]] == 0} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin ne "saif"} {
    puts $listing "[get_full_name $pin] $origin"
  }
}
close $listing
set connected_pins [tcl::mathop::+ 0 {*}[dict values $origins]]
set simulated_pins [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
if {$simulated_pins < $min_annotated_share * $connected_pins || $connected_pins == 0} {
  error [format "%s: the power did not take simulated activity on %d of %d pins" $window \
    [expr {$connected_pins - $simulated_pins}] $connected_pins]
}

# SRAMS
# The standard-cell figure is the total less the macro group, so that group
# must hold the SRAMs and nothing else.
set srams [get_cells -filter "ref_name == $::env(POWER_SRAM)" *]
if {[llength $srams] == 0} {
  error "no $::env(POWER_SRAM) instance in the netlist"
}
report_power -instances $srams -digits 6 > $folder/${window}_srams.txt
set sram_power 0.0
set sram_rows 0
set listing [open $folder/${window}_srams.txt r]
foreach line [split [read $listing] \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
      && [string is double -strict $total]} {
    set sram_power [expr {$sram_power + $total}]
    incr sram_rows
  }
}
close $listing
if {$sram_rows != [llength $srams]} {
  error "$folder/${window}_srams.txt: $sram_rows rows for [llength $srams] SRAMs"
}
set macro_power [dict get $groups Macro]
if {abs($macro_power - $sram_power) > 1e-3 * $macro_power} {
  error [format "the macro group (%.6f W) is not the SRAMs' power (%.6f W)" $macro_power $sram_power]
}

# POWER BY INSTANCE
# Every leaf instance gets a row, black boxes with zeros, so that the groups can
# be summed from the netlist's connectivity.
set table [open $folder/${window}_instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set instance_power 0.0
foreach instance [sta::network_leaf_instances] {
  set figures [sta::instance_power $instance [sta::cmd_scene]]
  set instance_power [expr {$instance_power + [lindex $figures 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] \
    {*}$figures] \t]
}
close $table
set total_power [dict get $groups Total]
if {abs($instance_power - $total_power) > 1e-4 * $total_power} {
  error [format "the instances add up to %.6f W, not the total of %.6f W" $instance_power $total_power]
}

# SUMMARY
set summary [open $folder/${window}.txt w]
puts $summary "# written by scripts/power_windows.tcl"
set lines [list \
  "window $window" \
  "saif $::env(POWER_SAIF)" \
  "annotated_pins $annotated" \
  "unannotated_pins $unannotated" \
  "srams [llength $srams]"]
foreach origin [lsort [dict keys $origins]] {
  lappend lines "pins_${origin}_activity [dict get $origins $origin]"
}
foreach group {Sequential Combinational Clock Macro Total} {
  lappend lines [format "power_%s_mw %.4f" [string tolower $group] [expr {1e3 * [dict get $groups $group]}]]
}
lappend lines [format "power_standard_cells_mw %.4f" [expr {1e3 * ([dict get $groups Total] - $macro_power)}]]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
