# Functional mode of the 1.2 GHz speed grade: the core clock at 833 ps. Ports, uncertainties
# and the fabric clock are those of the 1.0 GHz grade.

# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Scan is off in functional operation, so scan enable and the reset bypass are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# CROSSING AND RESET BOUNDS
# One core clock period of this grade, and for the request and ack crossings half of 4 ns
# less three core periods (see BRIDGE HANDSHAKE in common.sdc).
set crossing_bound 833
set handshake_bound 750

source [file join [file dirname [info script]] common.sdc]

# EGO MOTION STREAM
set core [at_mean_arrival clk]
set ego_inputs [get_ports {ego_tvalid ego_tdata[*]}]
set_input_delay {*}$core -max 450 $ego_inputs
set_input_delay {*}$core -min 0 $ego_inputs
set_output_delay {*}$core -max 450 [get_ports ego_tready]
set_output_delay {*}$core -min 0 [get_ports ego_tready]

# CORE RESET
# rst_n is asynchronous. A zero input delay on clk, from the clock's edge at the port, lets
# the timer reach the reset synchronizer and the two outputs that fall with the pin, and the
# maximum delay from the pin in common.sdc replaces the clock's requirement.
set_input_delay 0 -clock clk [get_ports rst_n]

# CHIRP STROBE
set_input_delay {*}$core -max 500 [get_ports chirp_start]
set_input_delay {*}$core -min 0 [get_ports chirp_start]

# MAP STREAM
set map_outputs [get_ports {map_tvalid map_tdata[*] map_tlast}]
set_output_delay {*}$core -max 400 $map_outputs
set_output_delay {*}$core -min 0 $map_outputs
set_input_delay {*}$core -max 400 [get_ports map_tready]
set_input_delay {*}$core -min 0 [get_ports map_tready]

# AHB-LITE
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN CHAINS
# 40% of each chain's clock period: 333.2 ps on the core chains at this grade.
set_input_delay {*}$core -max 333.2 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 333.2 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric -max 1000 [get_ports $fabric_scan_input]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_input]
set_output_delay {*}$fabric -max 1000 [get_ports $fabric_scan_output]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_output]
