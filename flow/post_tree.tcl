set block [ord::get_db_block]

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

# SHIFT MODE HOLD
# In shift mode core_clk reaches both sides of every lane and APB synchronizer, the far side
# through its clock mux and tree, so hold is repaired with the shift constraints loaded over the
# functional ones. The functional constraints then return, and setup is repaired again.
# The scan_en leaves are opened for hold buffers, and hold may take setup slack, since setup in
# shift has a 10 ns period and func setup is repaired after.
unset_case_analysis [get_ports scan_en]
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min > $report_dir/cts_shift_unrepaired_hold_wns.txt
source $::env(FLOW_DIR)/test_trees.tcl
::hold_test_tree_nets 0
repair_timing_helper -hold -allow_setup_violations
::hold_test_tree_nets 1
report_worst_slack -min > $report_dir/cts_shift_hold_wns.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/cts_shift_hold_paths.txt
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper -setup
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
