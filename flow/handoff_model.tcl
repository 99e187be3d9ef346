foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# PARASITICS
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "HANDOFF: no SPEF given, parasitics estimated from placement"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name sopt_tracker $::env(HANDOFF_OUT)
