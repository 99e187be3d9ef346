# ROUTED TIMING
# Parasitics extracted from the routed wires, read once a corner.
set report_dir $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/routed_parasitics.tcl
::read_routed_parasitics $::env(RESULTS_DIR)/5_2_route.spef

proc ::write_mode_timing {mode prefix} {
  set report_dir $::env(REPORTS_DIR)
  report_worst_slack -max > $report_dir/${prefix}_wns.txt
  report_tns -max > $report_dir/${prefix}_tns.txt
  report_worst_slack -min > $report_dir/${prefix}_hold_wns.txt
  report_tns -min > $report_dir/${prefix}_hold_tns.txt
  report_checks -path_delay max -corner slow -group_path_count 10 > $report_dir/${prefix}_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/${prefix}_hold_paths.txt
  set rows {}
  foreach corner {slow fast} {
    lappend rows [format "%-6s %-6s %9.2f %9.2f" $mode $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  return $rows
}

set slack_rows [list [format "%-6s %-6s %9s %9s" mode corner setup hold]]
lappend slack_rows {*}[::write_mode_timing func routed]
report_design_area > $report_dir/routed_area.txt

# SHIFT
# The same parasitics with the shift constraints loaded over the functional ones and scan_en
# free, as in the routed repair's shift rounds but without their crossing margin. The functional
# constraints with scan_en at 0 are loaded again for the rest of the stage. A flow without the
# routed repair has not loaded the mode procedures yet.
if {[info commands ::load_mode_constraints] eq ""} {
  source $::env(FLOW_DIR)/test_trees.tcl
}
::load_mode_constraints shift
unset_case_analysis [get_ports scan_en]
lappend slack_rows {*}[::write_mode_timing shift routed_shift]
::load_mode_constraints func
set_case_analysis 0 [get_ports scan_en]

set report [open $report_dir/routed_slack.txt w]
puts $report [join $slack_rows \n]
close $report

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
