# CONFIGURATION CAPTURE IN SHIFT
# In test mode the APB request registers take core_clk through the APB clock mux from the feed
# repeater, and the configuration registers that capture the request from tap 2 through their
# gate, about 85 ps later at FF. On the layout of 38eeac2 (whole run rel1) sign-off read hold at
# 8 of their 31 D pins short by up to 1.2 ps in shift at FF, and all but one within 9 ps, where
# the flow's extraction gave at least 10 ps. Each of these D pins takes one delay cell on the
# routed layout, about 14 ps at FF. In func the same paths are the APB request crossing, with at
# least 141 ps of setup slack at SS.
set eco_cell HB1xp67_ASAP7_75t_R
set block [ord::get_db_block]
set capture_pins {}
foreach cell [get_cells -quiet {u_config.access_*}] {
  set pin [get_pins -quiet [get_full_name $cell]/D]
  if {[llength $pin]} { lappend capture_pins $pin }
}
if {[llength $capture_pins] != 31} {
  utl::error FLW 940 "[llength $capture_pins] configuration capture registers found, not 31"
}

# Only the new cells may move in legalization, so that every other wire stays valid.
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}

global_route -start_incremental
set touched {}
foreach pin $capture_pins {
  set buffer [insert_buffer -buffer_cell $eco_cell -load_pins $pin -buffer_name shift_hold_eco_ \
    -net_name shift_hold_eco_]
  set inst [$block findInst [get_full_name $buffer]]
  lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
}
detailed_placement
foreach inst $moved { $inst setPlacementStatus PLACED }

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route {*}$::all_args
utl::info FLW 941 "[llength $capture_pins] configuration capture registers each behind one $eco_cell"
