# regions for global placement only
# The legaliser keeps every cell that joins no group out of the regions, and the repairs, the tree
# and the diodes add such cells, so the regions go once the units are placed. Each member keeps its
# unit as a property for the placement picture.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set unit [string map {group_ ""} [$group getName]]
  foreach instance [$group getInsts] {
    odb::dbStringProperty_create $instance stx_unit $unit
    $group removeInst $instance
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
