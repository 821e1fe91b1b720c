read_db $::env(PLACED_ODB)

# deliberate fault: move the core's west edge in by one site
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
$block setCoreArea [odb::new_Rect [expr {[$core xMin] + [$site getWidth]}] [$core yMin] [$core xMax] [$core yMax]]
write_db $::env(FAULT_ODB)
