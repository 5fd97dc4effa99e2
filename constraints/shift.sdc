# units: ps and fF, as the ASAP7 Liberty

# clocks
# the tester shifts both domains at 100 MHz, each on its own chains
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 26 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macros have a typical view only, so they take twice the derate
set memories [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories

# shift mode
# scan_en is held high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# the tester holds rst_n inactive while it shifts
set_case_analysis 1 [get_ports rst_n]
# the tester holds presetn inactive while it shifts
set_case_analysis 1 [get_ports presetn]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# each output drives an input register of the neighbour through about 20 um of wire
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# scan ports
# chains 0 to 15 hold the clk domain and chain 16 the pclk domain
# the tester takes a fifth of the period each way
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_side -max 2000 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 2000 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$apb_side -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_side -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[16]}]

# functional ports keep their functional budgets
set client_inputs [get_ports {client_valid client_data[*] client_tag[*] client_tag_valid[*]}]
set_input_delay {*}$core_side -max 350 $client_inputs
set_input_delay {*}$core_side -min 0 $client_inputs
set_output_delay {*}$core_side -max 390 [get_ports client_ready]
set_output_delay {*}$core_side -min 0 [get_ports client_ready]
set_input_delay {*}$core_side -max 435 [get_ports line_ready]
set_input_delay {*}$core_side -min 0 [get_ports line_ready]
set line_outputs [get_ports {line_valid line_data[*] line_mf_start line_map_switch}]
set_output_delay {*}$core_side -max 390 $line_outputs
set_output_delay {*}$core_side -min 0 $line_outputs
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay {*}$apb_side -max 4000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# clock domain crossing
# the domains stay asynchronous while shifting, and the data pins of the crossing keep the functional bound of one
# core period, which is the speed grade's (870 ps at 1.15 GHz, 800 ps at 1.25 GHz)
# CORE_PERIOD is set by each grade's sign-off configuration and by the flow's make file, and without it these
# constraints do not load
set core_period $::env(CORE_PERIOD)
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
# the same bound holds from clk to pclk
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period

# the first synchronizer stages sample an asynchronous toggle, so hold is not checked into them
set_false_path -hold -to [get_pins *sync_first*/D]

# apb request into the core
set request_fields [get_cells {u_apb.request_address* u_apb.request_write* u_apb.request_wdata*}]
set core_request [get_cells {u_regs.register_address* u_regs.register_write* u_regs.register_wdata*}]
# the request fields are qualified by the synchronized request toggle, as in the functional mode, so hold is not
# checked on them
set_false_path -hold -from $request_fields -to $core_request

# core response to the apb side
set response_fields [get_cells {u_regs.response_rdata* u_regs.response_error*}]
set apb_response [get_cells {u_apb.apb_rdata* u_apb.apb_slverr*}]
# as in the functional mode, the response fields change only on the edge at which the acknowledge toggles and stand
# still while that toggle crosses, so hold is not checked on them
set_false_path -hold -from $response_fields -to $apb_response
