set corner $::env(CORNER)
set database $::env(DATABASE)
set output $::env(OUTPUT)

# LIBRARIES AND DATABASE
# One corner a session. With several corners loaded, the fast view takes the
# slow corner's clock-to-output, which hides hold misses at the chip.
foreach lib $::env(LIBERTY_FILES) {
  if {![file readable $lib]} {
    error "Liberty file $lib can't be read"
  }
  read_liberty $lib
}
if {![file readable $database]} {
  error "DATABASE names $database, which can't be read"
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne "vpc_slice"} {
  error "$database holds [$block getName], not vpc_slice"
}

# An SRAM without its view would drop out of the model with its paths.
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      error "no Liberty cell for the macro [$master getName] at the $corner corner"
    }
  }
}

# PARASITICS
# Sign-off writes '|' as the divider where a flat name holds a slash, so the
# divider is taken from the SPEF header.
set spef [string trim $::env(SPEF)]
if {$spef ne ""} {
  if {![file readable $spef]} {
    error "SPEF names $spef, which can't be read"
  }
  if {[file mtime $spef] < [file mtime $database]} {
    error "$spef is older than $database, so it was not extracted from it"
  }
  set header [open $spef]
  set divider /
  while {[gets $header line] >= 0 && ![string match {\*D_NET*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $header
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted ([file tail $spef])"

  # Nets without loads (dummy tree loads, unread inputs) carry no parasitics
  # in any SPEF. Every other driver must be annotated.
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "can't read the parasitic annotation report"
  }
  set missing {}
  foreach name [lrange [split [string trim $annotation] \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [sta::find_pin $name]]
    if {$net in {"" NULL}} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded nets have no parasitics in $spef, among them those driven by [join [lrange $missing 0 4] {, }]"
  }
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
  puts "NOTE: $corner view rests on the placement estimate, not on extracted parasitics"
}

# FUNCTIONAL CONSTRAINTS
# The ports get no driving cell here. write_timing_model adds a port's driver
# to every arc from that port, so a driver on core_clk would lengthen every
# clock-to-output arc and one on a data input would shorten its hold arcs,
# which hides hold misses at the chip. The chip times its own drivers against
# the pin capacitances of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Source latency belongs to the chip, not to the model.
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name vpc_slice_$corner -cell_name vpc_slice $output.part

# PORTS IN THE VIEW
# Every signal port of the block must appear as a pin of the model, and both
# functional clocks must relate to checks and clocked outputs.
set model [open $output.part]
set text [read $model]
close $model
set model_pins {}
foreach {-> name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
  dict set model_pins [string map {\\ {}} $name] 1
}
set missing {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  if {![dict exists $model_pins [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "$output.part lacks [llength $missing] of the $ports block ports, among them [join [lrange $missing 0 4] {, }]"
}
foreach clock {core_clk apb_clk} {
  foreach kind {setup_rising hold_rising rising_edge} {
    set count [regexp -all "related_pin\\s*:\\s*\"?$clock\"?\\s*;\\s*\[^\}\]*timing_type\\s*:\\s*\"?$kind\\M" $text]
    if {!$count} {
      error "$output.part has no $kind arc on $clock"
    }
    puts [format "%-6s %-8s %-13s %5d arcs" $corner $clock $kind $count]
  }
}

# SUPPLY PINS
# The model lists the supply ports as plain inputs. They are written as
# supply pins at the corner's voltage, as the SRAM views give theirs.
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;[^\n]*} $text nominal_line indent voltage]} {
  error "$output.part gives no nominal voltage"
}
set voltage_maps {}
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set type [dict get {POWER primary_power GROUND primary_ground} $use]
  set level [expr {$use eq "POWER" ? $voltage : 0.0}]
  set pattern [format {\n(\s*)pin\("?%s"?\)\s*\{[^{}]*\}} $name]
  set supply "\n\\1pg_pin(\"$name\") \{\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1\}"
  if {![regsub $pattern $text $supply text]} {
    error "$output.part has no plain pin for the supply port $name"
  }
  append voltage_maps "\n${indent}voltage_map ($name, $level);"
}
set text [string map [list $nominal_line $nominal_line$voltage_maps] $text]

# GENERATOR LINE AND PARASITICS
set model [open $output w]
puts $model "/* Generated by scripts/handoff/timing_model.tcl from [file tail $database], func mode, $corner corner, $parasitics */"
puts -nonewline $model $text
close $model
file delete $output.part

# READ BACK
read_liberty $output
puts "$output: $ports ports, $parasitics"
