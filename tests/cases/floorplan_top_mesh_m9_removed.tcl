set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      odb::dbSBox_destroy $box
    }
  }
}
