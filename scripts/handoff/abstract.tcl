set database $::env(DATABASE)
set output $::env(OUTPUT)

if {![file readable $database]} {
  error "DATABASE names $database, which can't be read"
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne "vpc_slice"} {
  error "$database holds [$block getName], not vpc_slice"
}

# ABSTRACT
# Every routing layer that the block uses is obstructed whole, so the chip
# routes nothing through it below TopMetal2.
write_abstract_lef -bloat_occupied_layers $output.part

# PINS AND OBSTRUCTIONS
set lef [open $output.part]
set text [read $lef]
close $lef

set signal_layers {Metal2 Metal3 Metal4 Metal5}
set supply_layers {TopMetal1}
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set failures {}

if {![regexp {\n\s*MACRO\s+vpc_slice\s*\n} $text]} {
  lappend failures "no MACRO vpc_slice"
}
if {[regexp {\mTopMetal2\M} $text]} {
  lappend failures "TopMetal2 is named, but it belongs to the chip"
}

if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
  lappend failures "no SIZE"
  set width 0
  set height 0
}

set pins {}
set shapes {}
set obstructions {}
set section ""
foreach line [split $text \n] {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set section pin
      set name [lindex $words 1]
      dict set pins $name {}
    }
    OBS {
      set section obstruction
    }
    END {
      if {($section eq "pin" && [lindex $words 1] eq $name)
          || ($section eq "obstruction" && [llength $words] == 1)} {
        set section ""
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT - POLYGON {
      if {$section eq "pin"} {
        dict lappend pins $name $layer
        if {[lindex $words 0] eq "RECT"} {
          dict lappend shapes $name [lrange $words 1 4]
        }
      } elseif {$section eq "obstruction"} {
        dict set obstructions $layer 1
      }
    }
  }
}

set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    lappend failures "no PIN $name"
    continue
  }
  set rectangles [llength [dict get $pins $name]]
  set layers [lsort -unique [dict get $pins $name]]
  set allowed [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layers : $signal_layers}]
  if {!$rectangles} {
    lappend failures "PIN $name has no shape"
  }
  foreach layer $layers {
    if {$layer ni $allowed} {
      lappend failures "PIN $name is on $layer, outside $allowed"
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    puts "supply pin $name: $rectangles shapes on $layers"
  } else {
    incr signals
  }
}
# EDGES
# A signal pin must reach the block's edge on the side that the floorplan
# gives its interface.
proc expected_side {name} {
  switch -glob -- $name {
    pt_in* { return west }
    pt_out* { return east }
    out_* { return south }
    default { return north }
  }
}
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ![dict exists $shapes $name]} {
    continue
  }
  set found {}
  foreach rectangle [dict get $shapes $name] {
    lassign $rectangle left bottom right top
    if {$left == 0} { lappend found west }
    if {$right == $width} { lappend found east }
    if {$bottom == 0} { lappend found south }
    if {$top == $height} { lappend found north }
  }
  set expected [expected_side $name]
  if {$expected ni $found} {
    lappend failures "PIN $name lies on '[lsort -unique $found]', not on the $expected edge"
  }
  dict incr sides $expected
}

# SUPPLY TAPS
# The taps are the sign-off supply sources of the limits file, one square pin
# centred on each.
set limits [open $::env(LIMITS)]
set limits_text [read $limits]
close $limits
foreach net {VDD VSS} {
  if {![regexp [format {\nsources\.%s\s*=\s*(\[[^\n]*)} $net] $limits_text -> list]} {
    lappend failures "$::env(LIMITS) gives no sources.$net"
    continue
  }
  set taps [regexp -all -inline {\[\s*"TopMetal1"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list]
  set centres {}
  foreach rectangle [expr {[dict exists $shapes $net] ? [dict get $shapes $net] : {}}] {
    lassign $rectangle left bottom right top
    lappend centres [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
  }
  if {[llength $taps] / 3 != 5 || [llength $centres] != 5} {
    lappend failures "$net has [llength $centres] pin shapes for [expr {[llength $taps] / 3}] taps in the limits, not five each"
  }
  foreach {-> x y} $taps {
    set matched [lmap centre $centres {
      expr {abs([lindex $centre 0] - $x) < 0.01 && abs([lindex $centre 1] - $y) < 0.01 ? 1 : [continue]}
    }]
    if {[llength $matched] != 1} {
      lappend failures "$net tap at ($x, $y) has [llength $matched] pins centred on it"
    } else {
      puts "supply tap $net ($x, $y)"
    }
  }
}

if {[dict size $pins] != [llength [$block getBTerms]]} {
  lappend failures "[dict size $pins] pins in the abstract for [llength [$block getBTerms]] block ports"
}

foreach layer $obstructed_layers {
  if {![dict exists $obstructions $layer]} {
    lappend failures "no obstruction on $layer"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  error "$output.part: [llength $failures] faults"
}
file rename -force $output.part $output
puts "$output: $signals signal pins ([join [lmap {side count} $sides { string cat "$count $side" }] {, }]), [expr {[dict size $pins] - $signals}] supply pins at the taps, obstructions on $obstructed_layers"
