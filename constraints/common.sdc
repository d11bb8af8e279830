# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays take the wider derate that the
# specification sets for such views.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE RESET
# rst_n is sampled by the two flops of reset_sync like any asynchronous level, so its paths
# are bounded to one core clock period from the pin, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# BRIDGE HANDSHAKE
# The request, ack, link_clear and link_down levels each cross through a two-flop
# synchronizer, and hold is not checked between the clocks.
#
# After a fabric reset drops request, the core end drops ack at the third core edge, at the
# latest, after request has reached its synchronizer, and a stale ack must reach the hclk
# synchronizer 1 ns before the hclk edge 5 ns after the drop (specification, section Fabric
# reset and a stale acknowledge). Three core periods leave 1 ns for the two crossings
# together, so each is bounded to half of it.
set request_synchronizer [get_cells *bridge.u_request_sync.meta*]
set ack_synchronizer [get_cells *bridge.u_ack_sync.meta*]
set_max_delay 500 -ignore_clock_latency -from [get_clocks hclk] -to $request_synchronizer
set_max_delay 500 -ignore_clock_latency -from [get_clocks clk] -to $ack_synchronizer
set_false_path -hold -from [get_clocks hclk] -to $request_synchronizer
set_false_path -hold -from [get_clocks clk] -to $ack_synchronizer

# The link_clear and link_down levels are bounded to one core clock period, so each
# synchronizer sees a settled level a known time after it changes.
set link_clear_synchronizer [get_cells *bridge.u_link_clear_sync.meta*]
set link_down_synchronizer [get_cells *bridge.u_link_down_sync.meta*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $link_clear_synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $link_down_synchronizer
set_false_path -hold -from [get_clocks hclk] -to $link_clear_synchronizer
set_false_path -hold -from [get_clocks clk] -to $link_down_synchronizer

# HELD COMMAND AND RESPONSE
# The command words change only on the edge that raises request, and the core captures
# them two or more core edges after its synchronizer has seen request high. Bounding them
# to one core period keeps every bit settled before that capture, and hold is not checked.
set command_words [get_cells *bridge.command_*]
set_max_delay 1000 -ignore_clock_latency -from $command_words -to [get_clocks clk]
set_false_path -hold -from $command_words -to [get_clocks clk]

# The response words change only on the edge that raises ack, and the hclk side reads
# them once its synchronized ack is high, so they are bounded in the same way.
set response_words [get_cells *bridge.response_*]
set_max_delay 1000 -ignore_clock_latency -from $response_words -to [get_clocks hclk]
set_false_path -hold -from $response_words -to [get_clocks hclk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# SCAN CHAINS
# The last chain shifts on hclk and the others on clk.
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set i 0} {$i < $fabric_chain} {incr i} {
    lappend core_scan_inputs "scan_in\[$i\]"
    lappend core_scan_outputs "scan_out\[$i\]"
}
set fabric_scan_input "scan_in\[$fabric_chain\]"
set fabric_scan_output "scan_out\[$fabric_chain\]"
