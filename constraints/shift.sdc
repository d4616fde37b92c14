# CLOCKS
# Group g shifts on scan_clkg, 1.25 ns after group g-1. The test controller
# delivers each one within 0.15 ns of its nominal phase at the block's pins.
foreach group {0 1 2 3} {
  set rise [expr {1.25 * $group}]
  create_clock -name scan_clk$group -period 20.0 -waveform [list $rise [expr {$rise + 10.0}]] \
    [get_ports "scan_clk\[$group\]"]
}
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk*]
set_clock_latency -source -early 0.0 [get_clocks scan_clk*]
set_clock_latency -source -late 0.15 [get_clocks scan_clk*]

# The functional clocks exist in this mode too, although the clock muxes keep
# them from every register.
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# MODE
# Shift mode: the clock muxes select the scan clocks, the reset synchronizers
# pass their ports straight through and every scan flop takes its scan input.
# The enable's own tree, from the last capture edge to the first shift edge,
# is timed by make scan-enable with the port free.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# STAGGERED GROUPS
# A later group must sample what an earlier group launched in the shift cycle
# before. The default capture edge from scan_clkg to a later scan_clkh is the
# one 1.25(h-g) ns after launch, so setup is moved one period on. Hold stays
# on that near edge, which is where a link from an earlier group is exposed.
foreach launch {0 1 2} {
  foreach capture {1 2 3} {
    if {$capture > $launch} {
      set_multicycle_path 2 -setup -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture]
    }
  }
}

# The functional D input of a scan flop is not selected while shifting, and
# capture uses aligned clocks, so its hold check from an earlier group is cut.
# The Liberty gives D no scan enable condition, which is why case analysis
# alone does not remove it. Two more kinds of pin get the same cut. scan_en
# holds every clock gate open through SCE, so GATE is not used, and test_mode
# holds every SRAM disabled, so its functional inputs are not used either.
# The scan data and enable pins keep their checks.
set gate_enables {}
foreach clock_pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] -filter "lib_pin_name == CLK"] {
  set gate [get_cells -of_objects $clock_pin]
  foreach clock [get_property $clock_pin clocks] {
    dict lappend gate_enables [get_name $clock] [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  }
}
foreach capture {1 2 3} {
  set unused_inputs {}
  foreach pin [all_registers -clock scan_clk$capture -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"
        || [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend unused_inputs $pin
    }
  }
  if {[dict exists $gate_enables scan_clk$capture]} {
    lappend unused_inputs {*}[dict get $gate_enables scan_clk$capture]
  }
  for {set launch 0} {$launch < $capture} {incr launch} {
    set_false_path -hold -from [get_clocks scan_clk$launch] -to $unused_inputs
  }
}

# PORT BUDGETS
# Each port meets the registers of one or more groups. An input is budgeted on
# the latest of them and an output on the earliest, so that no port path runs
# from an earlier group into a later one.
source /opt/signoff/sdc.tcl

set held {test_mode scan_en core_clk apb_clk scan_clk[0] scan_clk[1] scan_clk[2] scan_clk[3]}
set input_group {}
set output_group {}
foreach group {0 1 2 3} {
  set clock scan_clk$group
  set ends [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]]
  foreach start [get_fanin -to $ends -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      dict set input_group [get_full_name $start] $group
    }
  }
}
foreach group {3 2 1 0} {
  set clock scan_clk$group
  foreach end [get_fanout -from [all_registers -clock $clock -output_pins] -endpoints_only -flat] {
    if {[get_property $end is_port]} {
      dict set output_group [get_full_name $end] $group
    }
  }
}

# Until the chains are stitched the scan ports meet no register. Chains run
# from group 3 down to group 0, so such a port is budgeted as a chain head on
# scan_clk3 or as a chain tail on scan_clk0.
foreach port [get_ports scan_in*] {
  if {![dict exists $input_group [get_full_name $port]]} {
    dict set input_group [get_full_name $port] 3
  }
}
foreach port [get_ports scan_out*] {
  if {![dict exists $output_group [get_full_name $port]]} {
    dict set output_group [get_full_name $port] 0
  }
}

# The mean arrivals are read before any budget is set, so that the clocks are
# timed once rather than once for each group.
set outside_by_group {}
foreach group {0 1 2 3} {
  dict set outside_by_group $group [at_mean_arrival scan_clk$group]
}
foreach group {0 1 2 3} {
  set outside [dict get $outside_by_group $group]
  set inputs [dict keys [dict filter $input_group value $group]]
  set outputs [dict keys [dict filter $output_group value $group]]
  set inputs [lmap name $inputs { expr {$name in $held ? [continue] : $name} }]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 8.0 [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 8.0 [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
  }
}
