set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/lane_nets.tcl

# Every port that switches meets one buffer, held against repair (the electrical rule of the
# sign-off). Port buffering before global placement gave each one, but the timing-driven placer
# keeps its own repairs, which removed most of them, so a buffer goes back wherever a port's net
# has no single buffer on the block's side. The clock ports meet their trees, and test_mode is
# constant in both modes.
set held 0
set removed 0
set moved 0
set lane_capture_reach 20
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(core_clk|lane_clk[0-3]|apb_clk|test_mode)$} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set dir [$bterm getIoType]
  set cells {}
  foreach iterm [$net getITerms] {
    set io [[$iterm getMTerm] getIoType]
    if {$io eq $dir} {lappend cells [$iterm getInst]}
  }
  if {![llength $cells]} continue
  if {[llength $cells] == 1 && [regexp {^BUF} [[[lindex $cells 0] getMaster] getName]]} {
    set inst [lindex $cells 0]
  } else {
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]]
  }
  $inst setDoNotTouch 1
  incr held

  # A lane bit runs from its pin through this buffer to its capture flop, and the 36 bits of a
  # lane must match within the lane budget. A buffer that the placer kept behind it is taken out
  # (with the fitted wire values it kept one on lane0_sc[0]), and both nets are held from here on.
  if {[regexp {^lane[0-3]_(sym|sc|valid|start)} $name]} {
    set output [[$inst findITerm Y] getNet]
    while {1} {
      set loads [::net_input_pins $output]
      if {[llength $loads] != 1 || [$output getBTermCount] > 0} break
      set extra [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|HB)} [[$extra getMaster] getName]] || [$extra isDoNotTouch]} break
      set beyond [[$extra findITerm Y] getNet]
      foreach iterm [$beyond getITerms] {
        if {[$iterm getInst] eq $extra} continue
        $iterm disconnect
        $iterm connect $output
      }
      odb::dbInst_destroy $extra
      odb::dbNet_destroy $beyond
      incr removed
    }
    $net setDoNotTouch 1
    $output setDoNotTouch 1

    # The timing-driven placer can pull a capture flop toward the logic that it feeds: on the
    # first layouts with the fitted wire values it left g_lane[2].u_rx.capture_valid 97 um from its
    # port buffer, and that bit took 79 ps against a median of 25 ps, over the lane budget. A
    # capture flop farther than lane_capture_reach from its buffer is moved onto it, and detailed
    # placement sets it beside.
    set loads [::net_input_pins $output]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      set flop [[lindex $loads 0] getInst]
      lassign [$inst getLocation] buffer_x buffer_y
      lassign [$flop getLocation] flop_x flop_y
      if {abs($flop_x - $buffer_x) + abs($flop_y - $buffer_y) > $lane_capture_reach * $dbu} {
        $flop setLocation $buffer_x $buffer_y
        incr moved
      }
    }
  }
}
utl::info FLW 903 "$held port buffers held, $removed buffers behind lane port buffers removed, $moved lane capture flops moved to their buffers"
