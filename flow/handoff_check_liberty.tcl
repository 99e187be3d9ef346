read_liberty $::env(HANDOFF_MODEL)
set cell [get_lib_cells -quiet $::env(HANDOFF_LIBRARY)/sopt_tracker]
if {$cell eq ""} {
  puts "HANDOFF CHECK FAIL no cell $::env(HANDOFF_LIBRARY)/sopt_tracker in $::env(HANDOFF_MODEL)"
  exit 1
}

# CLOCK TO OUTPUT
# One instance of the model between ports, timed on core_clk alone. The clock is propagated, so
# the model's own tree latency counts as at the top.
set wrapper [open $::env(HANDOFF_WRAPPER) w]
puts $wrapper "module handoff_wrapper (core_clk, coef_valid);"
puts $wrapper "  input core_clk;"
puts $wrapper "  output coef_valid;"
puts $wrapper "  sopt_tracker u_block (.core_clk(core_clk), .coef_valid(coef_valid));"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(HANDOFF_WRAPPER)
link_design -no_black_boxes handoff_wrapper
create_clock -name core_clk -period 952 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_output_delay -clock core_clk 0 [get_ports coef_valid]
set late [expr {952 - [get_property [get_ports coef_valid] slack_max]}]
set early [get_property [get_ports coef_valid] slack_min]
puts [format "HANDOFF FIGURE coef_valid late %.1f early %.1f" $late $early]

# PINS AGAINST THE NETLIST
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes sopt_tracker
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# The reader also groups the bit pins of a bus into a bus pin, which the netlist lists by bit.
set pins {}
foreach pin [get_lib_pins $::env(HANDOFF_LIBRARY)/sopt_tracker/*] {
  dict set pins [get_name $pin] [get_property $pin direction]
}
foreach name [dict keys $pins] {
  if {[string first "\[" $name] > 0} {
    dict unset pins [string range $name 0 [string first "\[" $name]-1]
  }
}

set faults {}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend faults "port $name has no pin"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend faults "pin $name is [dict get $pins $name], port $direction"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend faults "pin $name has no port"
  }
}
puts "HANDOFF FIGURE pins [dict size $pins] ports [dict size $ports]"

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "HANDOFF FAULT $fault"
  }
  puts "HANDOFF CHECK FAIL [llength $faults] faults in $::env(HANDOFF_MODEL)"
  exit 1
}
puts "HANDOFF CHECK PASS $::env(HANDOFF_MODEL)"
