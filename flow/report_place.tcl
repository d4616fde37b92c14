set mode $::env(FLOW_MODE)
set report_file $::env(REPORTS_DIR)/place_timing_$mode.txt
file delete $report_file

# LOAD
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

# A warning while the constraints are read means that a name matched nothing
# or a command was refused, and either stops the flow.
utl::teeStringBegin
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^.*\[WARNING STA-.*$} $sdc_log]
if {[llength $sdc_warnings]} {
  utl::error FLW 910 "$mode.sdc: [llength $sdc_warnings] warnings\n[join $sdc_warnings \n]"
}
estimate_parasitics -placement

# SETUP CHECKS
# Unclocked registers, loops and unconstrained endpoints each stop the flow.
# The timer lists an endpoint that only a set_max_delay from an asynchronous
# input reaches as unconstrained, so an endpoint fails here only when no
# path reaches it.
proc setup_findings {flags} {
  set names {}
  foreach finding [sta::check_timing_cmd {*}$flags] {
    lappend names {*}[lrange $finding 1 end]
  }
  return $names
}
set unclocked [setup_findings {0 0 0 1 0 0 0}]
set loops [setup_findings {0 0 0 0 0 1 0}]
set loose {}
foreach name [setup_findings {0 0 0 0 1 0 0}] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  if {![llength [find_timing_paths -to $pin -path_delay max]]} {
    lappend loose $name
  }
}
if {[llength $unclocked] || [llength $loops] || [llength $loose]} {
  utl::error FLW 911 "check_setup in $mode: [llength $unclocked] unclocked register pins,\
    [llength $loops] loops, [llength $loose] unconstrained endpoints\n[join [concat $unclocked $loops $loose] \n]"
}

# LEGALITY AND SUPPLY
check_placement -verbose

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax] || [$box xMin] % 5 || [$box yMin] % 5} {
    utl::error FLW 912 "Macro [$macro getName] lies outside the core or off the manufacturing grid"
  }
  foreach neighbour $macros {
    set other [$neighbour getBBox]
    if {$neighbour ne $macro && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      utl::error FLW 913 "Macro [$macro getName] overlaps [$neighbour getName]"
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
proc worst_paths {count args} {
  set paths [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set paths [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
  return [lrange $paths 0 [expr {$count - 1}]]
}

proc path_line {path} {
  return [format "%9.3f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $report_file.part w]
puts $report "Placed timing, mode $mode, estimated placement parasitics, ideal clocks (flow/report_place.tcl)\n"

if {$mode eq "func"} {
  puts $report [format "Setup at slow: WNS %.3f ns, TNS %.3f ns" \
    [expr {min(0.0, [sta::worst_slack -corner slow -max])}] [sta::total_negative_slack -corner slow -max]]
  puts $report [format "Hold at fast: WNS %.3f ns, TNS %.3f ns\n" \
    [expr {min(0.0, [sta::worst_slack -corner fast -min])}] [sta::total_negative_slack -corner fast -min]]

  puts $report "Worst 20 setup endpoints at slow (slack, startpoint, endpoint)"
  foreach path [worst_paths 20 -path_delay max -corner slow] {
    puts $report [path_line $path]
  }
  close $report

  set worst [lindex [worst_paths 1 -path_delay max -corner slow] 0]
  report_checks -path_delay max -corner slow -through [get_property $worst startpoint] \
    -to [get_property $worst endpoint] -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 >> $report_file.part

  set report [open $report_file.part a]
  puts $report "\nPaths from scan_in in functional mode (none expected)"
  close $report
  report_checks -from [get_ports scan_in*] -path_delay min_max -unconstrained >> $report_file.part
} else {
  puts $report "Worst slack by clock pair (launch, capture, setup at slow, hold at fast, hold at slow)"
  set clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
  foreach launch $clocks {
    foreach capture $clocks {
      set slacks {}
      foreach {delay corner} {max slow min fast min slow} {
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
          -path_delay $delay -corner $corner -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
      }
      puts $report [format "%-10s %-10s %9s %9s %9s" $launch $capture {*}$slacks]
    }
  }

  puts $report "\nWorst 10 hold endpoints at fast"
  foreach path [worst_paths 10 -path_delay min -corner fast] {
    puts $report [path_line $path]
  }
  puts $report "\nscan_en to a G0 scan enable pin at slow"
  close $report
  set group0 [lmap pin [all_registers -clock scan_clk0 -data_pins] {
    expr {[get_property $pin lib_pin_name] eq "SCE" ? $pin : [continue]}
  }]
  report_checks -from [get_ports scan_en] -to $group0 -path_delay max -corner slow -digits 3 >> $report_file.part
}

file rename -force $report_file.part $report_file
