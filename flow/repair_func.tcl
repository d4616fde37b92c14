# Where the repair splits a net, the new nets have no extracted parasitics.
# In run 10 this repair put a sg13g2_buf_1 on bank 0's write data, which then
# drove the channel at 0.92 ns of slew in the flow's own extraction and
# 1.01 ns in sign-off's (limit 0.595 ns). The smallest buffer is therefore
# kept out of these repairs, and design rules are repaired with a margin.
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_design -slew_margin 20 -cap_margin 20 -verbose
if {![info exists ::setup_repair_args]} {
  set ::setup_repair_args {}
}
repair_timing -setup -repair_tns 100 -max_buffer_percent 2 -verbose {*}$::setup_repair_args
unset_dont_use [get_lib_cells */sg13g2_buf_1]
