set block [ord::get_db_block]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net of an ungated tap tree, so that the SRAM is
# clocked with the registers around it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*clk_tap_* [$inst getName]]} continue
  lappend leaves [list {*}[$inst getLocation] [[$inst findITerm Y] getNet]]
}
foreach sram $::sram_clock_pins {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_way 0
  foreach leaf $leaves {
    lassign $leaf x y net
    set way [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net eq "NULL" || $way < $best_way} {
      set best_net $net
      set best_way $way
    }
  }
  $pin connect $best_net
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

set report_dir $::env(REPORTS_DIR)
report_clock_latency -clock core_clk -corner slow > $report_dir/cts_core_latency.txt
report_clock_skew -clock core_clk -corner slow > $report_dir/cts_core_skew.txt
report_clock_latency -corner slow > $report_dir/cts_latency.txt
report_worst_slack -max > $report_dir/cts_unrepaired_wns.txt
report_worst_slack -min > $report_dir/cts_unrepaired_hold_wns.txt

# REPAIR
# Setup first, then hold with the HB delay cells and a margin for the fast corner.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

# TIMING AFTER REPAIR
report_worst_slack -max > $report_dir/cts_wns.txt
report_tns -max > $report_dir/cts_tns.txt
report_worst_slack -min > $report_dir/cts_hold_wns.txt
report_checks -path_delay min -corner slow -format slack_only > $report_dir/cts_hold_slow.txt
report_checks -path_delay min -corner fast -format slack_only > $report_dir/cts_hold_fast.txt
report_checks -path_delay max -corner slow -group_path_count 10 > $report_dir/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/cts_hold_paths.txt
report_design_area > $report_dir/cts_area.txt
