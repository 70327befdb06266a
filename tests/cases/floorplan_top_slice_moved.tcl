set block [ord::get_db_block]
set slice [$block findInst u_slice_1]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
$slice setPlacementStatus FIRM
