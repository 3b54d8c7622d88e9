# Functional mode: test_mode and scan_en low, four functional clocks.
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 851 [get_ports clk_core]
create_clock -name clk_port -period 1702 -waveform {0 851} [get_ports clk_port]
create_clock -name clk_trunk -period 800 [get_ports clk_trunk]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_trunk clk_ring}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_port clk_trunk clk_ring}]
set_clock_uncertainty -setup 50 [get_clocks clk_port]
set_clock_uncertainty -setup 50 -from [get_clocks clk_core] -to [get_clocks clk_port]
set_clock_uncertainty -setup 50 -from [get_clocks clk_port] -to [get_clocks clk_core]

# MODE
# Functional mode holds the clock muxes on their functional inputs and the scan flops on their data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_256x32 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLOCK DOMAIN CROSSINGS
# The trunk clock is asynchronous to the core: FIFO pointers, sideband words and reset flags cross
# through synchronizers or are held, so each path is bounded by the faster period and not held.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_trunk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_trunk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_trunk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_trunk] -to [get_clocks clk_core]
# The ring clock is asynchronous to the core: register accesses cross by a handshake with held data.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# ASYNCHRONOUS INPUTS
# Resets and link status enter through synchronizers; they keep a bound but no hold check.
set asynchronous_inputs [get_ports {rst_core_n rst_port_n rst_trunk_n rst_ring_n trunk_link_up[*]}]
set_max_delay 800 -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# PORT GROUP INTERFACE, EAST
set port_inputs [get_ports {port_rx_valid[*] port_rx_data[*] port_rx_stream[*] port_rx_sof[*] port_rx_eof[*] port_rx_bytes[*] port_rx_error[*] port_tx_ready port_tx_credit[*]}]
set port_outputs [get_ports {port_tx_valid[*] port_tx_data[*] port_tx_stream[*] port_tx_sof[*] port_tx_eof[*] port_tx_bytes[*] port_tx_error[*] port_rx_ready port_rx_credit[*]}]
set port_clock [at_mean_arrival clk_port]
set_input_delay {*}$port_clock -max 680 $port_inputs
set_input_delay {*}$port_clock -min 40 $port_inputs
set_output_delay {*}$port_clock -max 680 $port_outputs
set_output_delay {*}$port_clock -min -30 $port_outputs

# TRUNK INTERFACE, WEST
set trunk_inputs [get_ports {trunk_rx_valid[*] trunk_rx_data[*] trunk_rx_sof[*] trunk_rx_eof[*] trunk_rx_bytes[*] trunk_rx_error[*] trunk_tx_ready[*] trunk_tx_credit[*]}]
set trunk_outputs [get_ports {trunk_tx_valid[*] trunk_tx_data[*] trunk_tx_sof[*] trunk_tx_eof[*] trunk_tx_bytes[*] trunk_tx_error[*] trunk_rx_ready[*] trunk_rx_credit[*]}]
set trunk_clock [at_mean_arrival clk_trunk]
set_input_delay {*}$trunk_clock -max 400 $trunk_inputs
set_input_delay {*}$trunk_clock -min 30 $trunk_inputs
set_output_delay {*}$trunk_clock -max 400 $trunk_outputs
set_output_delay {*}$trunk_clock -min 30 $trunk_outputs

# REGISTER RING, NORTH
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 1750 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 1750 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SCAN INPUTS
# In functional mode the scan inputs reach only the scan data pins, which
# scan_en holds deselected. They get a zero delay so that no input is left
# without one; their tester budget is timed in shift mode. With the core
# clock's 255 ps, their routes to chains across the die became the block's
# worst paths under the 800 ps crossing limit.
set scan_inputs [get_ports {scan_in[*]}]
set scan_clock [at_mean_arrival clk_core]
set_input_delay {*}$scan_clock -max 0 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
