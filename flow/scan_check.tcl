proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Clock cells above a clock net, nearest first, and the root of its tree: the port, or the first
# cell that is neither a buffer nor a clock gate (a clock mux).
proc ::scan_ancestry {net} {
  set key [$net getName]
  if {[dict exists $::scan_ancestry_cache $key]} {
    return [dict get $::scan_ancestry_cache $key]
  }
  set cells {}
  set root ""
  while {$root eq ""} {
    set driver [::scan_driver $net]
    if {$driver eq ""} {
      set root [$net getName]
      foreach bterm [$net getBTerms] {
        set root [$bterm getName]
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend cells $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend cells $inst
      set net [[$inst findITerm A] getNet]
    } else {
      set root [$inst getName]
    }
  }
  dict set ::scan_ancestry_cache $key [list $root $cells]
  return [list $root $cells]
}
set ::scan_ancestry_cache [dict create]

proc ::scan_clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc ::scan_tree {inst} {
  return [lindex [::scan_ancestry [::scan_clock_net $inst]] 0]
}

# HOP CLASSES
# A hop between two flops of one tree is classed by their lowest common clock cell: the leaf
# net itself, a clock gate that both hang below, the cell one level above the leaf, a tap, or
# higher.
set ::scan_hop_classes {same_leaf same_gate_copy same_level1 same_tap across_taps across_trees}

proc ::scan_hop_class {from to} {
  set from_net [::scan_clock_net $from]
  set to_net [::scan_clock_net $to]
  if {[$from_net getName] eq [$to_net getName]} { return same_leaf }
  lassign [::scan_ancestry $from_net] from_root from_cells
  lassign [::scan_ancestry $to_net] to_root to_cells
  if {$from_root ne $to_root} { return across_trees }
  set from_names [lmap inst $from_cells { $inst getName }]
  set to_names [lmap inst $to_cells { $inst getName }]
  set from_gate ""
  foreach inst $from_cells {
    if {[string match ICG* [[$inst getMaster] getName]]} { set from_gate [$inst getName]; break }
  }
  set to_gate ""
  foreach inst $to_cells {
    if {[string match ICG* [[$inst getMaster] getName]]} { set to_gate [$inst getName]; break }
  }
  if {$from_gate ne "" && $from_gate eq $to_gate} { return same_gate_copy }
  set level [llength $from_names]
  set common ""
  for {set index 0} {$index < [llength $from_names]} {incr index} {
    set other [lsearch -exact $to_names [lindex $from_names $index]]
    if {$other >= 0} {
      set level [expr {max($index, $other)}]
      set common [lindex $from_names $index]
      break
    }
  }
  if {[string match clk_tap_* $common]} { return same_tap }
  if {$level == 1} { return same_level1 }
  return across_taps
}

# Hop counts by class, hop wire in um and the longest hop, over a record of {chain {instance ...}}.
proc ::scan_hop_figures {record} {
  set dbu [[ord::get_db_block] getDefUnits]
  set counts [dict create]
  foreach class $::scan_hop_classes { dict set counts $class 0 }
  set wire 0.0
  set longest 0.0
  dict for {chain elements} $record {
    set previous ""
    foreach inst $elements {
      if {[string match DLL* [[$inst getMaster] getName]]} continue
      if {$previous ne ""} {
        dict incr counts [::scan_hop_class $previous $inst]
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set hop [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        set wire [expr {$wire + $hop}]
        set longest [expr {max($longest, $hop)}]
      }
      set previous $inst
    }
  }
  return [list $counts $wire $longest]
}

# The scan source of an input pin: the output that drives it through buffers, inverters and delay
# cells, with the number of inversions on the way, or the port that drives it.
proc ::scan_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver [::scan_driver $net]
    if {$driver eq ""} { return [list none "" $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list inst [$inst getName] $inversions]
    }
  }
  return [list none "" $inversions]
}

# CHECK
# Every chain runs from its scan_in port through the recorded elements to its scan_out port, each
# element fed by the one before it, with exactly the recorded flops, its ends on core_clk flops
# that are not synchronizer stages, and a lockup latch at every change of clock tree and nowhere
# else, never fed by a synchronizer's first stage.
proc ::check_scan_chains {record heads tails lengths} {
  set block [ord::get_db_block]
  set seen [dict create]
  dict for {chain elements} $record {
    set flops [lmap inst $elements { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    if {[llength $flops] != [dict get $lengths $chain]} {
      utl::error FLW 960 "chain $chain holds [llength $flops] flops, not [dict get $lengths $chain]"
    }
    set head [lindex $elements 0]
    set tail [lindex $elements end]
    if {[$head getName] ne [dict get $heads $chain] || [$tail getName] ne [dict get $tails $chain]} {
      utl::error FLW 961 "chain $chain runs from [$head getName] to [$tail getName], not from [dict get $heads $chain] to [dict get $tails $chain]"
    }
    foreach end [list $head $tail] {
      if {[::scan_tree $end] ne "core_clk" || [string match *.meta* [$end getName]]} {
        utl::error FLW 962 "chain $chain ends on [$end getName], a synchronizer stage or outside the core_clk tree"
      }
    }
    lassign [::scan_source [$head findITerm SI]] kind name inversions
    if {$kind ne "port" || $name ne "scan_in\[$chain\]"} {
      utl::error FLW 963 "chain $chain: [$head getName] is fed from $kind $name, not from scan_in\[$chain\]"
    }
    set previous ""
    set previous_flop ""
    foreach inst $elements {
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        utl::error FLW 964 "$name stands in chains [dict get $seen $name] and $chain"
      }
      dict set seen $name $chain
      set latch [string match DLL* [[$inst getMaster] getName]]
      if {$previous ne ""} {
        lassign [::scan_source [$inst findITerm [expr {$latch ? "D" : "SI"}]]] kind source inversions
        if {$kind ne "inst" || $source ne [$previous getName] || $inversions % 2} {
          utl::error FLW 965 "chain $chain: $name is fed from $kind $source with $inversions inversions, not from [$previous getName]"
        }
      }
      if {$latch} {
        if {$previous eq "" || [string match DLL* [[$previous getMaster] getName]]} {
          utl::error FLW 966 "chain $chain: lockup latch $name does not follow a flop"
        }
        if {[string match *.meta* [$previous getName]]} {
          utl::error FLW 967 "chain $chain feeds the lockup latch $name from the synchronizer stage [$previous getName]"
        }
        if {[::scan_tree $inst] ne [::scan_tree $previous]} {
          utl::error FLW 966 "chain $chain: lockup latch $name is clocked on [::scan_tree $inst], its feeder on [::scan_tree $previous]"
        }
      } else {
        if {$previous_flop ne ""} {
          set change [expr {[::scan_tree $inst] ne [::scan_tree $previous_flop]}]
          set latched [expr {$previous ne $previous_flop}]
          if {$change != $latched} {
            utl::error FLW 968 "chain $chain: [expr {$change ? "no lockup latch" : "a lockup latch"}] between [$previous_flop getName] and $name"
          }
        }
        set previous_flop $inst
      }
      set previous $inst
    }

    # The scan_out gate reads the tail through buffers only.
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set gate ""
    while {$gate eq ""} {
      set driver [::scan_driver $net]
      if {$driver eq ""} { utl::error FLW 969 "scan_out\[$chain\] has no driver" }
      set inst [$driver getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
      } else {
        set gate $inst
      }
    }
    set reached 0
    foreach iterm [$gate getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      lassign [::scan_source $iterm] kind source inversions
      if {$kind eq "inst" && $source eq [$tail getName] && $inversions % 2 == 0} { set reached 1 }
    }
    if {!$reached} {
      utl::error FLW 969 "scan_out\[$chain\] is not reached from the tail [$tail getName]"
    }
  }

  # Every scan flop and lockup latch in the design stands in a chain.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match SDFH* $master] || [string match scan_lockup_* [$inst getName]]) && ![dict exists $seen [$inst getName]]} {
      utl::error FLW 964 "[$inst getName] stands in no chain"
    }
  }
}

proc ::read_scan_record {path} {
  set block [ord::get_db_block]
  set record [dict create]
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name kind tree
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 959 "$name of chain $chain is not in the design" }
    dict lappend record $chain $inst
  }
  close $file
  return $record
}

proc ::write_scan_record {path record} {
  set file [open $path w]
  puts $file "chain\tposition\tinstance\tkind\tclock_tree"
  dict for {chain elements} $record {
    set position 0
    foreach inst $elements {
      set kind [expr {[string match DLL* [[$inst getMaster] getName]] ? "latch" : "flop"}]
      puts $file "$chain\t$position\t[$inst getName]\t$kind\t[::scan_tree $inst]"
      incr position
    }
  }
  close $file
}
