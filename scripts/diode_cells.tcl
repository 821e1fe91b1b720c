# Antenna diodes, hard macros and the outline of a database, as a table for diode_picture.py.
# openroad -no_init -exit scripts/diode_cells.tcl, with PICTURE_ODB and PICTURE_CSV.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_CSV) w]
puts $out "kind,name,x0,y0,x1,y1"
proc row {out kind name box dbu} {
  puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
row $out die [$block getName] [$block getDieArea] $dbu
set diodes 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    row $out block [$inst getName] [$inst getBBox] $dbu
  } elseif {$master eq "sg13g2_antennanp"} {
    set kind [expr {[string match *block_diode_* [$inst getName]] ? "block_diode" : "flow_diode"}]
    row $out $kind [$inst getName] [$inst getBBox] $dbu
    incr diodes
  }
}
close $out
if {$diodes == 0} { error "no antenna diodes in $::env(PICTURE_ODB)" }
puts "diodes: $diodes"
