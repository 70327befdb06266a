set block [ord::get_db_block]
set core [$block getCoreArea]
set narrow [expr {25 * [$block getDbUnitsPerMicron]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $narrow}] [$core yMax]]
