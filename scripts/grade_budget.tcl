# Path classes of a routed layout at a given set of constraints: the worst
# setup slack at the slow corner and the worst hold slack at the fast corner of
# every class, and per SRAM the setup slack of its write data, its address and
# controls and its read data, its input hold, and the count and delay at SS of
# the hold buffers on its worst write-data path. The speed grade's budget reads
# the 1.0 GHz layout with the grade's constraints through it.
#
# Inputs (environment): BUDGET_DEF (routed DEF), LEF_FILES, BUDGET_SPEF, BUDGET_SDC,
# SLOW_LAYOUT_LIBS, FAST_LAYOUT_LIBS, BUDGET_OUT (report file).
# Every endpoint that the timer reports is classified; a run that classifies
# none, or that finds no path into an SRAM, stops with an error.

foreach name {BUDGET_DEF LEF_FILES BUDGET_SPEF BUDGET_SDC BUDGET_OUT SLOW_LAYOUT_LIBS FAST_LAYOUT_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(BUDGET_DEF) $::env(BUDGET_SPEF) $::env(BUDGET_SDC)] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(BUDGET_DEF)
define_corners slow fast
foreach lib $::env(SLOW_LAYOUT_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LAYOUT_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
read_spef -corner slow $::env(BUDGET_SPEF)
read_spef -corner fast $::env(BUDGET_SPEF)

# Hierarchical names with their indexes taken out, so that the copies of a unit
# fall into one class.
proc generic {name} {
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub -all {\\} $name {} name
  return $name
}

proc unit_of {name} {
  set parts [split [generic $name] .]
  if {[llength $parts] <= 2} {
    return [lindex $parts 0]
  }
  return [join [lrange $parts 0 1] .]
}

proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc class_of {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set end_generic [generic $end_name]
  set start_generic [generic $start_name]
  if {[is_port $start]} {
    regexp {^([a-z]+_|[a-z]+)} $start_name prefix
    return "input ports $prefix*"
  }
  if {[is_port $end]} {
    regexp {^([a-z]+_|[a-z]+)} $end_name prefix
    return "output ports $prefix*"
  }
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  if {$start_clock ne $end_clock} {
    return "crossing $start_clock to $end_clock"
  }
  set ram_pin ""
  if {[regexp {u_ram/([a-z_]+)} $end_name -> ram_pin]} {
    set group [expr {[string match *u_bank* $end_name] ? "bank" : "table"}]
    if {$ram_pin eq "wd_in"} {
      return "into $group SRAM write data"
    }
    return "into $group SRAM address and controls"
  }
  if {[string match *u_ram/* $start_name]} {
    set group [expr {[string match *u_bank* $start_name] ? "bank" : "table"}]
    return "$group SRAM read data"
  }
  if {[string match */ENA $end_name] || [string match */SE $end_name]} {
    return "clock-gate enables in [unit_of $end_name] from [unit_of $start_name]"
  }
  if {[regexp {u_lane\.u_s([0-9])} $start_generic -> from_stage] &&
      [regexp {u_lane\.u_s([0-9])} $end_generic -> to_stage]} {
    return "lane stage $from_stage to stage $to_stage"
  }
  return "[unit_of $start_name] to [unit_of $end_name]"
}

proc worst_by_class {delay scene} {
  set worst [dict create]
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set slack [get_property $path slack]
    set class [class_of $path]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] 1]
    } else {
      set entry [dict get $worst $class]
      dict set worst $class [lreplace $entry 3 3 [expr {[lindex $entry 3] + 1}]]
    }
  }
  return [list [llength $paths] $worst]
}

set report [open $::env(BUDGET_OUT) w]
puts $report "# written by scripts/grade_budget.tcl"
puts $report "# layout: $::env(BUDGET_DEF)"
puts $report "# constraints: $::env(BUDGET_SDC)"
foreach {delay scene label} {max slow setup min fast hold} {
  lassign [worst_by_class $delay $scene] count worst
  if {$count == 0} {
    error "no $label paths found"
  }
  puts $report ""
  puts $report "## $label at $scene, worst slack by class ($count endpoints)"
  puts $report [format "%-70s %9s %7s  %s" class slack_ps ends "worst path"]
  set rows {}
  dict for {class entry} $worst {
    lappend rows [list $class {*}$entry]
  }
  foreach row [lsort -real -index 1 $rows] {
    lassign $row class slack start end ends
    puts $report [format "%-70s %9.1f %7d  %s -> %s" $class $slack $ends $start $end]
  }
}

# PER SRAM
puts $report ""
puts $report "## per SRAM: setup at slow, hold at fast (ps)"
puts $report [format "%-44s %9s %9s %9s %9s %9s %9s" sram write_data addr_ctrl read_data hold_in hold_wdata \
  hold_bufs]
set rams [get_cells -hierarchical *u_ram]
if {[llength $rams] != 8} {
  error "expected 8 SRAMs, found [llength $rams]"
}
# Hold buffers of the repair are named hold<n>; the delay of those on a path is
# the setup that the SRAM's input hold takes from it.
proc hold_buffers_on {path_end} {
  set count 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [regexp {^hold[0-9]+/Y$} $name]} {
      incr count
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [list $count $delay]
}

proc slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no path for $args"
  }
  return [get_property [lindex $paths 0] slack]
}
foreach ram $rams {
  set name [get_full_name $ram]
  set write [slack_of -path_delay max -scenes slow -to [get_pins $name/wd_in*]]
  lassign [hold_buffers_on [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $name/wd_in*] \
    -group_path_count 1 -endpoint_path_count 1] 0]] buffers buffer_delay
  set control [slack_of -path_delay max -scenes slow -to [get_pins [list $name/addr_in* $name/we_in $name/ce_in]]]
  set read [slack_of -path_delay max -scenes slow -through [get_pins $name/rd_out*]]
  set hold [slack_of -path_delay min -scenes fast -to [get_pins [list $name/wd_in* $name/addr_in* $name/we_in $name/ce_in]]]
  set hold_write [slack_of -path_delay min -scenes fast -to [get_pins $name/wd_in*]]
  puts $report [format "%-44s %9.1f %9.1f %9.1f %9.1f %9.1f %3d %5.1f" [string map {\\ {}} $name] $write $control \
    $read $hold $hold_write $buffers $buffer_delay]
}

# CLOCK ARRIVAL AT THE SRAMS AGAINST THE REGISTERS' MEAN
puts $report ""
puts $report "## clock arrival at each SRAM at slow (ps)"
foreach ram $rams {
  set pin [get_pins [get_full_name $ram]/clk]
  set arrival [get_property $pin arrival_max_rise]
  puts $report [format "%-44s %9.1f" [string map {\\ {}} [get_full_name $ram]] $arrival]
}
close $report
puts "budget written to $::env(BUDGET_OUT)"
