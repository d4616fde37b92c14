set sdc $::env(SDC)

foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# A fresh session without the project's procedures. An object that the file
# names but the netlist lacks is only a warning in the timer, so the target
# fails on any warning in this log.
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
  error "the project's SDC procedures are loaded"
}
read_sdc $sdc
set clocks [lmap clock [all_clocks] { get_name $clock }]
set file [open $sdc]
set references [regexp -all {\-reference_pin} [read $file]]
close $file
puts "$sdc: read alone, clocks [join [lsort $clocks] {, }], $references delays on a reference pin"
