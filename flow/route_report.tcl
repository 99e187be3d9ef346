# ROUTED TIMING
# Parasitics extracted from the routed wires, read once a corner.
set report_dir $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/routed_parasitics.tcl
::read_routed_parasitics $::env(RESULTS_DIR)/5_2_route.spef
report_worst_slack -max > $report_dir/routed_wns.txt
report_tns -max > $report_dir/routed_tns.txt
report_worst_slack -min > $report_dir/routed_hold_wns.txt
report_tns -min > $report_dir/routed_hold_tns.txt
report_checks -path_delay max -corner slow -group_path_count 10 > $report_dir/routed_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/routed_hold_paths.txt
report_design_area > $report_dir/routed_area.txt

# UNROUTED NETS
# A signal net with two or more pins and no wire is open.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set report [open $report_dir/routed_nets.txt w]
puts $report "unrouted nets [llength $unrouted]"
foreach name [lrange $unrouted 0 99] {
  puts $report $name
}
close $report
