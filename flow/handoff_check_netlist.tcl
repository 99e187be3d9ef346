foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes sopt_tracker
puts "HANDOFF FIGURE ports [llength [get_ports *]] instances [llength [get_cells *]]"

# PARASITICS
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation found missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation found partial]} {
    puts "HANDOFF CHECK FAIL no annotation counts for $::env(HANDOFF_SPEF)"
    exit 1
  }

  # A driver whose net has no load, such as an unused adder or SRAM output, has no wire and
  # so no parasitics. Only drivers with a load count against the limit.
  set loaded {}
  set loadless 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] != 1} {
      puts "HANDOFF CHECK FAIL unknown driver $name in the annotation report"
      exit 1
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {$net ni {"" NULL}} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr loadless
    }
  }
  puts "HANDOFF FIGURE unannotated drivers $missing without load $loadless partly $partial"
  if {$loadless + [llength $loaded] != $missing} {
    puts "HANDOFF CHECK FAIL [expr {$loadless + [llength $loaded]}] drivers listed, $missing counted"
    exit 1
  }
  if {[llength $loaded] + $partial > $::env(HANDOFF_UNANNOTATED_LIMIT)} {
    foreach name [lrange $loaded 0 19] {
      puts "HANDOFF FAULT no parasitics on $name"
    }
    puts "HANDOFF CHECK FAIL [expr {[llength $loaded] + $partial}] drivers with loads not annotated by $::env(HANDOFF_SPEF), over $::env(HANDOFF_UNANNOTATED_LIMIT)"
    exit 1
  }
}
puts "HANDOFF CHECK PASS $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)"
