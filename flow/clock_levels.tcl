proc ::core_arrival {pin} {
  set latest ""
  foreach vertex [[get_pins $pin] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {core_clk \^ \(clock prop\)} [$path tag]]} {
        set time [expr {([$path arrival] - [[sta::find_clock core_clk] time rise]) * 1e12}]
        if {$latest eq "" || $time > $latest} { set latest $time }
      }
    }
    $paths finish
  }
  if {$latest eq ""} { utl::error FLW 955 "no rising core_clk edge at $pin" }
  return $latest
}

proc ::output_pin {inst} {
  foreach name {GCLK Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc ::input_pin {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  utl::error FLW 956 "no clock input on [$inst getName]"
}

proc ::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads of a clock cell's output, split into clock cells and sinks.
proc ::clock_loads {inst} {
  set cells {}
  set sinks {}
  set net [[::output_pin $inst] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master getType] eq "BLOCK" || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend sinks $iterm
    } else {
      lappend cells $load
    }
  }
  return [list $cells $sinks]
}

proc ::load_slew {inst} {
  set worst 0.0
  foreach iterm [[[::output_pin $inst] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set worst [expr {max($worst, [get_property [get_pins [::pin_name $iterm]] slew_max])}]
  }
  return $worst
}

proc ::stage_line {level inst parent} {
  set in [::core_arrival [::pin_name [::input_pin $inst]]]
  set out [::core_arrival [::pin_name [::output_pin $inst]]]
  return [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $level [$inst getName] $parent [[$inst getMaster] getName] $in $out]
}

# Taps from west to east.
proc ::clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_tap_* [$inst getName]]} { lappend taps [list [lindex [$inst getLocation] 0] $inst] }
  }
  return [lmap item [lsort -integer -index 0 $taps] { lindex $item 1 }]
}

# TAPS, LEVEL 1 AND LEAVES
# Arrivals at every stage go to CLOCK_LEVELS_OUT: one line for each trunk cell, node above the
# taps, tap, level-1 cell and leaf, and one for each leaf's latest and earliest sink, where a
# level-1 cell that drives its registers is its own leaf. A stage below a
# leaf (a repair buffer, say) or a sink above one is written as such, so that the split does not
# hide it.
proc ::write_sinks {out leaf parent sinks} {
  set times [lmap sink $sinks { ::core_arrival [::pin_name $sink] }]
  if {![llength $times]} return
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  puts $out [format "sinks\t%s\t%s\t%d\t%.2f\t%.2f" [$leaf getName] [$parent getName] [llength $times] $early $late]
}

proc ::write_clock_levels {} {
  set out [open $::env(CLOCK_LEVELS_OUT) w]
  puts $out "level\tcell\tparent\tmaster\tin\tout"
  set nodes {}
  set trunk {}
  foreach tap [::clock_taps] {
    set node [[[$tap findITerm A] getNet] getFirstDriverInst]
    if {$node ni $nodes} {
      puts $out [::stage_line node $node -]
      lappend nodes $node
      # Trunk cells above the node, by their depth from the port.
      set above {}
      set cell $node
      while {1} {
        set driver [[[::input_pin $cell] getNet] getFirstDriverInst]
        if {$driver eq "NULL"} break
        set above [linsert $above 0 $driver]
        set cell $driver
      }
      set depth 0
      foreach cell $above {
        incr depth
        if {$cell ni $trunk} {
          puts $out [::stage_line trunk$depth $cell -]
          lappend trunk $cell
        }
      }
    }
    puts $out [::stage_line tap $tap [$node getName]]
    lassign [::clock_loads $tap] level_one tap_sinks
    foreach sink $tap_sinks {
      puts $out [format "sink\t%s\t%s\t-\t%.2f\t%.2f" [::pin_name $sink] [$tap getName] 0 [::core_arrival [::pin_name $sink]]]
    }
    foreach cell $level_one {
      puts $out [::stage_line level1 $cell [$tap getName]]
      lassign [::clock_loads $cell] leaves cell_sinks
      if {![llength $leaves]} {
        ::write_sinks $out $cell $tap $cell_sinks
        continue
      }
      foreach sink $cell_sinks {
        puts $out [format "sink\t%s\t%s\t-\t%.2f\t%.2f" [::pin_name $sink] [$cell getName] 0 [::core_arrival [::pin_name $sink]]]
      }
      foreach leaf $leaves {
        puts $out [::stage_line leaf $leaf [$cell getName]]
        lassign [::clock_loads $leaf] deeper leaf_sinks
        foreach extra $deeper {
          puts $out [::stage_line deeper $extra [$leaf getName]]
        }
        ::write_sinks $out $leaf $cell $leaf_sinks
      }
    }
  }
  close $out
}
