# DRIVE BUFFERS
# On the routed extraction the resizer sizes gates but splits no net: in run
# 24c's functional round every buffering move on the worst paths failed
# (RSZ-0075), and sign-off then found an xnor2_1 driving 71 fF at 0.93 ns of
# slew in bank 0's M1 products and o21ai_1 gates driving the weight table's
# registers at up to 2.2 ns. On every path within the margin, a driver whose
# output slews slower than the limit below gets a stronger size of its own
# kind where the library has one, and otherwise a buffer beside it that takes
# over the net. A driver next to its loads is left, because there the slew
# comes from the gate's own load and a buffer would only add a stage. Hold
# delay cells and clock gates are left too.
# The last reroute moved run 24d's worst path by 0.13 ns, where the
# transport register and the buf_2 after it slewed at 0.38 and 0.44 ns, and
# in run 24g a buf_2 behind transport[12] drove 101 fF at 0.33 ns, so the
# limit is 0.3 ns.
set drive_margin 0.3
set drive_slew 0.3
set drive_span 60.0
set dbu [$block getDbUnitsPerMicron]

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc note_driver {pin slew slack} {
  upvar drivers drivers
  set name [get_full_name $pin]
  if {[dict exists $drivers $name]} {
    return
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set master [[$iterm getInst] getMaster]
  if {[$net getBTermCount] || [$net getSigType] eq "CLOCK" || [$master isBlock]
      || [string match sg13g2_dlygate* [$master getName]] || [string match sg13g2_slgcp* [$master getName]]} {
    return
  }
  dict set drivers $name [list $iterm $slew $slack]
}

set drivers {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $drive_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    if {[get_property $pin slew_max] >= $drive_slew} {
      note_driver $pin [get_property $pin slew_max] [get_property $path slack]
    }
  }
}

# SRAM inputs
# The SRAMs' data inputs allow 0.595 ns at slow. Run 24d's reroute took
# bank 0's A_DIN[54] from under the design repair's margin to 0.612 ns,
# behind a buf_2 with eight macro pins, so the driver of every macro input
# that slews over two thirds of that is treated alike, whatever its slack.
set macro_slew 0.4
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      utl::error FLW 930 "No timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew < $macro_slew} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      note_driver $driver $slew [get_property $pin slack_max]
    }
  }
}

set resized 0
set buffered 0
dict for {name entry} $drivers {
  lassign $entry iterm slew slack
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set master [[$inst getMaster] getName]
  set span [expr {[net_span $net] / double($dbu)}]
  set action kept
  if {[regexp {^(.*)_([12])$} $master -> kind size]} {
    set stronger ""
    foreach candidate [expr {[string match sg13g2_buf* $kind] ? {4 8} : {2 4}}] {
      if {$candidate > $size && [[ord::get_db] findMaster ${kind}_$candidate] ne "NULL"} {
        set stronger ${kind}_$candidate
        break
      }
    }
    if {$stronger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      set action "resized to $stronger"
      incr resized
    }
  }
  if {$action eq "kept" && $span > $drive_span} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name drive_buffer
    set action "buffered"
    incr buffered
  }
  puts [format "Drive %-56s %-18s slew %.3f slack %+.3f span %5.0f um: %s" $name $master $slew $slack $span $action]
}
puts "Drive repairs: $resized resized, $buffered buffered, [dict size $drivers] slow drivers"
