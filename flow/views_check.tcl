source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set source $::env(VIEW_ARCS_SOURCE)

# ARCS
# Each arc is read as a number that the port's own delay does not change: the
# setup and hold an input needs at its clock port, and the earliest and latest
# arrival of an output after its clock edge. Busses give their worst bit.
set arcs {
  ego_tvalid input  clk  ego_tvalid
  ego_tdata  input  clk  ego_tdata[*]
  map_tvalid output clk  map_tvalid
  map_tdata  output clk  map_tdata[*]
  ahb_hrdata output hclk ahb_hrdata[*]
}
# ego_tready and map_tvalid fall with rst_n through a gate, so each also has a
# combinational arc from rst_n. It is read as the delay from rst_n, with zero
# port delays on clk, and kept out of the clocked arc of the output.
set feedthroughs {
  rst_n>ego_tready rst_n ego_tready
  rst_n>map_tvalid rst_n map_tvalid
}
set output_load 5.0                     ;# fF, as the functional constraints put on every output
set model_period 10000.0                ;# ps; arcs are read back from slack and period, so any period serves

# DESIGN
if {$source eq "flat"} {
  # Without a built clock tree the port budgets refer to the clock ports
  # themselves, so they can be replaced below.
  read_db $::env(BUILD_DIR)/route/$top.odb
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(VIEW_SPEF)
  read_constraints $::env(VIEW_SDC)
} elseif {$source eq "model"} {
  read_liberty $::env(VIEW_LIBERTY)
  read_verilog $::env(VIEW_WRAPPER)
  # An unknown cell would otherwise become an empty box, and every arc vanish.
  if {![link_design -no_black_boxes ${top}_wrapper]} {
    error "the wrapper does not link to the model $::env(VIEW_LIBERTY)"
  }
  foreach clock [lsort -unique [lmap {name kind clock ports} $arcs {set clock}]] {
    create_clock -name $clock -period $model_period [get_ports $clock]
  }

  # The model's setup and hold checks carry the block's derates, but its delay
  # arcs are written without them. A top applies its own, so the block's global
  # derates are applied here as a top would.
  foreach file [glob [file join [file dirname $::env(VIEW_SDC)] *.sdc]] {
    set constraints [open $file r]
    foreach line [split [read $constraints] \n] {
      if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind value]} {
        set_timing_derate -$side -${kind}_delay $value
        puts "derate $side $kind $value"
      }
    }
    close $constraints
  }
} else {
  error "VIEW_ARCS_SOURCE is $source, not flat or model"
}

# The model's arcs count the block's clock tree, and an ideal clock takes
# that tree off again.
set_propagated_clock [all_clocks]

# PORT DELAYS
set_clock_uncertainty 0 [all_clocks]
foreach {name kind clock ports} $arcs {
  if {$kind eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $ports]
  } else {
    set_output_delay 0 -clock $clock [get_ports $ports]
    set_load $output_load [get_ports $ports]
  }
}
# The constraints' bound and hold exception on rst_n are taken off, so that
# both sessions time its arcs alike.
foreach {name from to} $feedthroughs {
  unset_path_exceptions -from [get_ports $from]
  set_input_delay 0 -clock clk [get_ports $from]
  set_output_delay 0 -clock clk [get_ports $to]
  set_load $output_load [get_ports $to]
}

# MEASUREMENT
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set outputs [lmap port [all_outputs] {get_full_name $port}]
set results [open $::env(VIEW_ARCS) w]
puts $results "# written by flow/views_check.tcl, $source timing at $corner"

proc worst_path {name label selection side} {
  set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    error "$name $label: [llength $paths] paths found, not one"
  }
  return [lindex $paths 0]
}

set period [get_property [get_clocks clk] period]
foreach {name from to} $feedthroughs {
  foreach {label side} {latest max earliest min} {
    set path [worst_path $name $label [list -from [get_ports $from] -to [get_ports $to]] $side]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {$start ne $from || $end ne $to} {
      error "$name $label: the path runs from $start to $end, not from $from to $to"
    }
    set slack [get_property $path slack]
    set value [expr {$label eq "latest" ? $period - $slack : $slack}]
    puts $results [format "%s %s %.3f %s %s" $name $label $value $start $end]
  }
  set_false_path -from [get_ports $from] -to [get_ports $to]
}

foreach {name kind clock ports} $arcs {
  set period [get_property [get_clocks $clock] period]
  if {$kind eq "input"} {
    set sides {setup max hold min}
    set selection [list -from [get_ports $ports]]
  } else {
    set sides {latest max earliest min}
    set selection [list -to [get_ports $ports]]
  }
  foreach {label side} $sides {
    set path [worst_path $name $label $selection $side]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {$kind eq "input" && $end in $outputs} {
      error "$name $label: the worst path runs on to the output $end, which the arcs do not compare"
    }
    if {$kind eq "output" && $start in $data_inputs} {
      error "$name $label: the worst path comes from the input $start, which the arcs do not compare"
    }
    set slack [get_property $path slack]
    switch $label {
      setup -
      latest {set value [expr {$period - $slack}]}
      hold {set value [expr {-$slack}]}
      earliest {set value $slack}
    }
    puts $results [format "%s %s %.3f %s %s" $name $label $value $start $end]
  }
}
close $results
