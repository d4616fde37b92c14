# Usage: openroad -exit -no_init check_stagger.tcl, with DATABASE, CORNER (slow or fast)
# and optionally SPEF set in the environment.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# LOAD
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/${macro}_$macro_suffix.lib
}
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_db $::env(DATABASE)

set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/shift.sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# CLOCK PINS BY GROUP
# A pin belongs to group g when scan_clkg reaches it. Flops, clock gates and
# SRAM clock pins all count, and the APB flops arrive on scan_clk3.
set arrivals {}
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */A_BIST_CLK}] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set name [get_name [lindex $clocks 0]]
  if {![regexp {^scan_clk(\d)$} $name -> group]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  dict lappend arrivals $group [list [get_full_name $pin] $arrival]
}

# JUDGE
set failures 0
set means {}
foreach group {0 1 2 3} {
  if {![dict exists $arrivals $group]} {
    puts "FAIL group $group: no clock pin reached by scan_clk$group"
    incr failures
    continue
  }
  set pins [dict get $arrivals $group]
  set times [lmap entry $pins { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $group $mean
  set worst {}
  set spread 0.0
  foreach entry $pins {
    set offset [expr {abs([lindex $entry 1] - $mean)}]
    if {$offset > $spread} {
      set spread $offset
      set worst [lindex $entry 0]
    }
  }
  set verdict [expr {$spread <= 0.4 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s group %d: %5d clock pins, mean arrival %.3f ns, widest %.3f ns from the mean at %s" \
    $verdict $group [llength $pins] $mean $spread $worst]
}
foreach group {1 2 3} {
  if {![dict exists $means $group] || ![dict exists $means [expr {$group - 1}]]} {
    continue
  }
  set step [expr {[dict get $means $group] - [dict get $means [expr {$group - 1}]]}]
  set verdict [expr {$step >= 1.15 && $step <= 1.35 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s stagger %d to %d: %.3f ns between means (1.15 to 1.35 at the nominal port offsets)" \
    $verdict [expr {$group - 1}] $group $step]
}

if {$failures} {
  puts "STAGGER FAIL ($corner): $failures items"
  exit 1
}
puts "STAGGER PASS ($corner)"
