# MACROS AND PORTS OF THE DESIGN
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set dump_file $::env(OBJECTS_DIR)/floorplan_design.tsv
set place_file $::env(OBJECTS_DIR)/floorplan_place.tcl
set dump [open $dump_file w]

set die [$block getDieArea]
puts $dump [join [list die {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($v) / $dbu} }]] "\t"]
set core [$block getCoreArea]
puts $dump [join [list core {*}[lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($v) / $dbu} }]] "\t"]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    puts $dump [join [list macro [$inst getName] [$master getName] \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]] "\t"]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    puts $dump [join [list port [$bterm getName]] "\t"]
  }
}
close $dump

# PLACES
exec python3 $::env(FLOW_DIR)/floorplan.py place --design $dump_file --outline $::env(FLOORPLAN_OUTLINE) --out $place_file
source $place_file

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}
