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
set held_nets [::test_tree_nets]
foreach net $held_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held_cells
    }
  }
}
utl::info FLW 943 "[llength $held_nets] nets and $held_cells cells of the scan_en and test_mode trees held"

# Constraints of one mode over those of the session. The shift constraints are read over the
# functional ones; on the way back the port delays of shift are removed first, since the
# functional constraints set delays on their own ports only, and scan_en and scan_out* would keep
# their shift budgets against the functional core_clk. The shift constraints time every port but
# the clocks, resets and test_mode against core_clk, and a delay is unset only by its clock.
proc ::load_mode_constraints {mode} {
  set ::clock_tree_built 1
  switch -- $mode {
    shift {
      source $::env(SHIFT_SDC)
    }
    func {
      set untimed {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 apb_clk core_rst_n apb_rst_n test_mode}
      set inputs {}
      foreach port [all_inputs] {
        if {[get_full_name $port] ni $untimed} { lappend inputs $port }
      }
      unset_input_delay -clock core_clk $inputs
      unset_output_delay -clock core_clk [all_outputs]
      source $::env(FUNC_SDC)
    }
    default { utl::error FLW 932 "no constraints for mode $mode" }
  }
}

# Paths from scan_en with the enable free: none while it has no input delay, as in the functional
# constraints. A shift budget left on the port after a mode change shows here (5.5 ns of setup
# miss on the layout of a936d4a, where the functional reload left it).
proc ::check_scan_en_untimed {} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay max]
  if {[llength $paths]} {
    utl::error FLW 942 "scan_en starts [llength $paths] timed path(s) in the functional constraints; a shift input delay was left on it"
  }
}
