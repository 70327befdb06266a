set slice [[ord::get_db_block] findInst u_slice_5]
set box [$slice getBBox]
$slice setPlacementStatus PLACED
# Mirrored in place, the slice is written from the east.
$slice setOrient MY
$slice setLocation [$box xMin] [$box yMin]
$slice setPlacementStatus FIRM
