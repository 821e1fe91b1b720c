# Every pin that flow/common/block_diodes.tcl gives a diode has one beside it: each SRAM input, each
# input port and each gate that an input port drives, on the engine's database BLOCK_DIODES_ODB.
# With BLOCK_DIODES_LATE = 1, on the top's database: each gate on an engine output whose driver
# joins late (flow/stx_top/late_outputs.tcl, from the engine's abstract in ENGINE_ABSTRACT).
# openroad -no_init -exit scripts/block_diodes_check.tcl, with BLOCK_DIODES_ODB and MACRO_KEEPOUT.
# Prints BLOCK DIODES PASS, or FAIL with the pins that have none; a pin left to the flow (a net
# with a non-default rule) is listed.
foreach name {BLOCK_DIODES_ODB MACRO_KEEPOUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_db $::env(BLOCK_DIODES_ODB)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/block_diodes.tcl
set loaded_nets {}
if {[info exists ::env(BLOCK_DIODES_LATE)] && $::env(BLOCK_DIODES_LATE)} {
  if {![info exists ::env(ENGINE_ABSTRACT)]} { error "ENGINE_ABSTRACT is not set" }
  source $root/flow/stx_top/late_outputs.tcl
  set loaded_nets [late_output_nets]
  if {![llength $loaded_nets]} { error "no late-joined engine output in $::env(BLOCK_DIODES_ODB)" }
  set ::env(BLOCK_DIODE_BLOCK_INPUTS) 0
  set ::env(BLOCK_DIODE_PORT_INPUTS) 0
}
lassign [block_diodes::missing $loaded_nets] count missing skipped
if {$count == 0} { error "no pin of $::env(BLOCK_DIODES_ODB) needs a diode: wrong database" }
puts "pins that need a diode: $count, without one: [llength $missing]"
puts "left to the flow (non-default rule): [llength $skipped] $skipped"
foreach what [lrange $missing 0 19] { puts "no diode beside $what" }
if {[llength $missing]} {
  puts "BLOCK DIODES FAIL"
  exit 1
}
puts "BLOCK DIODES PASS"
