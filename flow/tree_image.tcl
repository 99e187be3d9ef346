# PICTURE OF THE CORE_CLK TRUNK
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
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
