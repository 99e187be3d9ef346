proc ::slack_line {label} {
  set parts {}
  foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
      with_output_to_variable report { report_checks -path_delay $side -corner $corner -format slack_only }
      set slacks {}
      foreach line [split $report \n] {
        if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)$} $line -> slack]} { lappend slacks $slack }
      }
      if {![llength $slacks]} { utl::error FLW 954 "slack report not understood: $report" }
      lappend parts [format "%s %s %.2f" $name $corner [tcl::mathfunc::min {*}$slacks]]
    }
  }
  set line "$label (ps): [join $parts {, }]"
  utl::info FLW 951 $line
  return $line
}

# Both modes are timed, since the sizing moves the launch and capture clocks of the scan paths.
proc ::mode_slack_lines {label} {
  set lines [list [::slack_line "$label, func"]]
  ::load_mode_constraints shift
  set_propagated_clock [all_clocks]
  lappend lines [::slack_line "$label, shift"]
  ::load_mode_constraints func
  set_propagated_clock [all_clocks]
  return $lines
}

proc ::leaf_window {leaf} {
  set output [::core_arrival [::pin_name [::output_pin $leaf]]]
  lassign [dict get $::offsets $leaf] early late
  return [list [expr {$output + $early}] [expr {$output + $late}]]
}

proc ::latest_sink {leaves} {
  return [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex [::leaf_window $leaf] 1 }]]
}

proc ::earliest_sink {leaves} {
  return [tcl::mathfunc::min {*}[lmap leaf $leaves { lindex [::leaf_window $leaf] 0 }]]
}

# Time outside the band over the leaves below the cell's parent, so that a cell that loads its
# parent more pays for what its siblings lose. The worst leaf counts in full and the sum at a
# tenth: a sum alone let a gate speed up its own early leaves to slow its many siblings, and the
# worst alone kept a leaf from moving when it cost its worst sibling a fraction of a ps.
proc ::band_cost {inst low high} {
  set worst 0.0
  set total 0.0
  foreach leaf [dict get $::leaves_below [dict get $::parent $inst]] {
    lassign [::leaf_window $leaf] early late
    set outside [expr {max(0.0, $late - $high) + max(0.0, $low - $early)}]
    set worst [expr {max($worst, $outside)}]
    set total [expr {$total + $outside}]
  }
  return [expr {$worst + 0.1 * $total}]
}

# Only cells with a sink outside the band are tried, at every size of the ladder, since the
# ladder's delays do not fall in step (BUFx4f is faster than BUFx5). A size is taken only if it
# gains at least 0.1 ps and, for a cell that drives registers, keeps the slew at its loads within
# CLOCK_SINK_SLEW.
proc ::fit_band {insts sizes low high slew_floor} {
  set db [ord::get_db]
  set changed 0
  foreach inst $insts {
    set step [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$step < 0} continue
    set below [dict get $::leaves_below $inst]
    if {[::latest_sink $below] <= $high && [::earliest_sink $below] >= $low} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set best_cost [::band_cost $inst $low $high]
    set best $step
    for {set next 0} {$next < [llength $sizes]} {incr next} {
      if {$next == $step} continue
      $inst swapMaster [$db findMaster [lindex $sizes $next]]
      if {$slew_floor && [::load_slew $inst] > $::env(CLOCK_SINK_SLEW)} continue
      set cost [::band_cost $inst $low $high]
      if {$cost < $best_cost - 0.1} {
        set best_cost $cost
        set best $next
      }
    }
    $inst swapMaster [$db findMaster [lindex $sizes $best]]
    if {$best != $step} {
      incr changed
      set first [expr {[dict exists $::resized [$inst getName]] ? [lindex [dict get $::resized [$inst getName]] 0] : [lindex $sizes $step]}]
      dict set ::resized [$inst getName] [list $first [lindex $sizes $best]]
    }
    $inst setDoNotTouch $held
  }
  return $changed
}

# ROUTED SIZING
# Sizes the tree below the trunk's quarter nodes on the parasitics read in the session, then
# legalizes and routes the changed nets again with the detailed router's arguments route_args.
proc ::size_clock_tree {route_args} {
  foreach name {CLOCK_SIZING_BAND FUNC_SDC SHIFT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 958 "$name is not set" }
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::clock_sizing_summary {}

  # TREE BELOW THE TAPS
  # Sizing reads nominal arrivals at SS, as the skew is measured; the constraints come back
  # before the routed timing is reported.
  source $::env(FLOW_DIR)/clock_levels.tcl
  unset_timing_derate

  set taps [::clock_taps]
  set eighth_nodes {}
  set level_one {}
  set leaves {}
  set leaf_buffers {}
  set ::parent {}
  set ::leaves_below {}
  foreach tap $taps {
    set node [[[$tap findITerm A] getNet] getFirstDriverInst]
    if {$node ni $eighth_nodes} { lappend eighth_nodes $node }
    dict set ::parent $tap $node
    dict set ::parent $node [[[$node findITerm A] getNet] getFirstDriverInst]
    lassign [::clock_loads $tap] cells
    foreach cell $cells {
      lappend level_one $cell
      dict set ::parent $cell $tap
      lassign [::clock_loads $cell] cell_leaves
      # A level-1 cell that drives its registers directly is a leaf itself.
      if {![llength $cell_leaves]} {
        lappend leaves $cell
        foreach owner [list $cell $tap $node [dict get $::parent $node]] { dict lappend ::leaves_below $owner $cell }
        continue
      }
      foreach leaf $cell_leaves {
        lappend leaves $leaf
        lappend leaf_buffers $leaf
        dict set ::parent $leaf $cell
        foreach owner [list $leaf $cell $tap $node [dict get $::parent $node]] { dict lappend ::leaves_below $owner $leaf }
      }
    }
  }

  # Each leaf's sinks are read once, as offsets from its output, since sizing above a leaf moves
  # them all alike. A leaf is the last clock cell above the sinks.
  set ::offsets {}
  foreach leaf $leaves {
    lassign [::clock_loads $leaf] deeper pins
    if {[llength $deeper] || ![llength $pins]} { utl::error FLW 953 "[$leaf getName] is not a leaf" }
    set output [::core_arrival [::pin_name [::output_pin $leaf]]]
    set times [lmap pin $pins { expr {[::core_arrival [::pin_name $pin]] - $output} }]
    dict set ::offsets $leaf [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }

  # SIZING ON ROUTED PARASITICS
  # The first pass brings the latest sinks earlier, toward 10 ps below the latest. The next two
  # bring the early sinks up into a band of CLOCK_SIZING_BAND ps below the latest, without passing it;
  # the second of them takes up what the first left, where a cell waited on a sibling. Each pass
  # goes down from the eighth nodes of the trunk, so that a level takes up what the level above
  # left. The eighth nodes are sized too, because the tap inputs spread over 24 ps at SS: the taps
  # below the engine hang on the longest wires. The gate ladder goes on to the two larger gates,
  # since the latest gates sit at ICGx5 already.
  global_route -start_incremental
  set ::resized {}
  set band $::env(CLOCK_SIZING_BAND)
  # Taps and nodes drive gates and buffers, with no slew floor, so they may step down to BUFx2:
  # at BUFx6f the north band's taps could not come late enough (t19s, skew 49.9 ps at SS), and the
  # gate copies below them stop at the slew floor.
  set tap_sizes [lmap size {x2 x3 x4 x4f x5 x6f x8 x10 x12f x16f x24} { string cat BUF $size _ASAP7_75t_SL }]
  set gate_sizes [lmap size {x2 x3 x4 x5 x6p67DC x8DC} { string cat ICG $size _ASAP7_75t_SL }]
  set buffer_sizes [lmap size {x2 x3 x4 x4f x5 x6f x8 x10 x12f x16f x24} { string cat BUF $size _ASAP7_75t_SL }]
  set gates [lmap inst $level_one { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set stand_ins [lmap inst $level_one { expr {[string match ICG* [[$inst getMaster] getName]] ? [continue] : $inst} }]
  set levels [list "eighth nodes" $eighth_nodes $tap_sizes taps $taps $tap_sizes gates $gates $gate_sizes "stand-ins" $stand_ins $buffer_sizes leaves $leaf_buffers $buffer_sizes]
  set latest [::latest_sink $leaves]
  set earliest [::earliest_sink $leaves]
  lappend ::clock_sizing_summary [format "sinks at %.1f to %.1f ps before sizing (estimate)" $earliest $latest]
  foreach pass {late early early} {
    if {$pass eq "late"} {
      set high [expr {$latest - 10.0}]
      set low -1e9
    } else {
      set high $latest
      set low [expr {$latest - $band}]
    }
    foreach {label insts sizes} $levels {
      set changed [::fit_band $insts $sizes $low $high [expr {$label in {gates stand-ins leaves}}]]
      set latest [::latest_sink $leaves]
      set earliest [::earliest_sink $leaves]
      set line [format "%s pass, %s: %d resized, sinks at %.1f to %.1f ps (estimate)" $pass $label $changed $earliest $latest]
      utl::info FLW 952 $line
      lappend ::clock_sizing_summary $line
    }
  }
  ::load_mode_constraints func
  set_propagated_clock [all_clocks]
  lappend ::clock_sizing_summary [::slack_line "slack after sizing, on the old parasitics"]

  # LEGALIZE AND ROUTE AGAIN
  # Cells that grew push their neighbours aside; the moved and resized cells' nets are routed
  # again from what is left of their wires.
  set before_places {}
  foreach inst [$block getInsts] { dict set before_places [$inst getName] [$inst getLocation] }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation]} { incr moved }
  }
  set ::resized [dict filter $::resized script {name sizes} { expr {[lindex $sizes 0] ne [lindex $sizes 1]} }]
  lappend ::clock_sizing_summary "[dict size $::resized] cells resized, $moved cells moved by legalization"
  global_route -end_incremental
  detailed_route {*}$route_args
  check_placement
}
