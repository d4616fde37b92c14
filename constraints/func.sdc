# CLOCKS
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# MODE
# Functional mode: the clock muxes select core_clk and apb_clk, and every scan
# flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CORE AND APB CROSSINGS
# The APB handshake passes through two-flop synchronizers, and its address and
# data are held until the synchronized request is seen. Each crossing is
# therefore bounded instead of being timed against an edge, and hold between
# the asynchronous clocks is not checked.
# The held request (u_apb.held_*) is loaded on the APB edge that raises
# request_level, and the first core register to use it (request_valid's
# decode into row_write and response_rdata) samples three core edges after
# the synchronizer's first, so it has at least three core periods. The bound
# is two, which leaves a period for the synchronizer to resolve. Run 19's
# sign-off found 121 of its 190 setup misses on these paths at one period.
set_max_delay 14.5454 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# CORE RESET
# core_rst_n is asserted asynchronously and released through the reset
# synchronizer, so it is bounded like a crossing rather than timed to an edge.
set_max_delay 7.2727 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival core_clk]
set symbol_inputs [get_ports {sym_valid sym_first sym_data[*]}]
set_input_delay {*}$outside -max 2.9 $symbol_inputs
set_input_delay {*}$outside -min 0.0 $symbol_inputs
set_output_delay {*}$outside -max 2.9 [get_ports sym_ready]
set_output_delay {*}$outside -min 0.0 [get_ports sym_ready]

set_output_delay {*}$outside -max 3.6 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

set_input_delay {*}$outside -max 3.3 [get_ports pt_in*]
set_input_delay {*}$outside -min 0.0 [get_ports pt_in*]
set_output_delay {*}$outside -max 3.3 [get_ports pt_out*]
set_output_delay {*}$outside -min 0.0 [get_ports pt_out*]

set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_rst_n apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$outside -max 8.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 8.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs
