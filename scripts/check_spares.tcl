read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set failures 0

# TARGET
# The share is the spare cells' area over the standard-cell area with the spares included, and
# with taps, end caps, fill and decap left out, which is the share that spare_cells.tcl places.
# Spares are the instances named spare_*, tie cells of the clusters included.
set share_min 2.0
set share_max 3.0

# AREAS
set cell_area 0.0
set spare_area 0.0
set spares 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match spare_* [$inst getName]]} continue
  set spare_area [expr {$spare_area + $area}]
  incr spares
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$cell_area == 0.0} {
  puts "FAIL: no standard cells in $::env(CHECK_ODB)"
  exit 1
}

set share [expr {100.0 * $spare_area / $cell_area}]
if {$share < $share_min || $share > $share_max} {
  puts [format "FAIL: spare cells are %.2f%% of %.0f um2 of standard cells, outside %.0f to %.0f%%" \
    $share $cell_area $share_min $share_max]
  incr failures
}
if {$unplaced > 0} {
  puts "FAIL: $unplaced of $spares spare cells are not placed"
  incr failures
}

set figure [format "%d spare cells, %.1f um2, %.2f%% of the standard-cell area" $spares $spare_area $share]
if {$failures > 0} {
  puts "check_spares $design: $figure, $failures failures"
  exit 1
}
puts [format "check_spares %s: %s, within %.0f to %.0f%%" $design $figure $share_min $share_max]
