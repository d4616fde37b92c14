source $::env(PROJECT_DIR)/constraints/func.sdc

# SCAN ENABLE
# The flow times scan_en against the core clock, so that its tree to every
# scan flop and clock gate is built and sized like any other net. Held at 0 as
# in func, the net would keep one driver for all of them. Shift leaves it
# 8.25 ns after its budget, and the flow allows 1.0 ns less than the core
# period, because the fan-out tree of small buffers loses about 1 ns from
# placement to sign-off. In run 17 group 0's clock gates read +0.983 ns on the
# tree database and -0.093 ns at sign-off, and with this margin the tree
# stage gave them +1.834 ns.
# Once the tree is built the budget counts from the mean arrival, as the
# other ports do, or hold repair would pad the whole enable tree by the
# insertion delay.
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 1.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
