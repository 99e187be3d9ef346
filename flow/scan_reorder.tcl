source $::env(FLOW_DIR)/scan_check.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set report_dir $::env(REPORTS_DIR)

# PLACED ORDER
# The placement's record stays beside the new one, since a second run of this stage starts from
# it and the checks of the placed DEF plant their faults on the elements that it names. Placement
# removes the copy when it runs again. The record must match the netlist before anything moves.
if {![file exists $report_dir/scan_chains_place.txt]} {
  file copy $report_dir/scan_chains.txt $report_dir/scan_chains_place.txt
}
set placed [::read_scan_record $report_dir/scan_chains_place.txt]
set heads [dict create]
set tails [dict create]
set lengths [dict create]
dict for {chain elements} $placed {
  set flops [lmap inst $elements { expr {[string match DLL* [[$inst getMaster] getName]] ? [continue] : $inst} }]
  dict set heads $chain [[lindex $flops 0] getName]
  dict set tails $chain [[lindex $flops end] getName]
  dict set lengths $chain [llength $flops]
}
::check_scan_chains $placed $heads $tails $lengths
lassign [::scan_hop_figures $placed] before_counts before_wire before_longest
set placed_latches 0
dict for {chain elements} $placed {
  foreach inst $elements { if {[string match DLL* [[$inst getMaster] getName]]} { incr placed_latches } }
}

proc ::scan_item {inst} {
  lassign [$inst getLocation] x y
  lassign [::scan_ancestry [::scan_clock_net $inst]] root cells
  set path [list $root {*}[lreverse [lmap cell $cells { $cell getName }]] [[::scan_clock_net $inst] getName]]
  return [list $inst $x $y $path]
}

proc ::scan_distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc ::scan_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Items in the order that keeps each subtree of the clock tree in one run: the groups below each
# clock cell nearest first by their centre, and the flops of a leaf nearest first, from where the
# walk stands.
proc ::scan_nearest {points x y} {
  set best 0
  set shortest ""
  for {set index 0} {$index < [llength $points]} {incr index} {
    set distance [::scan_distance $x $y {*}[lrange [lindex $points $index] 0 1]]
    if {$shortest eq "" || $distance < $shortest} {
      set shortest $distance
      set best $index
    }
  }
  return $best
}

proc ::scan_walk {items level x y} {
  set deepest 0
  foreach item $items { set deepest [expr {max($deepest, [llength [lindex $item 3]])}] }
  if {$level >= $deepest} {
    set walk {}
    while {[llength $items]} {
      set best [::scan_nearest [lmap item $items { lrange $item 1 2 }] $x $y]
      set item [lindex $items $best]
      set items [lreplace $items $best $best]
      lappend walk $item
      lassign [lrange $item 1 2] x y
    }
    return $walk
  }
  set groups [dict create]
  foreach item $items {
    dict lappend groups [lindex $item 3 $level] $item
  }
  set keyed [lmap {key members} $groups { list {*}[::scan_centre $members] $members }]
  set walk {}
  while {[llength $keyed]} {
    set best [::scan_nearest $keyed $x $y]
    lappend walk {*}[::scan_walk [lindex $keyed $best 2] [expr {$level + 1}] $x $y]
    set keyed [lreplace $keyed $best $best]
    lassign [lrange [lindex $walk end] 1 2] x y
  }
  return $walk
}

# Wire saved by turning round order[first..last], or 0 where that would change the class of the
# hop at either end.
proc ::scan_turn_gain {order first last} {
  set before [lindex $order [expr {$first - 1}]]
  set head [lindex $order $first]
  set tail [lindex $order $last]
  set after [lindex $order [expr {$last + 1}]]
  set gain [expr {[::scan_distance {*}[lrange $before 1 2] {*}[lrange $head 1 2]]
    + [::scan_distance {*}[lrange $tail 1 2] {*}[lrange $after 1 2]]
    - [::scan_distance {*}[lrange $before 1 2] {*}[lrange $tail 1 2]]
    - [::scan_distance {*}[lrange $head 1 2] {*}[lrange $after 1 2]]}]
  if {$gain <= 0
      || [::scan_hop_class [lindex $before 0] [lindex $head 0]] ne [::scan_hop_class [lindex $before 0] [lindex $tail 0]]
      || [::scan_hop_class [lindex $tail 0] [lindex $after 0]] ne [::scan_hop_class [lindex $head 0] [lindex $after 0]]} {
    return 0
  }
  return $gain
}

proc ::scan_turn {order first last} {
  return [concat [lrange $order 0 [expr {$first - 1}]] [lreverse [lrange $order $first $last]] [lrange $order [expr {$last + 1}] end]]
}

# Where the run east and the run west stand, for the last group of each.
proc ::scan_run_ends {ends fragments head_point tail_point} {
  lassign $ends east west
  return [list [expr {$east < 0 ? $head_point : [lrange [lindex $fragments $east] 0 1]}] \
    [expr {$west < 0 ? $tail_point : [lrange [lindex $fragments $west] 0 1]}]]
}

proc ::scan_end_barred {inst} {
  set name [$inst getName]
  return [expr {[string match *.meta* $name] || [string match *u_rx.capture_* $name]}]
}

# NEW ORDER
# Each chain keeps its own flops, head and tail, so the lengths and the ends that placement chose
# stay as they are. Its core_clk flops are grouped by their tap, and the groups are shared between a run east and a run back west, as at
# placement, so that no hop crosses the die.
set new_record [dict create]
dict for {chain elements} $placed {
  set flops [lmap inst $elements { expr {[string match DLL* [[$inst getMaster] getName]] ? [continue] : $inst} }]
  set head [lindex $flops 0]
  set tail [lindex $flops end]
  set core {}
  set others [dict create]
  foreach inst [lrange $flops 1 end-1] {
    set item [::scan_item $inst]
    set root [lindex $item 3 0]
    if {$root eq "core_clk"} {
      lappend core $item
    } else {
      dict lappend others $root $item
    }
  }

  set taps [dict create]
  foreach item $core {
    set path [lindex $item 3]
    set tap [lsearch -inline -glob $path clk_tap_*]
    if {$tap eq ""} { utl::error FLW 993 "core_clk flop [[lindex $item 0] getName] is not below a tap" }
    dict lappend taps $tap $item
  }

  # The split is the bitonic path from head to tail over the group centres with the least sum of
  # squared hops, which keeps every hop between groups short. A state holds the last group of each
  # run, -1 while a run stands at the head or the tail.
  set fragments [lsort -real -index 0 [lmap {tap members} $taps { list {*}[::scan_centre $members] $members }]]
  set head_point [$head getLocation]
  set tail_point [$tail getLocation]
  set states [dict create {-1 -1} {0.0 {}}]
  for {set index 0} {$index < [llength $fragments]} {incr index} {
    lassign [lindex $fragments $index] x y
    set next [dict create]
    dict for {ends value} $states {
      lassign $value cost runs
      foreach run {0 1} {
        set at [lindex [::scan_run_ends $ends $fragments $head_point $tail_point] $run]
        set total [expr {$cost + [::scan_distance {*}$at $x $y] ** 2}]
        set key [lreplace $ends $run $run $index]
        if {![dict exists $next $key] || $total < [lindex [dict get $next $key] 0]} {
          dict set next $key [list $total [concat $runs $run]]
        }
      }
    }
    set states $next
  }
  set best ""
  dict for {ends value} $states {
    set points [concat {*}[::scan_run_ends $ends $fragments $head_point $tail_point]]
    set total [expr {[lindex $value 0] + [::scan_distance {*}$points] ** 2}]
    if {$best eq "" || $total < $best} {
      set best $total
      set runs [lindex $value 1]
    }
  }
  set outward {}
  set homeward {}
  foreach fragment $fragments run $runs {
    if {$run} {
      lappend homeward $fragment
    } else {
      lappend outward $fragment
    }
  }
  lassign [$head getLocation] x y
  set order [list [::scan_item $head]]
  foreach fragment [concat [lsort -real -index 0 $outward] [lreverse [lsort -real -index 0 $homeward]]] {
    lappend order {*}[::scan_walk [lindex $fragment 2] 0 $x $y]
    lassign [lrange [lindex $order end] 1 2] x y
  }
  lappend order [::scan_item $tail]

  # SHORTER WALK
  # A stretch of the walk is turned round wherever that shortens it and keeps the class of the hop
  # at either end: first stretches of whole leaves, then any stretch of up to 24 flops.
  for {set pass 0} {$pass < 40} {incr pass} {
    set starts {}
    set finishes {}
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
      if {[lindex $order $index 3 end] ne [lindex $order [expr {$index - 1}] 3 end]} { lappend starts $index }
      if {[lindex $order $index 3 end] ne [lindex $order [expr {$index + 1}] 3 end]} { lappend finishes $index }
    }
    set turned 0
    foreach first $starts {
      foreach last $finishes {
        if {$last >= $first && [::scan_turn_gain $order $first $last] > 0} {
          set order [::scan_turn $order $first $last]
          incr turned
          break
        }
      }
    }
    if {!$turned} break
  }
  for {set pass 0} {$pass < 40} {incr pass} {
    set turned 0
    for {set first 1} {$first < [llength $order] - 2} {incr first} {
      set limit [expr {min($first + 24, [llength $order] - 2)}]
      for {set last [expr {$first + 1}]} {$last <= $limit} {incr last} {
        if {[::scan_turn_gain $order $first $last] > 0} {
          set order [::scan_turn $order $first $last]
          incr turned
        }
      }
    }
    if {!$turned} break
  }

  # OTHER CLOCK TREES
  # Each lane or APB tree joins the core walk in one piece, between two core flops of different
  # leaves where the piece adds the least wire, so that a lockup latch stands on each side. No
  # synchronizer first stage or lane capture flop stands last before a latch.
  set used {}
  set splices [dict create]
  dict for {root members} $others {
    lassign [::scan_centre $members] x y
    set nearest ""
    foreach item $order {
      set distance [::scan_distance $x $y {*}[lrange $item 1 2]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set start [lrange $item 1 2]
      }
    }
    set piece [::scan_walk $members 0 {*}$start]
    if {[::scan_end_barred [lindex $piece end 0]]} {
      set last -1
      for {set index [expr {[llength $piece] - 2}]} {$index >= 0} {incr index -1} {
        if {![::scan_end_barred [lindex $piece $index 0]]} { set last $index; break }
      }
      if {$last < 0} { utl::error FLW 970 "chain $chain: every flop of $root is a synchronizer stage or capture flop" }
      set moved [lindex $piece $last]
      set piece [concat [lreplace $piece $last $last] [list $moved]]
    }
    set best -1
    foreach pass {strict loose} {
      for {set index 0} {$index < [llength $order] - 1} {incr index} {
        if {$index in $used} continue
        set before [lindex $order $index]
        set after [lindex $order [expr {$index + 1}]]
        if {[::scan_end_barred [lindex $before 0]]} continue
        if {$pass eq "strict" && [lindex $before 3 end] eq [lindex $after 3 end]} continue
        set cost [expr {[::scan_distance {*}[lrange $before 1 2] {*}[lrange [lindex $piece 0] 1 2]]
          + [::scan_distance {*}[lrange [lindex $piece end] 1 2] {*}[lrange $after 1 2]]
          - [::scan_distance {*}[lrange $before 1 2] {*}[lrange $after 1 2]]}]
        if {$best < 0 || $cost < $least} {
          set best $index
          set least $cost
        }
      }
      if {$best >= 0} break
    }
    if {$best < 0} { utl::error FLW 971 "chain $chain: no place to join the piece of $root" }
    lappend used $best
    dict set splices $best $piece
  }
  set joined {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    lappend joined [lindex $order $index]
    if {[dict exists $splices $index]} {
      lappend joined {*}[dict get $splices $index]
    }
  }
  dict set new_record $chain [lmap item $joined { lindex $item 0 }]
}

# STITCH
# Inputs whose feeder does not change keep their nets and the buffers on them. Every other scan
# input and every lockup latch is taken off, the latches are built again where the new order
# changes clock tree, and nets left without loads go, with the buffers that drove them alone.
set feeders [dict create]
dict for {chain elements} $placed {
  set previous ""
  foreach inst $elements {
    dict set feeders [$inst getName] $previous
    set previous [$inst getName]
  }
}
# The nets of the old latches live until the flops behind them move, so a new net whose name
# is taken gets a suffix.
proc ::scan_new_net {name} {
  set block [ord::get_db_block]
  set unique $name
  for {set index 1} {[$block findNet $unique] ne "NULL"} {incr index} {
    set unique ${name}_$index
  }
  return [odb::dbNet_create $block $unique]
}

set released {}
set kept 0
set record [dict create]
set latches 0
dict for {chain elements} $placed {
  foreach inst $elements {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        lappend released [$net getName]
      }
      odb::dbInst_destroy $inst
    }
  }
}
dict for {chain flops} $new_record {
  set elements {}
  set previous ""
  foreach inst $flops {
    if {$previous eq ""} {
      lappend elements $inst
      set previous $inst
      continue
    }
    set source [[$previous findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [::scan_new_net scan_${chain}_[llength $elements]_qn]
      [$previous findITerm QN] connect $source
    }
    if {[::scan_tree $inst] ne [::scan_tree $previous]} {
      set name scan_lockup_${chain}_[llength $elements]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] $name]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [::scan_clock_net $previous]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set source [::scan_new_net ${name}_q]
      [$latch findITerm Q] connect $source
      lappend elements $latch
      incr latches
    } elseif {[dict get $feeders [$inst getName]] eq [$previous getName]} {
      lappend elements $inst
      set previous $inst
      incr kept
      continue
    }
    set pin [$inst findITerm SI]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $pin disconnect
      lappend released [$old getName]
    }
    $pin connect $source
    lappend elements $inst
    set previous $inst
  }
  dict set record $chain $elements
}
global_connect

set removed_nets 0
set removed_cells 0
foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { incr loads }
    }
    if {$loads} break
    set driver [::scan_driver $net]
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed_cells
      } else {
        $driver disconnect
      }
    }
    odb::dbNet_destroy $net
    incr removed_nets
    set net $next
  }
}

# CHECK AND RECORD
::check_scan_chains $record $heads $tails $lengths
::write_scan_record $report_dir/scan_chains.txt $record
lassign [::scan_hop_figures $record] after_counts after_wire after_longest

set out [open $report_dir/scan_hops.txt w]
puts $out [format "%-16s %10s %10s" hop placement clock_tree]
foreach class $::scan_hop_classes {
  puts $out [format "%-16s %10d %10d" $class [dict get $before_counts $class] [dict get $after_counts $class]]
}
puts $out [format "%-16s %10.1f %10.1f" wire_um $before_wire $after_wire]
puts $out [format "%-16s %10.1f %10.1f" longest_hop_um $before_longest $after_longest]
puts $out [format "%-16s %10d %10d" lockup_latches $placed_latches $latches]
close $out
utl::info FLW 972 "scan chains reordered by clock leaf: [dict get $after_counts same_leaf] hops within a leaf (placement [dict get $before_counts same_leaf]), $latches lockup latches, $kept inputs kept, $removed_cells cells and $removed_nets nets removed"
