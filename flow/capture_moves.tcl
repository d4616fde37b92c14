source $::env(FLOW_SCRIPTS)/clock_trees.tcl

# CAPTURE REGISTERS
# On run 24's extraction every register within 0.3 ns of a setup miss had at
# least 2.4 ns to spare behind it. The last gate of an M1 product drove 270 to
# 380 um to its capture register, and the weight table's last gate drove
# 575 um to u_regs.weight[4] (2.76 ns of slew). Such a register is moved next
# to the gate that computes its D, together with any single-load buffers in
# between, so that the long wire lies behind the register, where the next
# stage has time for it. Its clock pin moves to the nearest copy of its clock
# gate, or the nearest leaf of its tree, that drives fewer than eight pins.
# A moved register takes the stronger flop of its kind, since it now drives
# the long wire. Registers more than 600 um from their source stay, because
# sg13g2_sdfrbpq_2 would then exceed its slew limit behind them.
set capture_margin 0.3
set behind_margin 1.5
set shortest_move 50.0
set longest_move 600.0
set dbu [$block getDbUnitsPerMicron]

set moves {}
foreach register [all_registers -edge_triggered] {
  set d_pin [get_pins -quiet -of_objects $register -filter "name==D"]
  if {$d_pin eq ""} {
    continue
  }
  set slack [get_property $d_pin slack_max]
  if {$slack eq "" || $slack > $capture_margin} {
    continue
  }
  set behind [get_property [get_pins -of_objects $register -filter "direction==output"] slack_max]
  if {$behind eq "" || $behind < $behind_margin} {
    continue
  }
  set inst [sta::sta_to_db_inst $register]

  # Source of D, back through single-load buffers
  set carried {}
  set net [[$inst findITerm D] getNet]
  set source ""
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] isBlock]} {
      break
    }
    if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]] && [load_count $net] == 1} {
      lappend carried $driver_inst
      set net [[$driver_inst findITerm A] getNet]
      continue
    }
    set source $driver_inst
    break
  }
  if {$source eq ""} {
    continue
  }
  lassign [$source getLocation] sx sy
  lassign [$inst getLocation] rx ry
  set distance [expr {(abs($sx - $rx) + abs($sy - $ry)) / double($dbu)}]
  if {$distance < $shortest_move || $distance > $longest_move} {
    continue
  }
  lappend moves [list $inst $source $carried $distance $slack $behind]
}

foreach move $moves {
  lassign $move inst source carried distance slack behind
  lassign [$source getLocation] sx sy
  foreach cell [concat $carried [list $inst]] {
    $cell setLocation $sx $sy
  }
  set stronger [[ord::get_db] findMaster [regsub {_1$} [[$inst getMaster] getName] {_2}]]
  if {$stronger ne "NULL" && [string match *_1 [[$inst getMaster] getName]]} {
    $inst swapMaster $stronger
  }
  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]
  set family [clock_family [[driver_iterm $clock_net] getInst]]
  set target ""
  if {[llength $family]} {
    set target [nearest_clock_net $family $sx $sy $clock_net]
  }
  if {$target ne "" && $target ne $clock_net} {
    $clock_iterm disconnect
    $clock_iterm connect $target
  }
  puts [format "Capture register %s (%s): %.0f um to %s, %d buffers carried, D %.3f ns, behind %.3f ns, clock %s" \
    [$inst getName] [[$inst getMaster] getName] $distance [$source getName] [llength $carried] $slack $behind \
    [expr {$target eq "" || $target eq $clock_net ? "kept" : [$target getName]}]]
}
puts "Capture registers moved: [llength $moves]"
