set block [ord::get_db_block]
set die [$block getDieArea]
foreach bpin [[$block findBTerm dr_valid] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    odb::dbBox_create $bpin $layer [$die xMin] [$box yMin] [expr {[$die xMin] + $width}] [$box yMax]
    odb::dbBox_destroy $box
  }
}
