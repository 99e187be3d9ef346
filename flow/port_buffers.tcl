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
    set buffer [[lindex $cells 0] getName]
  } else {
    set buffer [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]]
  }
  set_dont_touch [get_cells $buffer]
  incr held
}
utl::info FLW 903 "$held port buffers held"
