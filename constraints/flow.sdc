source $::env(PROJECT_DIR)/constraints/func.sdc

# SCAN ENABLE
# The flow times scan_en against the core clock, so that its tree to every
# scan flop and clock gate is built and sized like any other net. Held at 0 as
# in func, the net would keep one driver for all of them. The whole core
# period is less than the 8.25 ns that shift leaves it after its budget.
# Once the tree is built the budget counts from the mean arrival, as the
# other ports do, or hold repair would pad the whole enable tree by the
# insertion delay.
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
