# Usage: power_ratio.tcl FULL IDLE WINDOWS MAX_RATIO REPORT [RIG_CHIRP_NS]
# The ratio is idle over full-load standard-cell power. With RIG_CHIRP_NS, the
# full load is also taken over a chirp of that length, as the rig strobes: the
# full-load window's energy plus the rest of the chirp at the idle window's
# power, over the chirp; the idle power over that is the rig's ratio.
if {[llength $argv] ni {5 6}} {
  error "usage: power_ratio.tcl FULL IDLE WINDOWS MAX_RATIO REPORT ?RIG_CHIRP_NS?"
}
lassign $argv full_file idle_file windows_file max_ratio report_file rig_chirp_ns
set keys {power_sequential_mw power_combinational_mw power_clock_mw power_macro_mw power_total_mw
  power_standard_cells_mw}

foreach window {full idle} file [list $full_file $idle_file] {
  set listing [open $file r]
  set figures {}
  foreach line [split [read $listing] \n] {
    if {[regexp {^(\w+) (.+)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $listing
  if {![dict exists $figures window] || [dict get $figures window] ne $window} {
    error "$file: not the $window window"
  }
  foreach key $keys {
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
      error "$file: no figure $key"
    }
  }
  set power($window) $figures
}

# WINDOWS
set listing [open $windows_file r]
set windows [read $listing]
close $listing
set lines [list "# written by scripts/power_ratio.tcl"]
foreach window {full idle} {
  if {![regexp -line "^${window}_start_ns (\\d+)$" $windows -> start]
      || ![regexp -line "^${window}_end_ns (\\d+)$" $windows -> end]} {
    error "$windows_file: no $window window"
  }
  lappend lines "window_${window}_ns $start $end"
  set length($window) [expr {$end - $start}]
}

# POWER OF BOTH WINDOWS
lappend lines [format "%-26s %12s %12s" "group (mW, TT)" full idle]
foreach key $keys {
  lappend lines [format "%-26s %12.4f %12.4f" [string map {power_ "" _mw ""} $key] \
    [dict get $power(full) $key] [dict get $power(idle) $key]]
}

# RATIO
set full_cells [dict get $power(full) power_standard_cells_mw]
set idle_cells [dict get $power(idle) power_standard_cells_mw]
if {$full_cells <= 0.0} {
  error "$full_file: no standard-cell power in the full-load window"
}
set ratio [expr {$idle_cells / $full_cells}]
set verdict [expr {$ratio <= $max_ratio ? "pass" : "fail"}]
lappend lines [format "idle_power_ratio: %.3f (at most %s) %s" $ratio $max_ratio $verdict]
if {$rig_chirp_ns ne ""} {
  if {![string is double -strict $rig_chirp_ns] || $rig_chirp_ns < $length(full)} {
    error "rig chirp of $rig_chirp_ns ns is not a number at least as long as the full-load window ($length(full) ns)"
  }
  set rig_cells [expr {($full_cells * $length(full) + $idle_cells * ($rig_chirp_ns - $length(full))) / $rig_chirp_ns}]
  set rig_ratio [expr {$idle_cells / $rig_cells}]
  set rig_verdict [expr {$rig_ratio <= $max_ratio ? "pass" : "fail"}]
  lappend lines [format "full_load_rig_chirp_mw %.4f over %s ns" $rig_cells $rig_chirp_ns]
  lappend lines [format "idle_power_ratio_rig: %.3f (at most %s) %s" $rig_ratio $max_ratio $rig_verdict]
  if {$rig_verdict ne "pass"} {
    set verdict fail
  }
}
set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$verdict ne "pass"} {
  exit 1
}
