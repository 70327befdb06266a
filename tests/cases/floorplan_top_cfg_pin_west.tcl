set block [ord::get_db_block]
set die [$block getDieArea]
foreach bpin [[$block findBTerm cfg_req] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set length [expr {[$box yMax] - [$box yMin]}]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y [expr {[$die yMax] - 20000}]
    odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $length}] [expr {$y + $width}]
    odb::dbBox_destroy $box
  }
}
