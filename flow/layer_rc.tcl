# WIRE PARASITICS
# The platform's values for Metal4 and Metal5 read 0.166 and 0.086 fF/um,
# where sign-off's extraction of run 19's routed block gave 0.192 and
# 0.179 fF/um (a least-squares fit over 1,947 nets, median error 15%), so
# the repairs saw long nets on Metal5 at half their load. Sign-off also
# scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one, and the estimates follow it.
set ::wire_cap_factor [dict create slow 1.12 fast 0.88]
set layer_caps {Metal1 1e-10 Metal2 1.64e-4 Metal3 1.75e-4 Metal4 1.92e-4 Metal5 1.79e-4}
set layer_resistances {Metal1 8.54576e-3 Metal2 2.53519e-3 Metal3 1.54329e-3 Metal4 6.31424e-4 Metal5 6.84051e-4}
set corners [sta::scenes]
foreach corner $corners {
  set factor [expr {[dict exists $::wire_cap_factor $corner] ? [dict get $::wire_cap_factor $corner] : 1.0}]
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach {layer cap} $layer_caps {
    set_layer_rc -layer $layer -resistance [dict get $layer_resistances $layer] \
      -capacitance [expr {$cap * $factor}] {*}$corner_args
  }
  set_wire_rc -signal -resistance 2.07259e-3 -capacitance [expr {1.73072e-4 * $factor}] {*}$corner_args
  set_wire_rc -clock -resistance 2.48603e-3 -capacitance [expr {1.44812e-4 * $factor}] {*}$corner_args

  # Cut resistances as in the technology LEF, which sign-off's extraction uses
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}] {*}$corner_args
  }
}
