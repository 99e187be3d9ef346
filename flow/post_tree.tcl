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

# BALANCE
# The tree builder leaves the registers right below a tap about a gate and two levels earlier
# than those behind gates. Each register group that is early by more than half a step gets
# one more buffer ahead of it per round, up to the arrival that 80% of the registers reach.
proc ::register_groups {} {
  set groups {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_tap_* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $sinks]} {
      lappend groups $sinks
    }
  }
  return $groups
}

proc ::group_arrival {sinks} {
  set latest 0
  foreach pin [get_pins $sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set groups [::register_groups]
set arrivals {}
foreach sinks $groups {
  foreach pin [get_pins $sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {int(0.8 * [llength $arrivals])}]]
set step 24.0
set heads {}
foreach sinks $groups {
  lappend heads $sinks
}
set padding 0
for {set round 0} {$round < 8} {incr round} {
  set next {}
  set added 0
  foreach head $heads {
    if {[::group_arrival $head] >= $target - $step / 2} {
      lappend next $head
      continue
    }
    set first [lindex [get_pins $head] 0]
    set location [lmap v [[[ord::get_db_block] findInst [get_full_name [get_cells -of $first]]] getLocation] { expr {double($v) / [[ord::get_db_block] getDefUnits]} }]
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins $head] -location $location \
      -buffer_name clk_pad -net_name clk_pad]
    lappend next [list "[get_full_name $buffer]/A"]
    incr added
  }
  set heads $next
  incr padding $added
  estimate_parasitics -placement
  if {!$added} break
}
utl::info FLW 921 "[llength $groups] register groups, $padding pad buffers up to [format %.0f $target] ps"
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
