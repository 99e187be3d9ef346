set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set tap_count 16
set db [ord::get_db]

# The trunk runs in the north band, over the buffer SRAMs.
set trunk_y [expr {$core_top - 6.0}]

# Clock wires below the taps are estimated on M5, in place of the platform's pessimistic
# figure; the trunk is priced on its own layers.
set_wire_rc -clock -layer M5

# LOCAL TREE
# Below each tap every core_clk sink sees one stage: a copy of its clock gate, or for ungated
# registers and SRAMs a buffer that stands in for one. A copy drives at most
# CLOCK_REGISTERS_PER_COPY registers directly, within a box of CLOCK_COPY_SPAN um (half perimeter).
# The tree builder leaves these nets alone.
set port_net [[$block findBTerm core_clk] getNet]
set ::tap_count $tap_count
set ::slice_width [expr {$die_width / $tap_count}]
set copy_size $::env(CLOCK_REGISTERS_PER_COPY)
set copy_span $::env(CLOCK_COPY_SPAN)
set stand_in_cell [$db findMaster BUFx4f_ASAP7_75t_SL]
set gate_cell [$db findMaster ICGx4_ASAP7_75t_SL]
set ::core_local_nets {}

proc ::slice_of {x} {
  return [expr {min($::tap_count - 1, max(0, int($x / $::slice_width)))}]
}

# An item is {x y payload} in um, at the pin, since an SRAM clock pin lies at its macro's edge.
proc ::sink_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
}

proc ::centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Alternate bisection across the longer side, into the fewest clusters of at most size items,
# each within a box of span um (half perimeter) where a third argument gives one. A group too
# small to halve into two copies of CLOCK_MIN_COPY_REGISTERS stays whole within twice the span.
# Beyond that its wire costs more than a light copy: on the layout of 3e25f5e a group of six with
# one register far off drove 78 fF, and that register's clock pin saw 409 ps of slew at SS.
proc ::clusters {items size {span 1e9}} {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set small [expr {$count < 2 * $::env(CLOCK_MIN_COPY_REGISTERS) && $width + $height <= 2 * $span}]
  if {$count == 1 || ($count <= $size && ($small || $width + $height <= $span))} { return [list $items] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  return [concat [::clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $span] [::clusters [lrange $sorted $cut end] $size $span]]
}

proc ::place_at {inst x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Nets never take the name of an instance, since a Verilog module has one name space for both.
proc ::new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::core_local_nets $name
  return $net
}

proc ::attach {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# A gate copy takes its test enable from the scan_en leaf of one of its registers, since the test
# trees are held against repair, which would not reach a gate far from its leaf.
proc ::local_test_enable {gate sinks} {
  foreach item $sinks {
    set enable [[[lindex $item 2] getInst] findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    set net [$enable getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set pin [$gate findITerm SE]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      set old_held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $pin disconnect
      $old setDoNotTouch $old_held
    }
    $pin connect $net
    $net setDoNotTouch $held
    return
  }
  utl::error FLW 923 "no register of [$gate getName] has a scan enable"
}

# GATES
# Each gate's registers are cut by slice and then into clusters, and each cluster gets one copy
# of the gate at its centre, with the same enable.
set gate_copies 0
set min_copy_sinks $::env(CLOCK_MIN_COPY_REGISTERS)
set merged_slices 0
set gates {}
foreach iterm [$port_net getITerms] {
  set gate [$iterm getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} { lappend gates $gate }
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set by_slice {}
  foreach sink [$gated_net getITerms] {
    if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
    set item [::sink_item $sink]
    dict lappend by_slice [::slice_of [lindex $item 0]] $item
  }
  # A copy with a register or two is far lighter than the rest and came about 60 ps early at SS
  # on one layout, beyond the reach of the routed sizing. A slice with fewer than
  # min_copy_sinks of the gate's registers hands them to the nearest slice that has more.
  set small [dict keys [dict filter $by_slice script {slice sinks} { expr {[llength $sinks] < $min_copy_sinks} }]]
  set large [dict keys [dict filter $by_slice script {slice sinks} { expr {[llength $sinks] >= $min_copy_sinks} }]]
  if {[llength $large]} {
    foreach slice $small {
      set nearest [lindex [lsort -integer -index 0 [lmap other $large { list [expr {abs($other - $slice)}] $other }]] 0 1]
      dict lappend by_slice $nearest {*}[dict get $by_slice $slice]
      dict unset by_slice $slice
      incr merged_slices
    }
  }
  foreach sink [$gated_net getITerms] {
    if {[[$sink getMTerm] getIoType] eq "INPUT"} { $sink disconnect }
  }
  $gate swapMaster $gate_cell
  set first 1
  dict for {slice sinks} $by_slice {
    foreach cluster [::clusters $sinks $copy_size $copy_span] {
      if {$first} {
        set copy $gate
        set copy_net $gated_net
        set first 0
        lappend ::core_local_nets [$gated_net getName]
      } else {
        set copy [odb::dbInst_create $block $gate_cell "[$gate getName]_copy$gate_copies"]
        foreach pin {CLK ENA} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [::new_net "[$gated_net getName]_copy$gate_copies"]
        [$copy findITerm GCLK] connect $copy_net
        incr gate_copies
      }
      ::attach $cluster $copy_net
      ::local_test_enable $copy $cluster
      ::place_at $copy {*}[::centre $cluster]
    }
  }
}

# UNGATED REGISTERS AND SRAMS
# The ungated registers of each slice are cut into clusters, each below one stand-in buffer. Each
# SRAM clock pin gets a stand-in of its own beside it.
set stand_ins 0
set by_slice {}
set srams {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend srams [list [::sink_item $iterm]]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set item [::sink_item $iterm]
    dict lappend by_slice [::slice_of [lindex $item 0]] $item
  }
}
set groups $srams
dict for {slice sinks} $by_slice {
  lappend groups {*}[::clusters $sinks $copy_size $copy_span]
}
foreach cluster $groups {
  set name "clk_stand_in_[::slice_of [lindex $cluster 0 0]]_$stand_ins"
  set stand_in [odb::dbInst_create $block $stand_in_cell $name]
  set stand_in_net [::new_net "${name}_net"]
  [$stand_in findITerm A] connect $port_net
  [$stand_in findITerm Y] connect $stand_in_net
  ::attach $cluster $stand_in_net
  ::place_at $stand_in {*}[::centre $cluster]
  incr stand_ins
}
global_connect
detailed_placement

# SINKS BY SLICE
set slices [lrepeat $tap_count {}]
set heights [lrepeat $tap_count {}]
foreach iterm [$port_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  lassign [::sink_item $iterm] x y
  set slice [::slice_of $x]
  lset slices $slice [concat [lindex $slices $slice] [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  lset heights $slice [concat [lindex $heights $slice] $y]
}

proc ::trunk_buffer {cell name x y loads} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] -buffer_name $name -net_name $name]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# TAPS
# Each slice at x = (2i+1)W/32 gets one tap for every CLOCK_TAP_LOADS level-1 cells, which split by
# height, and at first the slice's clock muxes too, which move to trunk nodes below (TEST CLOCK
# FEEDS). A tap stands at the mean height of its loads.
set trunk_insts {}
set trunk_nodes {}
set slice_taps [lrepeat $tap_count {}]
set tap_loads $::env(CLOCK_TAP_LOADS)
# A slice with fewer than half a tap's loads hands them to the neighbour with more, since a tap
# that light comes early at its least size.
set joined_slices 0
for {set i 0} {$i < $tap_count} {incr i} {
  set count [llength [lindex $slices $i]]
  if {$count == 0 || $count >= $tap_loads / 2} continue
  set neighbours [lmap other [list [expr {$i - 1}] [expr {$i + 1}]] { expr {$other >= 0 && $other < $tap_count ? $other : [continue]} }]
  set other [lindex [lsort -integer -decreasing -index 1 [lmap other $neighbours { list $other [llength [lindex $slices $other]] }]] 0 0]
  lset slices $other [concat [lindex $slices $other] [lindex $slices $i]]
  lset heights $other [concat [lindex $heights $other] [lindex $heights $i]]
  lset slices $i {}
  lset heights $i {}
  incr joined_slices
}
for {set i 0} {$i < $tap_count} {incr i} {
  set loads [lindex $slices $i]
  if {![llength $loads]} continue
  set x [expr {(2 * $i + 1) * $die_width / (2 * $tap_count)}]
  set by_height [lsort -real -index 1 [lmap pin $loads y [lindex $heights $i] { list $pin $y }]]
  set parts [expr {([llength $by_height] + $tap_loads - 1) / $tap_loads}]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $by_height] / $parts}]
    set last [expr {($part + 1) * [llength $by_height] / $parts - 1}]
    set group [lrange $by_height $first $last]
    set y [expr {min($trunk_y, [::tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    set name [expr {$part ? "clk_tap_${i}_$part" : "clk_tap_$i"}]
    set inst [::trunk_buffer BUFx12f_ASAP7_75t_SL $name $x $y [lmap item $group { lindex $item 0 }]]
    lappend trunk_insts $inst
    lset slice_taps $i [concat [lindex $slice_taps $i] [list "[$inst getName]/A"]]
  }
}

set node_cell BUFx12f_ASAP7_75t_SL
set pin_box [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_y [expr {double([[$pin_box getBBox] yMin]) / $dbu}]
set root_x [expr {double([$core xMin]) / $dbu + 3.0}]

# Where a point a given way along the route from the root stands: up from the pin on M7 first,
# then east along the trunk.
proc ::along_route {way root_x pin_y trunk_y} {
  set rise [expr {min($way, $trunk_y - $pin_y)}]
  return [list [expr {$root_x + $way - $rise}] [expr {$pin_y + $rise}]]
}

if {$::env(CLOCK_TRUNK) eq "binary"} {
  # BINARY TRUNK
  # Each branch point holds a node for each branch, so that the segment ahead ends on inputs
  # rather than on several wires. A node of an eighth half drives the taps of two slices.
  # A half with more than CLOCK_NODE_TAPS taps gets nodes for each of its slices, each driving at
  # most that many of the slice's taps, every other one in order of height, so that the nodes of
  # a dense slice carry alike loads. A node stands on the trunk above the mean x of its taps: at
  # the eighth point the dense slices' taps hung 62 um away and their tap nets took up to 27 ps
  # on the estimate.
  set level {}
  set node_taps $::env(CLOCK_NODE_TAPS)
  for {set i 0} {$i < 4} {incr i} {
    set x [expr {(2 * $i + 1) * $die_width / 8}]
    foreach half {0 1} {
      set inputs {}
      set pair [list [expr {4 * $i + 2 * $half}] [expr {4 * $i + 2 * $half + 1}]]
      set groups [list [concat {*}[lmap slice $pair { lindex $slice_taps $slice }]]]
      if {[llength [lindex $groups 0]] > $node_taps} {
        set groups {}
        foreach slice $pair {
          set taps [lindex $slice_taps $slice]
          set parts [expr {([llength $taps] + $node_taps - 1) / $node_taps}]
          for {set part 0} {$part < $parts} {incr part} {
            set count -1
            lappend groups [lmap {index tap} [concat {*}[lmap tap $taps { list [incr count] $tap }]] { expr {$index % $parts == $part ? $tap : [continue]} }]
          }
        }
      }
      set part 0
      foreach loads $groups {
        if {![llength $loads]} continue
        set along [::tcl::mathop::+ {*}[lmap pin $loads { lindex [[$block findInst [file dirname $pin]] getLocation] 0 }]]
        set inst [::trunk_buffer $node_cell clk_trunk_2_${i}_${half}_$part [expr {double($along) / [llength $loads] / $dbu}] $trunk_y $loads]
        dict set trunk_nodes 2_${i}_${half}_$part $inst
        lappend trunk_insts $inst
        lappend inputs "[$inst getName]/A"
        incr part
      }
      lappend level $inputs
    }
  }

  # Each quarter point holds one node for each eighth half below it, and the centre one for each
  # quarter point: one node for both halves of a dense eighth pair, 5 to 10 loads over 165 um, put
  # the inputs of its eighth nodes 25 ps apart on the estimate.
  foreach depth {1 0} groups_per_point {4 2} {
    set count [expr {1 << $depth}]
    set next {}
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {(2 * $i + 1) * $die_width / (2 * $count)}]
      set inputs {}
      for {set group 0} {$group < $groups_per_point} {incr group} {
        set loads [lindex $level [expr {$groups_per_point * $i + $group}]]
        if {![llength $loads]} continue
        set inst [::trunk_buffer $node_cell clk_trunk_${depth}_${i}_$group $x $trunk_y $loads]
        dict set trunk_nodes ${depth}_${i}_$group $inst
        lappend trunk_insts $inst
        lappend inputs "[$inst getName]/A"
      }
      lappend next $inputs
    }
    set level $next
  }

  # FEED FROM THE PIN
  # A root at the pin and two repeaters divide the way to the centre into thirds.
  set way [expr {$die_width / 2 - $root_x + $trunk_y - $pin_y}]
  set loads [lindex $level 0]
  foreach index {2 1} {
    lassign [::along_route [expr {$way * $index / 3.0}] $root_x $pin_y $trunk_y] x y
    set inst [::trunk_buffer $node_cell clk_trunk_repeater_$index $x $y $loads]
    dict set trunk_nodes repeater_$index $inst
    lappend trunk_insts $inst
    set loads "[$inst getName]/A"
  }
  set inst [::trunk_buffer $node_cell clk_trunk_root $root_x $pin_y $loads]
  dict set trunk_nodes root $inst
  lappend trunk_insts $inst
} elseif {$::env(CLOCK_TRUNK) eq "spine"} {
  # SPINE
  # Nodes CLOCK_SPINE_PITCH um apart from the root along the route to the east end. Each slice's
  # taps hang below a slice driver above the slice, and each driver on the node nearest to it;
  # the drivers near the pin are held back by delay buffers after the sizing below.
  set pitch $::env(CLOCK_SPINE_PITCH)
  set way [expr {$die_width - $root_x + $trunk_y - $pin_y}]
  set count [expr {int(($way - $::slice_width / 2) / $pitch)}]
  set node_x {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend node_x [lindex [::along_route [expr {$index * $pitch}] $root_x $pin_y $trunk_y] 0]
  }
  set node_loads [lrepeat [expr {$count + 1}] {}]
  set ::slice_drivers {}
  for {set i 0} {$i < $tap_count} {incr i} {
    if {![llength [lindex $slice_taps $i]]} continue
    set x [expr {(2 * $i + 1) * $die_width / (2 * $tap_count)}]
    set inst [::trunk_buffer $node_cell clk_trunk_slice_$i $x $trunk_y [lindex $slice_taps $i]]
    lappend trunk_insts $inst
    lappend ::slice_drivers $inst
    set best 0
    set shortest ""
    for {set index 0} {$index < $count} {incr index} {
      set distance [expr {abs([lindex $node_x $index] - $x)}]
      if {$shortest eq "" || $distance < $shortest} {
        set shortest $distance
        set best [expr {$index + 1}]
      }
    }
    lset node_loads $best [concat [lindex $node_loads $best] [list "[$inst getName]/A"]]
  }
  set loads {}
  for {set index $count} {$index >= 1} {incr index -1} {
    lassign [::along_route [expr {$index * $pitch}] $root_x $pin_y $trunk_y] x y
    set loads [concat $loads [lindex $node_loads $index]]
    set inst [::trunk_buffer $node_cell clk_trunk_spine_$index $x $y $loads]
    dict set trunk_nodes spine_$index $inst
    lappend trunk_insts $inst
    set loads [list "[$inst getName]/A"]
  }
  set inst [::trunk_buffer $node_cell clk_trunk_root $root_x $pin_y [concat $loads [lindex $node_loads 0]]]
  dict set trunk_nodes root $inst
  lappend trunk_insts $inst
} else {
  utl::error FLW 990 "CLOCK_TRUNK is $::env(CLOCK_TRUNK), not binary or spine"
}

# TEST CLOCK FEEDS
# In test mode the lane and APB trees hang below their clock muxes, which stand a mux and a tree
# of their own below the taps, so in shift they would reach their registers well after the core
# registers beside them. Each mux takes core_clk from an earlier trunk node (CLOCK_TEST_FEEDS)
# through a BUFx12f at that node, so that the wire to the mux, up to 260 um, does not load the
# trunk in either mode.
set feeds {}
foreach {name node} $::env(CLOCK_TEST_FEEDS) {
  if {$name eq "apb"} {
    lappend feeds u_apb_clock_mux.u_mux $node
  } else {
    lappend feeds "g_lane\[[string range $name 4 end]\].u_rx.u_lane_clock_mux.u_mux" $node
  }
}
set feed_buffers {}
foreach {mux node} $feeds {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} { utl::error FLW 927 "no clock mux $mux" }
  if {![dict exists $trunk_nodes $node]} { utl::error FLW 991 "no trunk node $node for $mux" }
  set pin [$inst findITerm B1]
  $pin disconnect
  set driver [dict get $trunk_nodes $node]
  $pin connect [[$driver findITerm Y] getNet]
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $mux/B1] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_feed -net_name clk_feed_net]
  lappend feed_buffers [get_full_name $buffer]
}

# RULES FOR THE TRUNK
# The trunk keeps the least width of M6 and M7 (0.032 um) at double spacing. At 0.160 um, the
# first wide step, the eighth nodes switched only 2 to 10 ps earlier in the flow, since the nodes
# that drive the wider wire slow by about as much as its wire delay falls. Sign-off's extraction
# reads a wide wire at the least width's resistance whatever its drawn width, and on that layout
# it put the capture clock of a shift hold path 62 ps later at FF than the flow did.
create_ndr -name clock_trunk -spacing {M6:M7 0.064}
# The tap nets take the same rule, so that the level-1 cells at the near and far ends of a slice
# see the tap within a few ps.
set trunk_nets [list [$port_net getName]]
foreach inst $trunk_insts {
  $inst setPlacementStatus PLACED
  lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
set_dont_touch [get_cells [lmap inst $trunk_insts { $inst getName }]]
set_dont_touch [get_cells $feed_buffers]
set_dont_touch [get_nets $trunk_nets]
set ::clock_trunk_nets $trunk_nets

# SIZING
source $::env(FLOW_DIR)/clock_levels.tcl
# Over placement parasitics at the slow corner, each tap and then each level-1 cell takes the size
# that brings the latest arrival below it nearest the median of its level.
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement

# Latest arrival of the rising edge of core_clk.
proc ::arrival {pin} {
  set latest ""
  foreach vertex [[get_pins $pin] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {core_clk \^ \(clock prop\)} [$path tag]]} {
        set time [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $time > $latest} { set latest $time }
      }
    }
    $paths finish
  }
  if {$latest eq ""} { utl::error FLW 925 "no rising core_clk edge at $pin" }
  return $latest
}

proc ::latest_below {inst} {
  set net [[::output_iterm $inst] getNet]
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set latest [expr {max($latest, [::arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"])}]
  }
  return $latest
}

proc ::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A ladder in order of drive strength is not in order of delay: at SS, BUFx4f is faster than
# BUFx5 and BUFx4 slower than BUFx3, and the order changes with the load (the lightest and the
# heaviest leaves of one layout gave different orders). Each cell therefore takes the ladder put
# in order of the delay that each size gives at its own number of loads, timed once on one cell
# with that many loads, slowest first.
proc ::ladder_at {inst sizes} {
  set db [ord::get_db]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set present [[$inst getMaster] getName]
  set timed {}
  foreach size $sizes {
    $inst swapMaster [$db findMaster $size]
    lappend timed [list $size [::latest_below $inst]]
  }
  $inst swapMaster [$db findMaster $present]
  $inst setDoNotTouch $held
  return [lmap item [lsort -real -decreasing -index 1 $timed] { lindex $item 0 }]
}

proc ::output_iterm {inst} {
  return [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]]
}

# Where ::slew_floor is set, a size that lets the slew at a load pass CLOCK_SINK_SLEW at SS
# counts as far off, since the registers' clock pins must keep sign-off's 60 ps at TT. The taps
# drive gate and buffer inputs, which that limit does not reach.
proc ::size_error {inst target} {
  set error [expr {abs([::latest_below $inst] - $target)}]
  if {$::slew_floor && [::load_slew $inst] > $::env(CLOCK_SINK_SLEW)} { set error [expr {$error + 1000.0}] }
  return $error
}

# Sizes are tried one step at a time from the present one, toward the target, along the ladder
# of the cell's load.
proc ::balance {insts sizes target} {
  set db [ord::get_db]
  set ladders [dict create]
  foreach inst $insts {
    set load [[[::output_iterm $inst] getNet] getITermCount]
    if {![dict exists $ladders $load]} { dict set ladders $load [::ladder_at $inst $sizes] }
  }
  set orders [lsort -unique [dict values $ladders]]
  utl::info FLW 957 "[llength $insts] cells with [dict size $ladders] loads and [llength $orders] orders of [llength $sizes] sizes"
  set worst 0.0
  foreach inst $insts {
    set ladder [dict get $ladders [[[::output_iterm $inst] getNet] getITermCount]]
    set step [lsearch -exact $ladder [[$inst getMaster] getName]]
    set best_error [::size_error $inst $target]
    set best $step
    foreach direction {1 -1} {
      set next [expr {$best + $direction}]
      while {$next >= 0 && $next < [llength $ladder]} {
        $inst swapMaster [$db findMaster [lindex $ladder $next]]
        set error [::size_error $inst $target]
        if {$error >= $best_error} break
        set best_error $error
        set best $next
        incr next $direction
      }
      $inst swapMaster [$db findMaster [lindex $ladder $best]]
    }
    set worst [expr {max($worst, $best_error)}]
  }
  return $worst
}

# SPINE DELAYS
# Each slice driver of a spine that its taps see before the latest is held back by a chain of
# BUFx4f at its input, as many as bring it nearest the latest.
set delay_buffers {}
if {$::env(CLOCK_TRUNK) eq "spine"} {
  set latest [tcl::mathfunc::max {*}[lmap inst $::slice_drivers { ::latest_below $inst }]]
  foreach inst $::slice_drivers {
    set feed [[$inst findITerm A] getNet]
    $feed setDoNotTouch 0
    $inst setDoNotTouch 0
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set step 15.0
    set before [::latest_below $inst]
    while {$latest - $before > $step / 2} {
      set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins [$inst getName]/A] -location $location \
        -buffer_name clk_spine_delay -net_name clk_spine_delay_net]
      lappend delay_buffers [$block findInst [get_full_name $buffer]]
      estimate_parasitics -placement
      set after [::latest_below $inst]
      set step [expr {max(1.0, $after - $before)}]
      set before $after
    }
    $feed setDoNotTouch 1
    $inst setDoNotTouch 1
  }
  foreach inst $delay_buffers {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    lappend ::core_local_nets [[[$inst findITerm Y] getNet] getName]
  }
  utl::info FLW 992 "spine: [llength $delay_buffers] delay buffers on [llength $::slice_drivers] slice drivers, latest tap input [format %.1f $latest] ps"
}

set level_one_gates {}
set level_one_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_stand_in_* $name]} {
    lappend level_one_buffers $inst
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm GCLK] getNet] getName] in $::core_local_nets} {
    lappend level_one_gates $inst
  }
}
set taps [lmap inst $trunk_insts { expr {[string match clk_tap_* [$inst getName]] ? $inst : [continue]} }]
set tap_sizes [lmap size {x6f x8 x10 x12f x16f x24} { string cat BUF $size _ASAP7_75t_SL }]
# The nodes above the taps come first: on the routed trials their outputs spread over 37 ps, as
# a node with four taps down a dense slice loads its output more than one in the north band.
set ::slew_floor 0
set nodes [lsort -unique [lmap inst $taps { [[$inst findITerm A] getNet] getFirstDriverInst }]]
set node_target [::median [lmap inst $nodes { ::latest_below $inst }]]
foreach inst $nodes { $inst setDoNotTouch 0 }
set node_error [::balance $nodes $tap_sizes $node_target]
foreach inst $nodes { $inst setDoNotTouch 1 }
set tap_target [::median [lmap inst $taps { ::latest_below $inst }]]
foreach inst $taps { $inst setDoNotTouch 0 }
set ::slew_floor 0
set tap_error [::balance $taps $tap_sizes $tap_target]
set ::slew_floor 1
foreach inst $taps { $inst setDoNotTouch 1 }
set gate_sizes [lmap size {x2 x3 x4 x5 x6p67DC x8DC} { string cat ICG $size _ASAP7_75t_SL }]
set buffer_sizes [lmap size {x2 x3 x4 x4f x5 x6f x8 x10 x12f} { string cat BUF $size _ASAP7_75t_SL }]
set level_one [concat $level_one_gates $level_one_buffers]
set level_one_target [::median [lmap inst $level_one { ::latest_below $inst }]]
set gate_error [::balance $level_one_gates $gate_sizes $level_one_target]
set stand_in_error [::balance $level_one_buffers $buffer_sizes $level_one_target]
utl::info FLW 926 "nodes at [format %.1f $node_target] ps, worst error [format %.1f $node_error] ps; taps at [format %.1f $tap_target] ps, worst error [format %.1f $tap_error] ps; level 1 at [format %.1f $level_one_target] ps, worst error [format %.1f $gate_error] ps at gates and [format %.1f $stand_in_error] ps at stand-ins"
detailed_placement

# LANE AND APB TREES
# The tree builder builds below the lane and APB clock muxes only: every other net at a register
# or gate clock pin belongs to the trunk or the local core_clk tree.
set core_nets [concat $trunk_nets $::core_local_nets]
foreach inst $trunk_insts {
  lappend core_nets [[[$inst findITerm Y] getNet] getName]
}
set core_nets [lsort -unique $core_nets]
set clock_nets {}
foreach inst [$block getInsts] {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact -sorted $core_nets [$net getName]] >= 0} continue
    dict set clock_nets [$net getName] 1
  }
}
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::env(CTS_ARGS) [list -clk_nets [dict keys $clock_nets] -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones -repair_clock_nets]
utl::info FLW 920 "core_clk $::env(CLOCK_TRUNK) trunk of [llength $trunk_insts] buffers ($joined_slices light slices joined to a neighbour), [llength $gates] gates with $gate_copies copies ($merged_slices slices with under $min_copy_sinks of a gate's registers joined to a neighbour), $stand_ins stand-in buffers; trees on [dict size $clock_nets] lane and APB nets"
