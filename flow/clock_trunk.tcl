set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set tap_count 16

# The trunk runs in the north band, over the buffer SRAMs.
set trunk_y [expr {$core_top - 6.0}]

# Clock wires below the taps are estimated on M5, in place of the platform's pessimistic
# figure; the trunk is priced on its own layers.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a branch of their own, early against the registers. They
# leave the clock net here and join a leaf of the register tree once it stands.
set port_net [[$block findBTerm core_clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} continue
  lappend ::sram_clock_pins [$iterm getInst]
  $iterm disconnect
}

# GATES BY SLICE
# A gate whose registers spread over several slices gets one copy in each, with the same
# enables, so that every gated net stays local and hangs one gate below its tap. The enable
# nets reach the copies through the repair after the tree, which buffers them for the gating
# check.
set slice_width [expr {$die_width / $tap_count}]
set clones 0
proc ::move_to_sinks {gate sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  $gate setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $gate setPlacementStatus PLACED
}
# A moved gate or a copy takes its test enable from the scan_en leaf of one of its registers,
# since the trees are held against repair, which would not reach a gate far from its leaf. The
# leaf nets are opened for the connection.
proc ::local_test_enable {gate sinks} {
  foreach sink $sinks {
    set enable [[$sink getInst] findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    set net [$enable getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set pin [$gate findITerm SE]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $pin disconnect
      $old setDoNotTouch 1
    }
    $pin connect $net
    $net setDoNotTouch $held
    return
  }
  utl::error FLW 923 "no register of [$gate getName] has a scan enable"
}

foreach iterm [$port_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set by_slice {}
  foreach sink [$gated_net getITerms] {
    if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
    set box [[$sink getInst] getBBox]
    set slice [expr {min($tap_count - 1, max(0, int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $slice_width)))}]
    dict lappend by_slice $slice $sink
  }
  set box [$gate getBBox]
  set home [expr {min($tap_count - 1, max(0, int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $slice_width)))}]
  if {![dict exists $by_slice $home]} {
    # None of the registers stand in the gate's own slice, so the gate moves to those of the
    # first slice that it serves, to avoid a long gated wire from the enable logic.
    set home [lindex [dict keys $by_slice] 0]
    ::move_to_sinks $gate [dict get $by_slice $home]
    ::local_test_enable $gate [dict get $by_slice $home]
  }
  dict for {slice sinks} $by_slice {
    if {$slice == $home} continue
    set server [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_slice$slice"]
    foreach pin {CLK ENA} {
      [$server findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    ::local_test_enable $server $sinks
    set server_net [odb::dbNet_create $block "[$gated_net getName]_slice$slice"]
    [$server findITerm GCLK] connect $server_net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $server_net
    }
    incr clones

    # Each copy stands among its own registers; the gate itself stays by its enable logic.
    ::move_to_sinks $server $sinks
  }
}
global_connect
detailed_placement

# SINKS BY SLICE
set slices [lrepeat $tap_count {}]
foreach iterm [$port_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set slice [expr {min($tap_count - 1, max(0, int($x / ($die_width / $tap_count))))}]
  lset slices $slice [concat [lindex $slices $slice] [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc ::trunk_buffer {cell name x y loads} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] -buffer_name $name -net_name $name]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# TAPS
# Each of the 16 taps at x = (2i+1)W/32 drives the sinks of its slice, and the tree builder
# builds below the taps only.
set trunk_insts {}
set level {}
for {set i 0} {$i < $tap_count} {incr i} {
  if {![llength [lindex $slices $i]]} continue
  set x [expr {(2 * $i + 1) * $die_width / (2 * $tap_count)}]
  set inst [::trunk_buffer BUFx12f_ASAP7_75t_SL clk_tap_$i $x $trunk_y [lindex $slices $i]]
  lappend trunk_insts $inst
  lappend level [list $i $inst]
}

# BINARY TREE
# The centre drives the two quarter nodes, each quarter node its two eighth nodes, and each
# eighth node its four taps, with no repeater between, so that no segment is longer than
# about 170 um and the trunk keeps to seven stages.
foreach depth {2 1 0} {
  set count [expr {1 << $depth}]
  set next {}
  for {set i 0} {$i < $count} {incr i} {
    set loads {}
    foreach entry $level {
      if {[lindex $entry 0] / ($tap_count / $count) == $i} {
        lappend loads "[[lindex $entry 1] getName]/A"
      }
    }
    if {![llength $loads]} continue
    set x [expr {(2 * $i + 1) * $die_width / (2 * $count)}]
    set inst [::trunk_buffer BUFx16f_ASAP7_75t_SL clk_trunk_${depth}_$i $x $trunk_y $loads]
    lappend trunk_insts $inst
    lappend next [list [expr {$i * $tap_count / $count}] $inst]
  }
  set level $next
}

# FEED FROM THE PIN
# One repeater halves the way from the pin buffer to the centre.
set pin_box [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_y [expr {double([[$pin_box getBBox] yMin]) / $dbu}]
set root_x [expr {double([$core xMin]) / $dbu + 3.0}]
set way [expr {$die_width / 2 - $root_x + $trunk_y - $pin_y}]
set driven [lindex $level 0 1]
set along [expr {$way / 2}]
set rise [expr {min($along, $trunk_y - $pin_y)}]
set x [expr {$root_x + $along - $rise}]
set driven [::trunk_buffer BUFx16f_ASAP7_75t_SL clk_trunk_feed $x [expr {$pin_y + $rise}] "[$driven getName]/A"]
lappend trunk_insts $driven
lappend trunk_insts [::trunk_buffer BUFx16f_ASAP7_75t_SL clk_trunk_root $root_x $pin_y "[$driven getName]/A"]

# RULES FOR THE TRUNK
# M6 and M7 allow only the widths 0.032, 0.160, 0.288, 0.416 and 0.544 um, so a double-width
# rule is routed at the least width without its spacing. The trunk takes 0.160 um, the first
# wide step, with the wide-metal spacing of 0.072 um, held to those two layers.
create_ndr -name clock_trunk -width {M6:M7 0.160} -spacing {M6:M7 0.072}
set trunk_nets [list [$port_net getName]]
foreach inst $trunk_insts {
  $inst setPlacementStatus PLACED
  set net [[$inst findITerm Y] getNet]
  if {![string match clk_tap_* [$inst getName]]} {
    lappend trunk_nets [$net getName]
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
set_dont_touch [get_cells [lmap inst $trunk_insts { $inst getName }]]
set_dont_touch [get_nets $trunk_nets]
set ::clock_trunk_nets $trunk_nets

# TREES BELOW THE TAPS
# Every net at a register or gate clock pin gets a tree: the taps, the gated nets and the lane
# and APB clocks behind their muxes.
set clock_nets {}
foreach inst [$block getInsts] {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] in $trunk_nets} continue
    dict set clock_nets [$net getName] 1
  }
}
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::env(CTS_ARGS) [list -clk_nets [dict keys $clock_nets] -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones -repair_clock_nets]
utl::info FLW 920 "core_clk trunk of [llength $trunk_insts] buffers, $clones gate copies, trees on [dict size $clock_nets] nets, [llength $::sram_clock_pins] SRAM clock pins held back"
