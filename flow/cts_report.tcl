# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The trees below the taps and gates were built one net at a time; this evens them out
# against each other.
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -no_timing -judge_by skew -rounds 4
detailed_placement
estimate_parasitics -placement

# TRIAL TREE AT THE SLOW CORNER
set report_dir $::env(REPORTS_DIR)
report_clock_latency -clock core_clk -corner slow > $report_dir/cts_core_latency.txt
report_clock_skew -clock core_clk -corner slow > $report_dir/cts_core_skew.txt
report_clock_latency -corner slow > $report_dir/cts_latency.txt
report_worst_slack -max > $report_dir/cts_wns.txt
report_tns -max > $report_dir/cts_tns.txt
report_worst_slack -min > $report_dir/cts_hold_wns.txt
report_checks -path_delay max -corner slow -group_path_count 10 > $report_dir/cts_paths.txt

write_def $::env(RESULTS_DIR)/4_cts.def
