# Parasitics of the routed wires, written to a file and read at both corners.
proc ::read_routed_parasitics {spef} {
  if {![info exists ::routed_process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::routed_process_corner 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
