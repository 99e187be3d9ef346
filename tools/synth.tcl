# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# The slow corner in three flavours, then the SRAM views, which only add their cells.
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib

# CELLS
# Flops without a scan twin, latches and scan cells stay out; the flow swaps plain flops for
# their scan twins after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# DESIGN
set_thread_count $env(NUM_CORES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
read_rtl -top sopt_tracker $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Every clock gate stays, also one whose enable synthesis could prove constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort medium
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 5 > $out_dir/checks.txt
write_netlist -flat -paths $out_dir/sopt_tracker.v
