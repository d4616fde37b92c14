# Sign-off writes '|' as the divider where a flat name holds a slash, so the
# divider is taken from the SPEF header.
proc read_parasitics {spef database args} {
  if {![file readable $spef]} {
    error "SPEF $spef can't be read"
  }
  if {[file mtime $spef] < [file mtime $database]} {
    error "$spef is older than $database, so it was not extracted from it"
  }
  set header [open $spef]
  set divider /
  set design ""
  while {[gets $header line] >= 0 && ![string match {\*D_NET*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design
  }
  close $header
  if {$design ne "vpc_slice"} {
    error "$spef is the SPEF of '$design', not of vpc_slice"
  }
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /

  # Nets without loads (dummy tree loads, unread inputs) carry no parasitics
  # in any SPEF. Every other driver must be annotated.
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "can't read the parasitic annotation report: [string range $annotation 0 200]"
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
}
