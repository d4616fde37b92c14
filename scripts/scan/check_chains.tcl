set project [file normalize [file dirname [info script]]/../..]
source $project/flow/scan_groups.tcl
set failures 0

proc judge {item passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

proc spread {counts} {
  set average [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
  set worst 0.0
  foreach count $counts {
    set worst [expr {max($worst, abs($count - $average) / $average)}]
  }
  return [list $average [expr {100.0 * $worst}]]
}

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# GROUPS
set group_of {}
set sizes {0 0 1 0 2 0 3 0}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set mux [clock_root [$inst findITerm CLK]]
  if {$mux eq ""} {
    judge group 0 "[$inst getName] hangs from no clock mux"
    continue
  }
  set group [shift_group $mux]
  dict set group_of [$inst getName] $group
  dict incr sizes $group
}
lassign [spread [dict values $sizes]] average worst
judge group_sizes [expr {$worst <= 5.0}] \
  [format "G0 to G3: %s flops, %.1f%% from their mean of %.0f at most" [join [dict values $sizes] " "] $worst $average]

# CHAINS
# A link may pass through buffers that hold repair put on it.
proc next_links {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([string match u_scan_out_gate* [$inst getName]] && $pin eq "A")} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set lengths {}
set visited {}
set backward 0
set ends_on_first_stage 0
for {set index 0} {$index < 16} {incr index} {
  set head [$block findInst u_scan_in_gate$index]
  if {$head eq "NULL" || [[$head findITerm X] getNet] eq "NULL"} {
    judge chain_$index 0 "no scan_in gate or no net on its output"
    continue
  }
  set net [[$head findITerm X] getNet]
  set length 0
  set previous ""
  set tail ""
  while {1} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      judge chain_$index 0 "[llength $links] scan inputs after position $length"
      break
    }
    set inst [[lindex $links 0] getInst]
    set name [$inst getName]
    if {[string match u_scan_out_gate* $name]} {
      set tail $name
      break
    }
    if {[dict exists $visited $name]} {
      judge chain_$index 0 "$name is reached twice"
      break
    }
    dict set visited $name $index
    set group [dict get $group_of $name]
    if {$previous ne "" && $group > [dict get $group_of $previous]} {
      puts "     chain $index position $length: $previous (G[dict get $group_of $previous]) into $name (G$group)"
      incr backward
    }
    set previous $name
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$tail ne "u_scan_out_gate$index"} {
    judge chain_$index 0 "ends at '$tail'"
  }
  if {[regexp {_sync\.stage1} $previous]} {
    incr ends_on_first_stage
  }
  lappend lengths $length
}

lassign [spread $lengths] average worst
judge chain_lengths [expr {[llength $lengths] == 16 && $worst <= 5.0}] \
  [format "%d chains of %s flops, %.1f%% from their mean at most" [llength $lengths] [join [lsort -integer -unique $lengths] " to "] $worst]
judge link_order [expr {$backward == 0}] "$backward links from an earlier group into a later one"
judge chain_ends [expr {$ends_on_first_stage == 0}] "$ends_on_first_stage chains end on a synchronizer's first stage"
judge coverage [expr {[dict size $visited] == [dict size $group_of]}] \
  "[dict size $visited] of [dict size $group_of] scan flops on a chain"

if {$failures} {
  puts "$failures scan checks failed"
  exit 1
}
puts "Every scan check passed"
