# INPUTS
foreach name {HOLD_COST_ODB HOLD_COST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {![file readable $::env(HOLD_COST_ODB)]} {
  puts "ERROR: cannot read $::env(HOLD_COST_ODB)"
  exit 1
}
set connections [expr {[info exists ::env(HOLD_COST_CONNECTIONS)] && $::env(HOLD_COST_CONNECTIONS) eq "1"}]

read_db $::env(HOLD_COST_ODB)
set block [ord::get_db_block]

# INSTANCES
# One line per instance with its master, and with the connections also one line per pin and
# port, so that the layout's netlist is read without the libraries.
set out [open $::env(HOLD_COST_OUT).part w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[$master isSequential]"
  incr count
  if {!$connections} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $out "pin\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t[$net getName]"
  }
}
if {$connections} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  }
}
close $out
if {$count == 0} {
  puts "ERROR: no instances in $::env(HOLD_COST_ODB)"
  exit 1
}
file rename -force $::env(HOLD_COST_OUT).part $::env(HOLD_COST_OUT)
puts "wrote $count instances of $::env(HOLD_COST_ODB)"
