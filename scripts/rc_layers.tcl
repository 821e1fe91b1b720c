# Routed length of every signal and clock net on each routing layer, from a routed database.
# RC_ODB: the database; RC_OUT: the CSV to write (net name, then microns per routing layer);
# RC_SIGTYPE, if set: SIGNAL or CLOCK, to write only nets of that type.
# Used by scripts/rc_fit.py to fit per-layer wire capacitance against a sign-off extraction.
foreach var {RC_ODB RC_OUT} {
  if {![info exists ::env($var)]} {
    puts "RC: $var is not set"
    exit 1
  }
}
read_db $::env(RC_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend routing [$layer getNumber] [$layer getName]
  }
}
set stream [open $::env(RC_OUT) w]
puts $stream [join [concat net [dict values $routing]] ,]
set count 0
foreach net [$block getNets] {
  set types {SIGNAL CLOCK}
  if {[info exists ::env(RC_SIGTYPE)] && $::env(RC_SIGTYPE) ne ""} { set types [list $::env(RC_SIGTYPE)] }
  if {[$net getSigType] ni $types} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set lengths [drt::route_layer_lengths $wire]
  set row [list [$net getName]]
  dict for {number name} $routing {
    lappend row [ord::dbu_to_microns [lindex $lengths $number]]
  }
  puts $stream [join $row ,]
  incr count
}
close $stream
if {$count == 0} {
  puts "RC: no routed net in $::env(RC_ODB)"
  exit 1
}
puts "RC: $count routed nets written to $::env(RC_OUT)"
