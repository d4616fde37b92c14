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

set pins {}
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
puts "$output: $signals signal pins, [expr {[dict size $pins] - $signals}] supply pins, obstructions on $obstructed_layers"
