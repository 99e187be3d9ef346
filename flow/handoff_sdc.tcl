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
# Port budgets are taken against the built tree, as in the flow after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_OUT)

# UNITS
# write_sdc gives numbers in the units of the source but no set_units line, so the source's
# line goes first.
set source [open $::env(HANDOFF_MODE_SDC)]
set units [lsearch -all -inline -regexp [split [read $source] "\n"] {^set_units }]
close $source
set written [open $::env(HANDOFF_OUT)]
set body [read $written]
close $written
set written [open $::env(HANDOFF_OUT) w]
puts $written [join $units "\n"]
puts -nonewline $written $body
close $written
