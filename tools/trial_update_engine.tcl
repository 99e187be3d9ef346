# The update engine alone at the slow corner, to see its worst paths and its size.
# Its inputs come from neighbouring flops, so ports take 100 ps of the period.
# Usage: gatesyn tools/trial_update_engine.tcl BUILD_FOLDER [PERIOD_PS [EFFORT]]

set build [lindex $argv 0]
file mkdir $build
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
set rtl [file normalize [file join [file dirname [info script]] .. rtl]]

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    lappend libraries {*}[glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libraries {*}[glob $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
lappend libraries $platform/fakeram7_64x256.lib
read_liberty $libraries

# DESIGN
read_slang -top update_engine $rtl/update_engine.sv $rtl/recip.sv $rtl/cov_sram.sv $rtl/clock_gate.sv
link_design update_engine

# CLOCK
set period 952
if {[llength $argv] > 1} {
  set period [lindex $argv 1]
}
set sdc [file join $build update_engine.sdc]
set handle [open $sdc w]
puts $handle "create_clock -name core_clk -period $period \[get_ports clk\]"
puts $handle {
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_input_delay 100 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock core_clk [all_outputs]}
close $handle
read_sdc $sdc

set_thread_count 4
set effort medium
if {[llength $argv] > 2} {
  set effort [lindex $argv 2]
}
synthesize -effort $effort
report_estimate -path_count 4
report_checks -path_count 30 -format end
report_cell_usage
report_design_area
write_verilog [file join $build update_engine_netlist.v]
