read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# TARGET
# Utilization is counted the way the specification sizes the slice core: macros and standard
# cells over the core area, with taps, end caps, fill and decap left out. The core is sized from
# the synthesized netlist, so the target is judged on the placed database, where repair buffers
# and spare cells already add to that area, and 3 points either side of 53% are allowed. The
# clock tree and hold repair add more cells later and are not held to it.
if {$design ne "rpb_slice"} {
  puts "FAIL: no utilization target for $design"
  exit 1
}
set target 53.0
set tolerance 3.0

# AREAS
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0 || $cells == 0} {
  puts "FAIL: $::env(CHECK_ODB) has no core or no standard cells"
  exit 1
}
set used [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
puts [format "macros %.0f um2, %d standard cells %.0f um2, core %.0f um2" $macro_area $cells $cell_area \
  $core_area]

set failures 0
if {abs($used - $target) > $tolerance} {
  puts [format "FAIL: utilization is %.1f%%, outside %.0f to %.0f%%" $used [expr {$target - $tolerance}] \
    [expr {$target + $tolerance}]]
  incr failures
}
puts [format "check_utilization %s: %.1f%% with macros counted, target %.0f%% +/- %.0f" $design $used \
  $target $tolerance]
if {$failures > 0} {
  exit 1
}
