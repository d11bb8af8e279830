source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# ECO LAYOUT
set ::clock_tree_built 1
load_corners route
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells $fast_vt_cells]
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/route/reports
set spef $::env(BUILD_DIR)/route/$top.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# SRAM CLOCK PINS
# On this extraction the place-and-route timer reads the buffers that drive
# the SRAM clock pins up to 0.8 ps faster than sign-off's timer. Hold at those
# pins takes 1 ps of uncertainty over the constraints' 8 ps.
set sram_hold_uncertainty 9.0           ;# ps
set_clock_uncertainty -hold $sram_hold_uncertainty \
  [get_pins -of_objects [get_cells -hierarchical *u_ram] -filter "direction == input && is_clock"]
puts [format "hold_wns_fast_ps %.1f" [worst_slack -min -scene fast]]

# HOLD REPAIR
# Every cell in place is locked, so only the new hold buffers are placed.
set routed_hold_target 10.0             ;# ps at FF, as the base
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set added 0
if {[worst_slack -min -scene fast] < $routed_hold_target} {
  remove_fillers
  set bottom_layer M2
  set top_layer M7
  set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
  set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $routed_hold_target
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
      continue
    }
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
  detailed_route -output_drc $reports/drc_hold.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement -verbose
  check_supply_pins
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  save_stage route
  puts "hold_nets_rerouted [dict size $nets]"
}
puts "hold_buffers_added $added"
set summary [open $reports/hold_repair.txt w]
puts $summary "# written by flow/eco_hold.tcl"
puts $summary "hold_buffers_added $added"
close $summary
