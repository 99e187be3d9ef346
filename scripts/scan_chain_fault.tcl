read_db $::env(SCAN_LAYOUT)
source $::env(FLOW_DIR)/scan_check.tcl
set record [::read_scan_record $::env(SCAN_RECORD)]
set heads [dict create]
set tails [dict create]
set lengths [dict create]
dict for {chain elements} $record {
  set flops [lmap inst $elements { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  dict set heads $chain [[lindex $flops 0] getName]
  dict set tails $chain [[lindex $flops end] getName]
  dict set lengths $chain [llength $flops]
}
::check_scan_chains $record $heads $tails $lengths
puts "chains pass on the layout"

# MOVED SCAN INPUT
set moved [lindex [dict get $record 3] 1000]
set source [lindex [dict get $record 3] 998]
set pin [$moved findITerm SI]
$pin disconnect
$pin connect [[$source findITerm QN] getNet]
puts "[$moved getName] now fed from [$source getName]"
::check_scan_chains $record $heads $tails $lengths
puts "chains pass with a moved scan input"
