foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] && $cluster % 2 == 1} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
