set_dont_use $::env(DONT_USE_CELLS)

# Every port that switches meets one buffer, held against repair (the electrical rule of the
# sign-off). Port buffering before global placement gave each one, but the timing-driven placer
# keeps its own repairs, which removed most of them, so a buffer goes back wherever a port's net
# has no single buffer on the block's side. The clock ports meet their trees, and test_mode is
# constant in both modes.
set held 0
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
  # lane must match within the lane budget, so both nets are held from here on: with the fitted
  # wire values the setup repair at placement buffered one of them.
  if {[regexp {^lane[0-3]_(sym|sc|valid|start)} $name]} {
    $net setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
utl::info FLW 903 "$held port buffers held"
