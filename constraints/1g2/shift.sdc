# Shift mode of the 1.2 GHz speed grade, as the 1.0 GHz grade's: both clocks at 200 MHz.

# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The tester holds both scan controls high while it shifts, so every scan flop takes its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester also holds rst_n high while it shifts. Scan mode lets rst_n past the reset
# synchronizer, so without this its path to ego_tready and map_tvalid would be timed
# against the shift-mode output budget as if the reset moved during a shift.
set_case_analysis 1 [get_ports rst_n]

# CROSSING AND RESET BOUNDS
# The 1.0 GHz grade's 1,000 and 500 ps, so that the two grades' shift constraints are the
# same. Both clocks run at 5,000 ps while shifting, so the bounds stay well inside one period
# of either clock and the synchronizer's reasoning holds.
set crossing_bound 1000
set handshake_bound 500

source [file join [file dirname [info script]] common.sdc]

# CORE CLOCK PORTS
set core [at_mean_arrival clk]
set core_inputs [get_ports {ego_tvalid ego_tdata[*] chirp_start map_tready}]
set core_outputs [get_ports {ego_tready map_tvalid map_tdata[*] map_tlast}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# SCAN CHAINS
set_input_delay {*}$core -max 2000 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 2000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric -max 2000 [get_ports $fabric_scan_input]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_input]
set_output_delay {*}$fabric -max 2000 [get_ports $fabric_scan_output]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_output]
