# cell table of the ECO'd top for scripts/eco_picture.py, fill and decap left out
read_db $::env(ECO_ODB)
set out [open $::env(ECO_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  lassign [$inst getLocation] x y
  puts $out "[$inst getName],[$master getName],$x,$y,[$master getWidth],[$master getHeight]"
}
close $out
