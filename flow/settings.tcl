# PLATFORM
set platform $::env(PLATFORM_DIR)
set lefs $::env(LEF_FILES)
set slow_libs $::env(SLOW_LIBS)
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells $::env(DONT_USE_CELLS)

# FLOORPLAN
set core_utilization 0.54                ;# at the RTL freeze of release 1.0, which set the outline
set aspect_ratio 1.6
set core_rows 634                       ;# 171.180 um, fixed at that freeze
set core_sites 5118                     ;# 276.372 um
set core_margin 2.16                    ;# die edge to core, room for the pins
set row_height 0.27
set site_width 0.054
set tap_distance 25.0

# PINS
# Every pin stays where the abstract of release 1.3 has it, so that the chip's
# routes to the block and the place of either grade do not move. The file was
# written by scripts/pins_from_lef.py from that abstract; the regions below
# placed the pins first.
set pin_file flow/grade_1g2_pins.tcl
set pin_sides {
  top    {clk hclk rst_n hresetn ahb_*}
  left   {ego_* chirp_*}
  right  {map_*}
  bottom {scan_*}
}
set clock_ports {clk hclk}
set clock_span 10.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# MACROS
set sram_master fakeram_256x128
set table_pattern *table*
set bank_pattern *bank*
set channel_width 20.0                  ;# at least, between the pin edges of a facing pair
set macro_halo 1.08

# POWER GRID
set rail_pitch 0.54
set m5_pitch 5.4
set m6_pitch 10.8
set m7_pitch 10.8
set m7_width 0.544
set sram_m5_pitch 2.7
set via67_cut_pitch 0.08                ;# V6 cuts need 45 nm spacing, wider than the default array gives

# PLACEMENT
set place_density 0.62
set max_placed_utilization 0.70         ;# leaves room for the clock tree and timing repair
set signal_layers M2-M7
set clock_layers M4-M7
set random_seed 1

# TIMING REPAIR
set fast_vt_cells *_ASAP7_75t_SL
set max_fast_vt_share 0.25
set setup_margin 50.0                   ;# ps, for the clock tree and routed wires to come

# SCAN
set flop_swaps {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_in_prefix scan_in
set scan_out_prefix scan_out
set scan_out_buffer BUFx2_ASAP7_75t_L
set main_clock clk
set scan_band_height 5.4                ;# height of one serpentine band of the chain walk
