# PICTURE OF THE CORE_CLK TRUNK
source [file join [file dirname [info script]] kit_lefs.tcl]
read_def $::env(IMAGE_DEF)

# Only the trunk's nets, from the pin to the tap outputs, and the test clock feeds stay drawn
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(core_clk$|clk_trunk_|clk_tap_|clk_feed)} [$net getName]]} {
    incr kept
    continue
  }
  odb::dbNet_destroy $net
}
if {$kept < 20} {
  puts "ERROR: only $kept trunk nets in $::env(IMAGE_DEF)"
  exit 1
}
save_image -resolution 0.25 -display_option {Instances/StdCells/* false} $::env(IMAGE_PNG)
