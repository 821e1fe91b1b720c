read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set groups {}
foreach group [$block getGroups] {
  foreach instance [$group getInsts] { dict set groups [$instance getName] [$group getName] }
}
set out [open $::env(PICTURE_CSV) w]
puts $out "kind,name,unit,x0,y0,x1,y1"
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set box [$instance getBBox]
  set coordinates [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  if {[$master isBlock]} {
    puts $out "block,[$instance getName],,[join $coordinates ,]"
    continue
  }
  if {[$master isFiller] || [string match *tap* [$master getName]]} continue
  set name [$instance getName]
  set unit ""
  if {[dict exists $groups $name]} {
    set unit [string map {group_ ""} [dict get $groups $name]]
  } elseif {[set property [odb::dbStringProperty_find $instance stx_unit]] ne "NULL"} {
    set unit [$property getValue]
  }
  puts $out "cell,[string map {, _} $name],$unit,[join $coordinates ,]"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set coordinates [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    puts $out "region,[$region getName],[string map {region_ ""} [$region getName]],[join $coordinates ,]"
  }
}
close $out
