# The trees of the two test ports stay as built, since timing repair removes buffers that it
# finds off the critical paths and would load these nets past the fanout limit again.
set tree_nets {}
foreach port {scan_en test_mode} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB)} $master]} continue
      set_dont_touch [get_cells [$inst getName]]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set_dont_touch [get_nets $tree_nets]
utl::info FLW 910 "[llength $tree_nets] nets of the scan_en and test_mode trees held"

