# Copies a Liberty file, dropping the when and sdf_cond conditions from the
# timing arcs of the integrated clock gates (ICG*). OpenSTA takes a gate whose
# enable or test enable is tied high as passing no clock edge under those
# conditions, so the registers behind it go untimed. The layout stages read
# the copy, and sign-off reads the kit's own file.
lassign $argv source target

set input [open $source r]
set output [open $target w]
puts $output "/* written by flow/liberty_copy.tcl from $source */"

set depth 0
set cell_depth -1
set timing_depth -1
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name] && [string match ICG* $name]} {
    set cell_depth $depth
  } elseif {$cell_depth >= 0 && [regexp {^\s*timing\s*\(\s*\)} $line]} {
    set timing_depth $depth
  }

  if {$timing_depth >= 0 && [regexp {^\s*(when|sdf_cond)\s*:} $line]} {
    incr dropped
  } else {
    puts $output $line
  }

  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$timing_depth >= 0 && $depth <= $timing_depth} {
    set timing_depth -1
  }
  if {$cell_depth >= 0 && $depth <= $cell_depth} {
    set cell_depth -1
  }
}
close $input
close $output

if {$dropped == 0} {
  file delete $target
  error "$source: no clock gate arc has a condition to drop"
}
puts "$target: $dropped conditions dropped"
