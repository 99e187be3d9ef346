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
      global shift_hold_uncertainty
      unset -nocomplain shift_hold_uncertainty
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
      unset -nocomplain ::shift_hold_uncertainty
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

# CROSSINGS BETWEEN TREES IN SHIFT
# In shift, core_clk also clocks the lane and APB trees below their muxes, which take it at trunk
# nodes ahead of the taps. Sign-off's extraction reads the double-spaced trunk nets 7 to 10%
# heavier than the router's, so a hold path between a mux's tree and another tree reads up to
# 12 ps better in the flow, while paths within one tree agree within 2 ps (run record of the
# correlation, release 1.3 fit). The capture clock pins of such paths take SHIFT_CROSSING_HOLD_MARGIN
# on top of the constraints' hold uncertainty while the shift constraints are loaded.
proc ::mux_tree_registers {mux} {
  set registers {}
  set nets [list [[[ord::get_db_block] findInst $mux] findITerm Y]]
  set nets [list [[lindex $nets 0] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend registers [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return $registers
}

proc ::shift_crossing_clock_pins {} {
  if {[info exists ::shift_crossing_pins]} { return $::shift_crossing_pins }
  set muxes [list u_apb_clock_mux.u_mux]
  foreach lane {0 1 2 3} { lappend muxes "g_lane\[$lane\].u_rx.u_lane_clock_mux.u_mux" }
  set tree_of [dict create]
  foreach mux $muxes {
    if {[[ord::get_db_block] findInst $mux] eq "NULL"} { utl::error FLW 981 "no clock mux $mux" }
    foreach name [::mux_tree_registers $mux] { dict set tree_of $name $mux }
  }
  set outputs [dict create]
  foreach register [all_registers] {
    set name [get_full_name $register]
    if {![dict exists $tree_of $name]} continue
    set mux [dict get $tree_of $name]
    dict lappend outputs $mux {*}[get_pins -of_objects $register -filter "direction == output"]
  }
  set captures [dict create]
  foreach mux $muxes {
    foreach pin [get_fanout -from [dict get $outputs $mux] -endpoints_only -flat] {
      if {[string first / [get_full_name $pin]] < 0} continue
      set name [get_full_name [$pin instance]]
      if {![dict exists $tree_of $name] || [dict get $tree_of $name] ne $mux} { dict set captures $name 1 }
    }
  }
  foreach register [all_registers] {
    set name [get_full_name $register]
    if {![dict exists $tree_of $name]} continue
    set inputs [get_pins -of_objects $register -filter "direction == input && !is_clock"]
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[string first / [get_full_name $pin]] < 0} continue
      set start [get_full_name [$pin instance]]
      if {![dict exists $tree_of $start] || [dict get $tree_of $start] ne [dict get $tree_of $name]} {
        dict set captures $name 1
        break
      }
    }
  }
  set ::shift_crossing_pins {}
  foreach register [all_registers] {
    if {[dict exists $captures [get_full_name $register]]} {
      lappend ::shift_crossing_pins {*}[get_pins -of_objects $register -filter "is_clock"]
    }
  }
  if {![llength $::shift_crossing_pins]} { utl::error FLW 984 "no register captures across trees in shift" }
  utl::info FLW 982 "[llength $::shift_crossing_pins] register clock pins capture across trees in shift, of [dict size $tree_of] registers below the muxes"
  return $::shift_crossing_pins
}

# The shift constraints set core_clk's hold uncertainty from shift_hold_uncertainty, which
# ::load_mode_constraints shares.
proc ::set_shift_crossing_margin {} {
  if {![info exists ::shift_hold_uncertainty]} {
    utl::error FLW 983 "the shift constraints are not loaded or set no shift_hold_uncertainty"
  }
  set uncertainty [expr {$::shift_hold_uncertainty + $::env(SHIFT_CROSSING_HOLD_MARGIN)}]
  set_clock_uncertainty -hold $uncertainty [::shift_crossing_clock_pins]
  utl::info FLW 985 "shift hold uncertainty $uncertainty ps on [llength $::shift_crossing_pins] capture clock pins across trees"
}

proc ::unset_shift_crossing_margin {} {
  if {[info exists ::shift_crossing_pins]} {
    unset_clock_uncertainty -hold $::shift_crossing_pins
  }
}
