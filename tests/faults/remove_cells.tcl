read_db $::env(PLACED_ODB)

# deliberate fault: remove logic cells worth 1% of the core area, flops and macros kept
set block [ord::get_db_block]
set core [$block getCoreArea]
set target [expr {0.01 * [$core dx] * double([$core dy])}]
set removed 0
foreach inst [$block getInsts] {
  if {$removed >= $target} break
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} continue
  set removed [expr {$removed + double([$master getWidth]) * [$master getHeight]}]
  odb::dbInst_destroy $inst
}
write_db $::env(FAULT_ODB)
