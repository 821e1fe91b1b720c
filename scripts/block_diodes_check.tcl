# Every pin that flow/common/block_diodes.tcl gives a diode has one beside it: each SRAM input, each
# input port and each gate that an input port drives, on the database BLOCK_DIODES_ODB.
# openroad -no_init -exit scripts/block_diodes_check.tcl, with BLOCK_DIODES_ODB and MACRO_KEEPOUT.
# Prints BLOCK DIODES PASS, or FAIL with the pins that have none; a pin left to the flow (a net
# with a non-default rule) is listed.
foreach name {BLOCK_DIODES_ODB MACRO_KEEPOUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_db $::env(BLOCK_DIODES_ODB)
source [file join [file dirname [file normalize [info script]]] .. flow common block_diodes.tcl]
lassign [block_diodes::missing] count missing skipped
if {$count == 0} { error "no pin of $::env(BLOCK_DIODES_ODB) needs a diode: wrong database" }
puts "pins that need a diode: $count, without one: [llength $missing]"
puts "left to the flow (non-default rule): [llength $skipped] $skipped"
foreach what [lrange $missing 0 19] { puts "no diode beside $what" }
if {[llength $missing]} {
  puts "BLOCK DIODES FAIL"
  exit 1
}
puts "BLOCK DIODES PASS"
