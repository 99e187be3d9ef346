# ECO ON THE ROUTED DATABASE
# Sourced by the flow after detailed routing, ahead of the routed reports. The router's own
# repair loop extracts the routed wires at both corners, repairs setup and hold with sizing and
# delay cells, slew and capacitance with buffers, routes the changed nets again, and keeps a
# round only if it gains. Its margins, in ps, are set in flow/config.mk (REPAIR).
#
# The buffers of the scan_en and test_mode trees and the port buffers stay held (dont_touch),
# and so do the 288 lane data nets on both sides of their port buffers (flow/post_tree.tcl), but
# the tree nets are opened, so that a leaf that routing made too long for the slew limit can take
# a buffer. Repair leaves nets of ports under case analysis alone unless told
# (-case_ports), and both test ports are under case analysis in the flow's constraints.
source $::env(FLOW_DIR)/test_trees.tcl

# ROUTED CLOCK SIZING
# The core_clk tree below the quarter nodes is sized on the routed wires before any repair, since
# its sizing at placement misjudges the tap nets by up to 30 ps; the repair below then wins back
# setup and hold in both modes.
source $::env(FLOW_DIR)/routed_parasitics.tcl
::read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_tree.spef
source $::env(FLOW_DIR)/clock_sizing.tcl
::size_clock_tree $::all_args
set report [open $::env(REPORTS_DIR)/clock_sizing.txt w]
puts $report [join $::clock_sizing_summary \n]
dict for {name sizes} $::resized { puts $report "$name\t[join $sizes \t]" }
close $report

::hold_test_tree_nets 0

# The slew limit goes on the whole design, since the timer takes none on a net. Without it only
# nets of the scan_en and test_mode trees ended over 300 ps, at up to 314 ps (run w19a-3).
set_max_transition $::env(ROUTED_MAX_TRANSITION) [current_design]
set eco_args [list -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -case_ports]]

# The flow's constraints hold scan_en at 0, and a constant net has no transition, so the repair
# saw no slew on the scan_en tree, while sign-off, which judges limits in both modes, found 403
# scan enables over the slew limit at SS. The enable is freed for the repair; the port has no
# input delay in the functional constraints, so its paths stay untimed, which is checked each time
# the enable is freed. Up to a936d4a the functional reload after the tree's shift repair left the
# shift budget on it, the constraints written after the tree kept it, and every functional round
# here read setup at -5.5 ns and stopped short.
unset_case_analysis [get_ports scan_en]
::check_scan_en_untimed
repair_routed_timing -rounds 3 {*}$eco_args

# In shift mode core_clk reaches both sides of the lane and APB synchronizers, so two rounds run
# with the shift constraints loaded over the functional ones, and one more in func after them.
# Shift hold takes its own margin, and paths between trees more (flow/test_trees.tcl).
::load_mode_constraints shift
::set_shift_crossing_margin
repair_routed_timing -rounds 2 {*}[dict replace $eco_args -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN)]
::unset_shift_crossing_margin
::load_mode_constraints func
unset_case_analysis [get_ports scan_en]
::check_scan_en_untimed

# The shift rounds' hold buffers can cost func setup far more than one round wins back: on the
# layout of 3e25f5e they left it at -259 ps, and one round ended at -5.2 ps with every round made.
# More rounds did not gain there (the miss came from the tree's outlier), and where a round gains
# nothing the rounds end, so the limit of three costs time only while rounds still gain.
repair_routed_timing -rounds 3 {*}$eco_args

# The functional round can undo shift hold, which no later step would time, so shift has the
# last round.
::load_mode_constraints shift
::set_shift_crossing_margin
repair_routed_timing -rounds 1 {*}[dict replace $eco_args -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN)]
::unset_shift_crossing_margin
::load_mode_constraints func

# The routed reports time the flow's constraints again, with scan_en held at 0.
set_case_analysis 0 [get_ports scan_en]
source $::env(FLOW_DIR)/route_report.tcl
