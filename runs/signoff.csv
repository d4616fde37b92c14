name,figure,value
vpc_slice,bench_cycles_per_symbol,2048
vpc_slice,bench_peak_from_ns,140142
vpc_slice,bench_peak_to_ns,214499
vpc_slice,cell_area_um2,874766
vpc_slice,core_area_um2,3.20688e+06
vpc_slice,die_area_um2,3.2903e+06
vpc_slice,excepted_endpoints,3736
vpc_slice,exceptions,12
vpc_slice,hold_slack_ns,0.033493
vpc_slice,max_delays_ns,21.8181
vpc_slice,multicycles,2
vpc_slice,period_ns,7.2727
vpc_slice,power_mw,104.345
vpc_slice,setup_slack_ns,0.087845
vpc_slice,synth_cells,43429
vpc_slice,timed_endpoints,29717
vpc_slice,wire_length_um,3.82373e+06
