foreach name {PLATFORM_DIR FLOW_DIR CLOCK_ECO_ODB CLOCK_ECO_SPEF CLOCK_ECO_OUT CLOCK_SIZING_BAND FUNC_SDC SHIFT_SDC RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 950 "$name is not set" }
}
set out_dir $::env(CLOCK_ECO_OUT)
file mkdir $out_dir

# LIBRARIES AND DESIGN
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $kit_corner]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
read_db $::env(CLOCK_ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOCK_ECO_SPEF)
}

source $::env(FLOW_DIR)/test_trees.tcl
source $::env(FLOW_DIR)/clock_sizing.tcl
set summary [::mode_slack_lines "routed slack before"]
report_check_types -max_slew -max_capacitance -violators > $out_dir/limits_before.txt

set fill_masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
}]]
remove_fillers
::size_clock_tree [list -output_drc $out_dir/route_drc.rpt -verbose 1]
lappend summary {*}$::clock_sizing_summary
filler_placement $fill_masters
check_placement

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/clock_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/clock_eco.spef
}
lappend summary {*}[::mode_slack_lines "routed slack after"]
report_check_types -max_slew -max_capacitance -violators > $out_dir/limits_after.txt

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
lappend summary "unrouted nets $unrouted"

set report [open $out_dir/clock_eco.txt w]
puts $report [join $summary \n]
dict for {name sizes} $::resized { puts $report "$name\t[join $sizes \t]" }
close $report

write_db $out_dir/clock_eco.odb
write_verilog -remove_cells $fill_masters $out_dir/clock_eco.v
write_def $out_dir/clock_eco.def
