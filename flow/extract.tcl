# EXTRACTION
# One rule file serves every corner, and its capacitance is scaled for each
# as sign-off scales it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Each adjust_rc scales the extraction as it came from the rules.
foreach corner [sta::scenes] {
  set factor [expr {[dict exists $::wire_cap_factor $corner] ? [dict get $::wire_cap_factor $corner] : 1.0}]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef $::env(OBJECTS_DIR)/${::extract_stem}_$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
}
