# INPUTS
foreach name {MEASURE_CORNER MEASURE_NETLIST MEASURE_SPEF MEASURE_SDC MEASURE_DUMP PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set corner $::env(MEASURE_CORNER)
if {$corner ni {SS TT FF}} {
  puts "ERROR: corner $corner is not one of SS, TT and FF"
  exit 1
}

source [file join [file dirname [info script]] liberty_files.tcl]
set libraries [::corner_liberty_files $::env(PLATFORM_DIR) $corner]

foreach path [concat $libraries $::env(MEASURE_NETLIST) $::env(MEASURE_SPEF) $::env(MEASURE_SDC)] {
  if {![file readable $path]} {
    puts "ERROR: cannot read $path"
    exit 1
  }
}

# DESIGN
foreach path $libraries { read_liberty $path }
read_verilog $::env(MEASURE_NETLIST)
link_design sopt_tracker
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

set dump [open $::env(MEASURE_DUMP).new w]
puts $dump "corner\t$corner"
puts $dump "netlist\t[file normalize $::env(MEASURE_NETLIST)]"
puts $dump "spef\t[file normalize $::env(MEASURE_SPEF)]"

# ANNOTATION
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "ERROR: parasitic annotation report not understood: $annotation"
  exit 1
}
puts $dump "annotation\t[llength [get_nets *]]\t$unannotated"

# Latency of the rising source edge of every clock that reaches a pin, in ps.
proc rise_latencies {pin side} {
  set times {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend times $clock [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      }
    }
    $paths finish
  }
  dict map {clock values} $times { tcl::mathfunc::$side {*}$values }
}

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# LANE CAPTURE
# Every register that a lane input reaches is one of its capture flops.
set lane_ports {}
set captures {}
foreach lane {0 1 2 3} {
  set names [lmap port [get_ports "lane${lane}_sym* lane${lane}_sc* lane${lane}_valid lane${lane}_start"] { get_full_name $port }]
  dict set lane_ports $lane [lsort -dictionary $names]
  foreach name [dict get $lane_ports $lane] {
    dict set captures $name [get_fanout -from [get_ports $name] -endpoints_only -flat]
  }
}

# WINDOW SLACK
# Slack carries the constraints' derates, as sign-off times the ports.
worst_slack -max
worst_slack -min
foreach lane {0 1 2 3} {
  foreach name [dict get $lane_ports $lane] {
    foreach pin [dict get $captures $name] {
      set vertex [lindex [$pin vertices] 0]
      set setup [sta::vertex_worst_slack_path $vertex max]
      set hold [sta::vertex_worst_slack_path $vertex min]
      puts $dump "slack\t$lane\t$name\t[get_full_name $pin]\t[ps [$setup slack]]\t[ps [$hold slack]]"
    }
  }
}

# Delays and latencies below are nominal, without the on-chip variation derates.
unset_timing_derate
worst_slack -max

# REGISTER CLOCK PINS
set srams [get_cells -filter "ref_name =~ fakeram*"]
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach pin [get_pins -of_objects $srams -filter "name == clk"] {
  if {$pin ni $clock_pins} { lappend clock_pins $pin }
}
set clock_pin_of {}
foreach pin $clock_pins {
  set instance [$pin instance]
  dict set clock_pin_of [get_full_name $instance] $pin
  set master [get_property $instance ref_name]
  set late [rise_latencies $pin max]
  set early [rise_latencies $pin min]
  set clocks [lsort [dict keys $late]]
  if {![llength $clocks]} {
    puts $dump "register\t$master\t[get_full_name $pin]\tnone"
  }
  foreach clock $clocks {
    set low [expr {[dict exists $early $clock] ? [format %.2f [dict get $early $clock]] : "none"}]
    puts $dump "register\t$master\t[get_full_name $pin]\t$clock\t[format %.2f [dict get $late $clock]]\t$low"
  }
}

# LANE DELAYS
foreach lane {0 1 2 3} {
  foreach name [dict get $lane_ports $lane] {
    set pins [dict get $captures $name]
    if {![llength $pins]} { puts $dump "capture\t$lane\t$name\tnone" }
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set delays {}
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path $vertex $side]
        lappend delays [ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
      }
      set instance [get_full_name [$pin instance]]
      set clock_pin [expr {[dict exists $clock_pin_of $instance] ? [get_full_name [dict get $clock_pin_of $instance]] : "none"}]
      puts $dump "capture\t$lane\t$name\t[get_full_name $pin]\t[join $delays \t]\t$clock_pin"
    }
  }
}

puts $dump "end"
close $dump
file rename -force $::env(MEASURE_DUMP).new $::env(MEASURE_DUMP)
