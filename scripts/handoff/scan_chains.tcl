set project [file normalize [file dirname [info script]]/../..]
source $project/flow/scan_groups.tcl
set database $::env(DATABASE)
set chains_output $::env(CHAINS_OUTPUT)
set groups_output $::env(GROUPS_OUTPUT)

read_db $database
set block [ord::get_db_block]

# The database escapes the brackets of flattened register names, and the
# netlist and the timer do not.
proc plain {name} {
  string map {\\ {}} $name
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[plain [$inst getName]] drives no net"
}

# Loads of a net as {port NAME} or {pin ITERM}, looking through the buffers
# and delay cells that hold repair put on it.
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# GROUPS
set group_of {}
set clock_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set mux [clock_root [$inst findITerm CLK]]
  if {$mux eq ""} {
    error "[plain [$inst getName]] hangs from no clock mux"
  }
  set group [shift_group $mux]
  dict set group_of [plain [$inst getName]] $group
  dict set clock_of [plain [$inst getName]] "scan_clk\[$group\]"
}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dl)} $master] && ![string match sg13g2_dlygate* $master]
      && ![dict exists $group_of [plain [$inst getName]]]} {
    lappend unscanned "[plain [$inst getName]] ($master)"
  }
}
if {[llength $unscanned]} {
  error "[llength $unscanned] flops or latches are not scan flops, among them [join [lrange $unscanned 0 4] {, }]"
}

# CHAINS
# Each chain is followed from its scan_in port through the test-mode gate,
# flop by flop along SCD and Q, to the gate in front of a scan_out port.
set chains {}
set position_of {}
for {set index 0} {$index < 16} {incr index} {
  set port "scan_in\[$index\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on the port $port"
  }
  set heads [loads_through_buffers [$bterm getNet]]
  if {[llength $heads] != 1 || [lindex $heads 0 0] ne "pin"} {
    error "$port has [llength $heads] loads, not the one test-mode gate"
  }
  set net [output_of [[lindex $heads 0 1] getInst]]
  set flops {}
  set tail ""
  while {$tail eq ""} {
    set links {}
    foreach load [loads_through_buffers $net] {
      lassign $load kind link
      if {$kind eq "pin" && ([[$link getMTerm] getName] eq "SCD"
          || [string match u_scan_out_gate* [[$link getInst] getName]])} {
        lappend links $load
      }
    }
    if {[llength $links] != 1} {
      error "chain from $port: [llength $links] loads after position [llength $flops]"
    }
    set link [lindex $links 0 1]
    set inst [$link getInst]
    set name [plain [$inst getName]]
    if {[[$link getMTerm] getName] eq "SCD"} {
      if {[dict exists $position_of $name]} {
        error "$name is reached twice, from $port and earlier"
      }
      dict set position_of $name [list $index [llength $flops]]
      lappend flops $name
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set ends [loads_through_buffers [output_of $inst]]
    if {[llength $ends] != 1 || [lindex $ends 0 0] ne "port" || ![string match scan_out* [lindex $ends 0 1]]} {
      error "chain from $port ends at $name, which drives no scan_out port alone"
    }
    set tail [lindex $ends 0 1]
  }
  lappend chains [list $port $tail $flops]
}
if {[dict size $position_of] != [dict size $group_of]} {
  error "[dict size $position_of] of the [dict size $group_of] scan flops lie on a chain"
}

# FLOW RECORD
# The stitching script's own list must agree flop for flop.
set record [open $::env(FLOW_CHAINS)]
set recorded 0
while {[gets $record line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position group flop
  set flop [plain $flop]
  if {![dict exists $position_of $flop] || [dict get $position_of $flop] ne [list $chain $position]
      || [dict get $group_of $flop] != $group} {
    error "$::env(FLOW_CHAINS) places $flop at chain $chain, position $position, group $group, unlike the database"
  }
  incr recorded
}
close $record
if {$recorded != [dict size $position_of]} {
  error "$::env(FLOW_CHAINS) lists $recorded flops, the database chains [dict size $position_of]"
}

# CHAIN FILE
set out [open $chains_output.part w]
puts $out "# Generated by scripts/handoff/scan_chains.tcl from [file tail $database]"
puts $out "# Shift with test_mode and scan_en high, each flop on the scan clock of its"
puts $out "# group. Position 0 is the flop next to scan_in, and the flop at the highest"
puts $out "# position drives scan_out through the test-mode gate."
set index 0
foreach chain $chains {
  lassign $chain head tail flops
  set counts {3 0 2 0 1 0 0 0}
  foreach flop $flops {
    dict incr counts [dict get $group_of $flop]
  }
  set groups [lmap {group count} $counts { expr {$count ? "G$group:$count" : [continue]} }]
  puts $out ""
  puts $out "chain $index scan_in $head scan_out $tail length [llength $flops] groups [join $groups ,]"
  set position 0
  foreach flop $flops {
    puts $out "  $position [dict get $group_of $flop] $flop"
    incr position
  }
  incr index
}
close $out
file rename -force $chains_output.part $chains_output

# GROUP FILE
set out [open $groups_output.part w]
puts $out "# Generated by scripts/handoff/scan_chains.tcl from [file tail $database]"
puts $out "# flop group clock chain position"
foreach flop [lsort -dictionary [dict keys $group_of]] {
  lassign [dict get $position_of $flop] chain position
  puts $out "$flop [dict get $group_of $flop] [dict get $clock_of $flop] $chain $position"
}
close $out
file rename -force $groups_output.part $groups_output

set sizes [lmap group {0 1 2 3} { llength [dict keys [dict filter $group_of value $group]] }]
set lengths [lmap chain $chains { llength [lindex $chain 2] }]
puts "$chains_output: [llength $chains] chains of [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths] flops"
puts "$groups_output: [dict size $group_of] flops, groups 0 to 3 of [join $sizes {, }]"
