set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(HANDOFF_DEF)
read_lef $::env(HANDOFF_LEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sopt_tracker]
if {$master eq "NULL"} {
  puts "HANDOFF CHECK FAIL no macro sopt_tracker in $::env(HANDOFF_LEF)"
  exit 1
}
set faults {}

# OUTLINE
# The abstract has its origin at the lower left corner of the die.
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "size [$master getWidth] x [$master getHeight] against die [$die dx] x [$die dy]"
}

# PINS
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "pin $name missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend faults "pin $name is [$mterm getIoType] [$mterm getSigType], port [$bterm getIoType] [$bterm getSigType]"
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set port [$bterm getBBox]
    set shape [$mterm getBBox]
    set port_box [list [expr {[$port xMin] - [$die xMin]}] [expr {[$port yMin] - [$die yMin]}] \
      [expr {[$port xMax] - [$die xMin]}] [expr {[$port yMax] - [$die yMin]}]]
    set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$port_box ne $shape_box} {
      lappend faults "pin $name at {$shape_box}, port at {$port_box}"
    }
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend faults "pin [$mterm getName] has no port"
  }
  if {![llength [$mterm getMPins]]} {
    lappend faults "pin [$mterm getName] has no shape"
  }
}

# OBSTRUCTIONS
set layers {}
foreach box [$master getObstructions] {
  lappend layers [[$box getTechLayer] getName]
}
puts "HANDOFF FIGURE pins [llength [$master getMTerms]] size [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um obstructions [lsort -unique $layers]"

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "HANDOFF FAULT $fault"
  }
  puts "HANDOFF CHECK FAIL [llength $faults] faults in $::env(HANDOFF_LEF)"
  exit 1
}
puts "HANDOFF CHECK PASS $::env(HANDOFF_LEF)"
