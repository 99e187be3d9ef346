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
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $::env(CLOCK_LEVELS_ODB)
read_spef $::env(CLOCK_LEVELS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_LEVELS_SDC)
set_propagated_clock [all_clocks]

# Nominal delays, as the skew is measured.
unset_timing_derate
source $::env(FLOW_DIR)/clock_levels.tcl
::write_clock_levels
