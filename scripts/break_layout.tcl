source [file join [file dirname [info script]] .. flow settings.tcl]
set top $::env(DESIGN_TOP)

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/place/$top.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc first_inst {master_pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $master_pattern"
}

switch $::env(FAULT) {
  utilization {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] * 2}]]
  }
  keepout {
    set sram [first_inst $sram_master]
    set box [$sram getBBox]
    set cell [first_inst SDFH*]
    $cell setLocation [$box xMax] [expr {[$box yMin] + 20 * $dbu}]
  }
  macros {
    set sram [first_inst $sram_master]
    $sram setPlacementStatus PLACED
    $sram setOrient MX
  }
  pins {
    set moved [lindex [[$block findBTerm map_tlast] getBPins] 0]
    set target [lindex [[lindex [[$block findBTerm ahb_hsel] getBPins] 0] getBoxes] 0]
    set box [lindex [$moved getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $moved $layer [$target xMin] [$target yMin] [$target xMax] [$target yMax]
  }
  chains {
    set flop [first_inst SDFH*]
    [$flop findITerm CLK] connect [[$block findBTerm hclk] getNet]
  }
  layers {
    set net [$block findNet VDD]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [$tech findLayer M8] 0 0 [expr {10 * $dbu}] [expr {1 * $dbu}] STRIPE
  }
}
write_def $::env(FAULTY_DEF)
