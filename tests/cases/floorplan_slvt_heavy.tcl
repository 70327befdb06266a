set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
    }
  }
}
