# INPUTS
foreach name {CORRELATION_ODB CORRELATION_CORNER CORRELATION_SDC CORRELATION_PARASITICS CORRELATION_ENDPOINTS
              CORRELATION_WORST CORRELATION_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set corner $::env(CORRELATION_CORNER)
if {$corner ni {SS TT FF}} {
  puts "ERROR: corner $corner is not one of SS, TT and FF"
  exit 1
}
set parasitics $::env(CORRELATION_PARASITICS)
foreach path [list $::env(CORRELATION_ODB) $::env(CORRELATION_SDC) $::env(CORRELATION_ENDPOINTS)] {
  if {![file readable $path]} {
    puts "ERROR: cannot read $path"
    exit 1
  }
}
if {$parasitics ne "placement" && ![file readable $parasitics]} {
  puts "ERROR: parasitics $parasitics are neither a readable SPEF nor placement"
  exit 1
}

# LIBRARIES
source [file join [file dirname [info script]] .. scripts liberty_files.tcl]
foreach path [::corner_liberty_files $::env(PLATFORM_DIR) $corner] { read_liberty $path }

# LAYOUT
read_db $::env(CORRELATION_ODB)
source [file join [file dirname [info script]] .. flow extraction_fit.tcl]

# The router times the inputs of a gate that carry one signal as switching together, sign-off's
# timer one by one; 0 here times them as sign-off does.
if {[info exists ::env(CORRELATION_JOINT_INPUTS)] && $::env(CORRELATION_JOINT_INPUTS) ne ""} {
  set_joint_inputs $::env(CORRELATION_JOINT_INPUTS)
}

# PARASITICS AND CONSTRAINTS
# A SPEF is read before the constraints, whose port budgets measure the built tree, and again
# after them, because the timer keeps the reduced nets that the budgets were measured on.
if {$parasitics ne "placement"} {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics

  # Only drivers whose net has no load may stay without parasitics.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "ERROR: parasitic annotation report not understood: $annotation"
    exit 1
  }
  set loaded 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {[llength $pin] != 1} {
      puts "ERROR: unannotated driver $name not found"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  puts "parasitics: $unannotated drivers without parasitics, $loaded of them with a load"
  if {$loaded > 0} {
    puts "ERROR: $parasitics leaves $loaded loaded drivers without parasitics"
    exit 1
  }
}

# ENDPOINTS
# Each line of the list is a side (max or min) and a pin or port name.
set listed {max {} min {}}
set file [open $::env(CORRELATION_ENDPOINTS)]
foreach line [split [read $file] \n] {
  if {[llength $line] != 2} continue
  lassign $line side name
  if {[string first / $name] >= 0} {
    set object [get_pins -quiet $name]
  } else {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    puts "ERROR: endpoint $name not found"
    exit 1
  }
  dict lappend listed $side $object
}
close $file

# PATHS
# The worst path to each listed endpoint, then the timer's own worst endpoints of every group.
set out $::env(CORRELATION_OUT)
set worst $::env(CORRELATION_WORST)
foreach side {max min} {
  set pins [dict get $listed $side]
  if {[llength $pins]} {
    report_checks -path_delay $side -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
      -format json > $out.listed_$side.json
  } else {
    puts "WARNING: no $side endpoints listed"
  }
  report_checks -path_delay $side -group_path_count $worst -endpoint_path_count 1 -format json > $out.worst_$side.json
  report_worst_slack -$side
}
