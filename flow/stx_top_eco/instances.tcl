read_db $::env(ECO_START_ODB)
set stream [open $::env(ECO_INSTANCES) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream [string map {\\[ [ \\] ]} [$inst getName]]
}
close $stream
