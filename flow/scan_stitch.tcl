set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count 8

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The clock tree of a clock pin: the port or clock mux at its root, through gates and buffers.
proc ::scan_clock_tree {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [::scan_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# The loads that a port reaches through the buffers that the flow put on it.
proc ::scan_port_loads {port} {
  set loads {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc ::scan_output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    utl::error FLW 910 "falling-edge scan flop [$inst getName]: chains hold rising-edge flops only"
  }
  if {![string match SDFH* $master]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [::scan_clock_tree [$inst findITerm CLK]] $x $y]
}
set total [llength $flops]

# ENDS
# Each chain starts on the core flop nearest to its scan_in and ends on the one nearest to its
# scan_out, of those that no chain has taken, so that the functional budget of scan_in is timed
# against the clock that it is given for. A synchronizer's first stage never ends a chain, because
# its value is not settled. The lane capture rows are on the lane trees, so they never end one.
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set nearest -1
    for {set index 0} {$index < $total} {incr index} {
      lassign [lindex $flops $index] inst tree x y
      if {$tree ne "core_clk" || [string match *.meta* [$inst getName]] || $index in $ends} continue
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$nearest < 0 || $distance < $shortest} {
        set nearest $index
        set shortest $distance
      }
    }
    if {$nearest < 0} {
      utl::error FLW 914 "no core flop left to end chain $chain at $port"
    }
    lappend ends $nearest
  }
}

# BANDS
# The other flops are cut into eight bands of equal count from south to north, one a chain.
set inner {}
for {set index 0} {$index < $total} {incr index} {
  if {$index ni $ends} {
    lappend inner [lindex $flops $index]
  }
}
set inner [lsort -integer -index 3 [lsort -integer -index 2 $inner]]
set inner_total [llength $inner]
set column_width [expr {3 * $dbu}]

set bands {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend bands [lrange $inner [expr {$chain * $inner_total / $chain_count}] [expr {($chain + 1) * $inner_total / $chain_count - 1}]]
}

# A tree's piece of a chain must end on a flop that is not a synchronizer's first stage (below).
# Where a band holds only first stages of a tree, they go to the next band north, or south from
# the last band: with the lane capture fences, u_apb_reset_sync.meta alone fell in band 2.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stages [dict create]
  set settled [dict create]
  foreach flop [lindex $bands $chain] {
    lassign $flop inst tree
    if {$tree eq "core_clk"} continue
    if {[string match *.meta* [$inst getName]]} {
      dict lappend stages $tree $flop
    } else {
      dict set settled $tree 1
    }
  }
  set neighbour [expr {$chain < $chain_count - 1 ? $chain + 1 : $chain - 1}]
  dict for {tree moving} $stages {
    if {[dict exists $settled $tree]} continue
    lset bands $chain [lmap flop [lindex $bands $chain] { expr {$flop in $moving ? [continue] : $flop} }]
    lset bands $neighbour [lsort -integer -index 3 [lsort -integer -index 2 [concat [lindex $bands $neighbour] $moving]]]
    utl::info FLW 916 "chain $chain: [llength $moving] first synchronizer stage(s) of $tree, with no other flop of that tree in the band, go to chain $neighbour"
  }
}

set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $record "chain\tposition\tinstance\tkind\tclock_tree"
set latches 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lindex $bands $chain]
  set half [expr {[llength $band] / 2}]

  # WALK
  # East along the south half of the band and back west along the north half, each half in
  # columns of 3 um taken up and down in turn. At the density of the logic (about 0.4 flops a
  # um2) that width comes close to the shortest Manhattan path of such a walk.
  set walk {}
  foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      set column [expr {[lindex $flop 2] / $column_width}]
      set across [expr {$column % 2 ? -[lindex $flop 3] : [lindex $flop 3]}]
      lappend keyed [list [expr {$direction * $column}] $across $flop]
    }
    lappend walk {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  }

  # CLOCK TREES
  # The core tree carries the walk from the chain's head to its tail. Every other tree joins it in
  # one piece where the walk first meets that tree, with core flops on both sides, so that every
  # lockup latch joins the core tree to another one, on a crossing that the constraints bound in
  # the functional mode.
  set core [list [lindex $flops [lindex $ends [expr {2 * $chain}]]]]
  set pieces [dict create]
  set slots {}
  foreach flop $walk {
    set tree [lindex $flop 1]
    if {$tree eq "core_clk"} {
      lappend core $flop
      continue
    }
    if {![dict exists $pieces $tree]} {
      lappend slots [list [llength $core] $tree]
    }
    dict lappend pieces $tree $flop
  }
  lappend core [lindex $flops [lindex $ends [expr {2 * $chain + 1}]]]
  set count [llength $core]
  if {$count < [llength $slots] + 1} {
    utl::error FLW 913 "chain $chain holds too few core flops to part [llength $slots] other clock trees"
  }

  # Each piece goes in front of a core flop of its own after the head.
  set previous 0
  set forward {}
  foreach slot $slots {
    lassign $slot at tree
    set at [expr {max($at, $previous + 1)}]
    lappend forward [list $at $tree]
    set previous $at
  }
  set next $count
  set before [dict create]
  foreach slot [lreverse $forward] {
    lassign $slot at tree
    set at [expr {min($at, $next - 1)}]
    dict set before $at $tree
    set next $at
  }
  set order {}
  for {set index 0} {$index < $count} {incr index} {
    if {[dict exists $before $index]} {
      lappend order {*}[dict get $pieces [dict get $before $index]]
    }
    lappend order [lindex $core $index]
  }

  # A synchronizer's first stage must feed its second stage alone, so it never stands last before
  # a change of tree, where its output would also reach the lockup latch. It trades places with
  # the nearest flop of the same tree that is neither a first stage nor last before a change, and
  # never with the chain's head, which would then end the chain on the first stage.
  set length [llength $order]
  for {set index 0} {$index < $length - 1} {incr index} {
    lassign [lindex $order $index] inst tree
    if {$tree eq [lindex $order [expr {$index + 1}] 1] || ![string match *.meta* [$inst getName]]} continue
    set found -1
    for {set step 1} {$step < $length && $found < 0} {incr step} {
      foreach other [list [expr {$index - $step}] [expr {$index + $step}]] {
        if {$other < 1 || $other >= $length - 1} continue
        lassign [lindex $order $other] candidate candidate_tree
        if {$candidate_tree ne $tree || [string match *.meta* [$candidate getName]]} continue
        if {[lindex $order [expr {$other + 1}] 1] ne $tree} continue
        set found $other
        break
      }
    }
    if {$found < 0} {
      utl::error FLW 915 "chain $chain: no flop of its tree can take the place of [$inst getName] before a lockup latch"
    }
    set swap [lindex $order $found]
    lset order $found [lindex $order $index]
    lset order $index $swap
  }

  # STITCH
  # A lockup latch goes wherever the chain passes from one clock tree to another.
  set scan_out_loads [::scan_port_loads scan_in\[$chain\]]
  if {[llength $scan_out_loads] != 1} {
    utl::error FLW 911 "scan_in\[$chain\] reaches [llength $scan_out_loads] loads, not the one scan_out gate"
  }
  set scan_out_pin [lindex $scan_out_loads 0]
  set previous_net [$scan_out_pin getNet]
  $scan_out_pin disconnect
  set previous_tree ""
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach flop $order {
    lassign $flop inst tree
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_${chain}_$position]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous_net [::scan_output_net $latch Q scan_lockup_${chain}_${position}_q]
      puts $record "$chain\t$position\t[$latch getName]\tlatch\t$previous_tree"
      incr position
      incr latches
    }
    [$inst findITerm SI] connect $previous_net
    puts $record "$chain\t$position\t[$inst getName]\tflop\t$tree"
    set previous_net [::scan_output_net $inst QN scan_${chain}_${position}_qn]
    set previous_tree $tree
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_inst $inst
    incr position
  }
  $scan_out_pin connect $previous_net
}
close $record
utl::info FLW 912 "stitched $total flops into $chain_count chains with $latches lockup latches"
