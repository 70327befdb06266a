# SUPPLY PINS
# Buffers added by placement and repair join no supply net on their own.
global_connect

# STRIP REGIONS
# The strips only guide global placement. The detailed placer finds no legal site for cells in
# such a region here (DPL-0017), so drop the regions once their members sit in their strips.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SPARE CELLS
# The spare clusters stay fixed through global placement. From here the detailed placer may
# shift them by a site or two, since some grid spots cover pins that the supply straps block.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
