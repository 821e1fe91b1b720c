# Probe, not a check: room for an antenna diode beside each pin that flow/common/block_diodes.tcl
# would give one (each input pin of a hard macro, each input port and each gate behind a port),
# on a placed database. For each reach in DIODE_ROOM_REACHES (um), the pins are taken in turn and
# each takes the nearest free site within that reach, as the script's own placement would; the
# count of pins that find none is printed.
# openroad -no_init -exit scripts/diode_room.tcl, with DIODE_ROOM_ODB and DIODE_ROOM_REACHES.
foreach name {DIODE_ROOM_ODB DIODE_ROOM_REACHES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_db $::env(DIODE_ROOM_ODB)
source [file join [file dirname [file normalize [info script]]] .. flow common block_diodes.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]
foreach reach $::env(DIODE_ROOM_REACHES) {
  set ::env(BLOCK_DIODE_GATE_REACH) $reach
  set ::env(BLOCK_DIODE_PORT_REACH) $reach
  set ::env(BLOCK_DIODE_MACRO_REACH) $reach
  set ::env(BLOCK_DIODE_KEEPOUT) 0
  lassign [block_diodes::targets $block] targets skipped
  block_diodes::map_sites $block
  set kinds {}
  foreach target $targets {
    lassign $target net x y target_reach what
    set kind [expr {[string match "port *" $what] ? "port" : ([string match */*/* $what] || [string match u_engine*/* $what] ? "block pin" : "gate")}]
    dict incr kinds "$kind all"
    if {[block_diodes::free_site $x $y $target_reach $width] eq ""} { dict incr kinds "$kind without" }
  }
  puts "reach $reach um: [llength $targets] pins; [join [lmap {k v} $kinds {list $k $v}] {; }]"
}
