set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count 8
set band [expr {5 * $dbu}]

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
# Eight slices from west to east, one chain each.
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $record "chain\tposition\tinstance\tkind\tclock_tree"
set latches 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set slice [lrange $flops $first $last]

  # ORDER
  # Each clock tree in serpentine rows of 5 um. The core tree is cut into pieces that sit between the other
  # trees, so that every lockup latch joins the core tree to another one, on a crossing that
  # the constraints bound in the functional mode.
  set walks {}
  foreach tree [lsort -unique [lmap flop $slice { lindex $flop 1 }]] {
    set rows {}
    foreach flop $slice {
      if {[lindex $flop 1] ne $tree} continue
      set row [expr {[lindex $flop 3] / $band}]
      set key [expr {$row % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
      lappend rows [list $row $key $flop]
    }
    dict set walks $tree [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] { lindex $entry 2 }]
  }
  set core_walk {}
  if {[dict exists $walks core_clk]} {
    set core_walk [dict get $walks core_clk]
  }
  set others [lsearch -all -inline -not -exact [dict keys $walks] core_clk]
  if {[llength $others] > 1 && [llength $core_walk] < [llength $others]} {
    utl::error FLW 913 "chain $chain holds too few core flops to part [llength $others] other clock trees"
  }
  set order {}
  set pieces [expr {max(1, [llength $others])}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    if {$piece < [llength $others]} {
      lappend order {*}[dict get $walks [lindex $others $piece]]
    }
    set from [expr {$piece * [llength $core_walk] / $pieces}]
    set to [expr {($piece + 1) * [llength $core_walk] / $pieces - 1}]
    lappend order {*}[lrange $core_walk $from $to]
  }

  # A chain must not end on a synchronizer's first stage, whose value is not settled.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *meta* [[lindex $order $end 0] getName]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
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
