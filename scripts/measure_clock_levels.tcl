foreach name {CLOCK_LEVELS_CORNER CLOCK_LEVELS_ODB CLOCK_LEVELS_SPEF CLOCK_LEVELS_SDC CLOCK_LEVELS_OUT PLATFORM_DIR FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_LEVELS_CORNER)
if {$corner ni {SS TT FF}} {
  puts "ERROR: corner $corner is not one of SS, TT and FF"
  exit 1
}

# DESIGN
source [file join [file dirname [info script]] liberty_files.tcl]
foreach path [::corner_liberty_files $::env(PLATFORM_DIR) $corner] { read_liberty $path }
read_db $::env(CLOCK_LEVELS_ODB)
# A database before routing is read with the flow's placement estimate.
if {$::env(CLOCK_LEVELS_SPEF) eq "placement"} {
  source $::env(FLOW_DIR)/extraction_fit.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_LEVELS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_LEVELS_SDC)
set_propagated_clock [all_clocks]

# Nominal delays, as the skew is measured.
unset_timing_derate
source $::env(FLOW_DIR)/clock_levels.tcl
::write_clock_levels
