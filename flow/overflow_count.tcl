source [file join [file dirname [info script]] common.tcl]

# WHOLE-DIE OVERFLOW
# A fresh global route of every net of a routed database, on the layers and
# with the 25% adjustment of the flow's routing stage. The ECO stage routes
# only its changed nets incrementally, and its congestion report then lists
# only edges that those nets cross; this count takes the whole die, and runs
# the same way on the base and on the ECO layout, so that the two compare.
# OVERFLOW_DB names the routed database, OVERFLOW_DIR the folder for the
# report.
read_db $::env(OVERFLOW_DB)
set work $::env(OVERFLOW_DIR)
file mkdir $work
set report $work/congestion.rpt
file delete $report
set block [ord::get_db_block]

# The global router leaves a net that already has wires alone, and keeps the
# markers of the last global route in the database. So this session drops
# every signal net's wires and the old markers (nothing is written back), and
# routes the whole die afresh.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
set old [$block findMarkerCategory "Global route"]
if {$old ne "NULL"} {
  odb::dbMarkerCategory_destroy $old
}

remove_fillers
set_routing_layers -signal M2-M7 -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $report

# Every net that lost its wires must now have route guides, else the count
# below would not cover the die.
set guided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$unwired == 0 || $guided < $unwired} {
  error "global route covered $guided of the $unwired nets that had wires"
}

# Each gcell edge over its adjusted capacity is one marker of the route, and
# one violation in its report. No marker category means no overflow.
set category [$block findMarkerCategory "Global route"]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set edges 0
if {[file exists $report]} {
  set listing [open $report r]
  foreach line [split [read $listing] \n] {
    if {[string match "violation type*" $line]} {
      incr edges
    }
  }
  close $listing
}
if {$edges != $markers} {
  error "the congestion report lists $edges violations, the route stored $markers markers"
}
set summary [open $work/overflow.txt w]
puts $summary "database $::env(OVERFLOW_DB)"
puts $summary "nets_routed $guided"
puts $summary "global_route_overflow_gcells $edges"
close $summary
puts "global_route_overflow_gcells $edges"
