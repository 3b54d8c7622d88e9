# Scan shift mode: test_mode and scan_en high, scan_clk on every tree.
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# The clock muxes select scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_256x32 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TESTER INTERFACE
# Every data port is timed against scan_clk in this mode, with 30% of the period each way.
set tester_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in[*] rst_*_n port_rx_valid[*] port_rx_data[*] port_rx_stream[*] port_rx_sof[*] port_rx_eof[*] port_rx_bytes[*] port_rx_error[*] port_tx_ready port_tx_credit[*] trunk_rx_valid[*] trunk_rx_data[*] trunk_rx_sof[*] trunk_rx_eof[*] trunk_rx_bytes[*] trunk_rx_error[*] trunk_tx_ready[*] trunk_tx_credit[*] trunk_link_up[*] ring_in_data[*] ring_in_frame ring_node_id[*]}]
set_input_delay {*}$tester_clock -max 3000 $tester_inputs
set_input_delay {*}$tester_clock -min 0 $tester_inputs
set_output_delay {*}$tester_clock -max 3000 [all_outputs]
set_output_delay {*}$tester_clock -min 0 [all_outputs]
