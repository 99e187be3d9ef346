foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes sopt_tracker
read_sdc $::env(HANDOFF_SDC)

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "HANDOFF FIGURE clocks $clocks"
if {$clocks ne [lsort $::env(HANDOFF_CLOCKS)]} {
  puts "HANDOFF CHECK FAIL clocks $clocks in $::env(HANDOFF_SDC), expected $::env(HANDOFF_CLOCKS)"
  exit 1
}
puts "HANDOFF CHECK PASS $::env(HANDOFF_SDC)"
