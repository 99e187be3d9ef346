# PLACED TIMING
# The slow corner holds the worst setup slack, so the totals over all corners are its own.
set report_dir $::env(REPORTS_DIR)
report_worst_slack -max > $report_dir/placed_wns.txt
report_tns -max > $report_dir/placed_tns.txt
report_checks -path_delay max -corner slow -group_path_count 40 -format end > $report_dir/placed_ends.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} > $report_dir/placed_paths.txt
report_design_area > $report_dir/placed_area.txt

# LAYOUT FOR CHECKS AND PICTURES
write_def $::env(RESULTS_DIR)/3_place.def
