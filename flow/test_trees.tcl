# Nets of the scan_en and test_mode trees: the port nets and every net behind a buffer, inverter
# or delay cell below them.
proc ::test_tree_nets {} {
  set found {}
  foreach port {scan_en test_mode} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc ::hold_test_tree_nets {held} {
  foreach net [::test_tree_nets] {
    $net setDoNotTouch $held
  }
}

# The trees stay as built, since timing repair removes buffers that it finds off the critical
# paths and would load these nets past the fanout limit again. Later repairs open the nets alone,
# so that a leaf can take a buffer.
set held_cells 0
foreach net [::test_tree_nets] {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held_cells
    }
  }
}
utl::info FLW 910 "[llength [::test_tree_nets]] nets and $held_cells cells of the scan_en and test_mode trees held"
