# CLOCKS
# For a capture pulse the test controller aligns the four scan clocks within
# 0.15 ns at the block's pins. They share one waveform here, and the 0.15 ns
# is source latency, so that hold sees it between any two groups.
# The flow's hold repair sets capture_period to the core clock's period, so
# that the buffers it adds keep the functional setup of the same paths.
if {![info exists ::capture_period]} {
  set ::capture_period 20.0
}
foreach group {0 1 2 3} {
  create_clock -name scan_clk$group -period $::capture_period \
    -waveform [list 0.0 [expr {$::capture_period / 2}]] [get_ports "scan_clk\[$group\]"]
}
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk*]
set_clock_latency -source -early 0.0 [get_clocks scan_clk*]
set_clock_latency -source -late 0.15 [get_clocks scan_clk*]

# The functional clocks are defined as in shift, and the clock muxes keep
# them from every register.
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# MODE
# Capture: the clock muxes select the scan clocks, and every scan flop and
# clock gate takes its functional input. No exception of the shift mode
# applies, so the D pins and the clock gates' GATE pins are checked from
# every group.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With scan_en low the flops take D, and their scan-data pins are not used.
# The timer keeps the SCD checks with SCE held low, so their hold is cut here.
# The shift analysis times every chain link.
set_false_path -hold -to [get_pins */SCD]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
# The ports keep their shift budgets in capture, and the shift analysis times
# them already, so here they carry no delay.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
