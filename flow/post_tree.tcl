set block [ord::get_db_block]

# CAPTURE ROW STAGES
# The tree builder hangs each lane's capture row on leaves of the mux's own tree, while the FIFO
# entries, most of the lane's registers, sit a clock gate and two buffer levels lower. On the
# layout of db0eb7e the rows of lanes 1 and 2 came 53 and 55 ps ahead of their clock's mean
# arrival at SS, over the 5% of the period (47.6 ps) that sign-off allows a port register. Each
# capture leaf therefore drives its capture flops through two BUFx4f stages at their centre,
# about 35 ps at SS: over placement estimates of that layout the rows then came 19 to 30 ps ahead
# of the mean, with at most 4.5 ps of spread within a row.
set capture_stage_cell BUFx4f_ASAP7_75t_SL
set capture_stages 2
foreach lane {0 1 2 3} {
  set groups {}
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks lane_clk$lane]] -filter "is_clock"] {
    if {![string match "*u_rx.capture_*" [get_full_name $pin]]} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    incr count
  }
  if {$count != 36} { utl::error FLW 930 "lane $lane has $count capture flops on lane_clk$lane, not 36" }
  foreach {net pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
    for {set stage 0} {$stage < $capture_stages} {incr stage} {
      set buffer [insert_buffer -buffer_cell $capture_stage_cell -load_pins $pins -location $location \
        -buffer_name capture_stage_lane$lane -net_name capture_clock_lane$lane]
      set pins [get_pins [get_full_name $buffer]/A]
    }
  }
  utl::info FLW 931 "lane $lane: $count capture flops on [dict size $groups] leaves, each behind $capture_stages stages of $capture_stage_cell"
}

# LANE DATA NETS
# Each lane bit runs from its pin through one port buffer to its capture flop, and the 36 bits
# of a lane must match within the lane budget. With the capture stages in place, hold repair at
# global route put one or two delay cells on every bit of lanes 1 and 2 (data spread 29 ps at
# SS), though each bit had over 100 ps of hold slack at both corners in the same session. The
# port buffers are held already; their input and output nets are held too, so that no repair
# changes one bit's path alone. Sign-off and the lane report judge the window as built.
source $::env(FLOW_DIR)/lane_nets.tcl
set held_lane_nets 0
foreach port [$block getBTerms] {
  if {![regexp {^lane[0-3]_(sym|sc|valid|start)} [$port getName]]} continue
  set net [$port getNet]
  set loads [::net_input_pins $net]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 933 "lane input [$port getName] does not drive one port buffer"
  }
  set captured [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  set flops [::net_input_pins $captured]
  if {[llength $flops] != 1 || [[[lindex $flops 0] getMTerm] getName] ne "D"
      || ![regexp {^(DFF|SDF)} [[[[lindex $flops 0] getInst] getMaster] getName]]} {
    utl::error FLW 936 "the port buffer of lane input [$port getName] does not drive one flop's D pin"
  }
  $net setDoNotTouch 1
  $captured setDoNotTouch 1
  incr held_lane_nets 2
}
if {$held_lane_nets != 288} { utl::error FLW 934 "$held_lane_nets lane data nets held, not 288" }
utl::info FLW 935 "$held_lane_nets lane data nets held"

# SCAN ORDER
# The chains were stitched before the tree existed. They are walked again leaf by leaf before any
# repair, so that shift hold is repaired on the hops that stay.
source $::env(FLOW_DIR)/scan_reorder.tcl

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
# shift has a 10 ns period and func setup is repaired after. Shift hold takes its own margin, and
# paths between trees more (flow/test_trees.tcl).
source $::env(FLOW_DIR)/test_trees.tcl
unset_case_analysis [get_ports scan_en]
::load_mode_constraints shift
set_propagated_clock [all_clocks]
::set_shift_crossing_margin
report_worst_slack -min > $report_dir/cts_shift_unrepaired_hold_wns.txt
::hold_test_tree_nets 0
set func_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(SHIFT_HOLD_SLACK_MARGIN)
repair_timing_helper -hold -allow_setup_violations
set ::env(HOLD_SLACK_MARGIN) $func_hold_margin
::hold_test_tree_nets 1
report_worst_slack -min > $report_dir/cts_shift_hold_wns.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/cts_shift_hold_paths.txt
::unset_shift_crossing_margin
::load_mode_constraints func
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
