# FITTED WIRE VALUES
# The detailed placement step reads the platform's wire values over the fitted ones, so these are
# read again before the second repair.
source $::env(LAYER_PARASITICS_FILE)

# SECOND SETUP REPAIR
# Legalizing the first repair's sizes moves cells; a second round on the legal placement
# mends what that cost, and its few changes legalize in place.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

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
