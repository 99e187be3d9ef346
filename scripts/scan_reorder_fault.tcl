read_db $::env(SCAN_LAYOUT)
source $::env(FLOW_DIR)/scan_check.tcl
set block [ord::get_db_block]

# FLOP ABOVE THE TAPS
# A core_clk flop in the middle of chain 0 takes its clock from the trunk root's output, above
# every tap, and the reorder must stop on it.
set record [::read_scan_record $::env(SCAN_RECORD)]
set moved ""
foreach inst [lrange [dict get $record 0] 100 end-1] {
  if {[string match SDF* [[$inst getMaster] getName]] && [::scan_tree $inst] eq "core_clk"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} { utl::error FLW 996 "chain 0 has no core_clk flop to move" }
set root ""
foreach inst [$block getInsts] {
  if {[string match clk_trunk_root* [$inst getName]]} { set root $inst }
}
if {$root eq ""} { utl::error FLW 997 "no trunk root in [file tail $::env(SCAN_LAYOUT)]" }
set trunk_net [[$root findITerm Y] getNet]
set pin [$moved findITerm CLK]
[$pin getNet] setDoNotTouch 0
$trunk_net setDoNotTouch 0
$pin disconnect
$pin connect $trunk_net
puts "[$moved getName] now clocked from [$trunk_net getName]"

source $::env(FLOW_DIR)/scan_reorder.tcl
puts "the reorder passes with a flop above the taps"
