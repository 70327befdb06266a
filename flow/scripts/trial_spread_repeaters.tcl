source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# CHANNEL REPEATERS OVER THE ROW HEIGHT
# A trial on the top's tree database, run with 'make ... run RUN_SCRIPT=...'. With SPREAD=1 the
# cells in each channel between slice columns keep their order in y but are spread evenly over
# the height of their slice row, so that the bus segments between them cross the next slice at
# many heights instead of inside the pin band. The global route that follows stops after three
# extra iterations and reports its overflow.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpb_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set column_starts [lsort -integer -unique [lmap slice $slices {lindex $slice 0}]]
set column_ends [lsort -integer -unique [lmap slice $slices {lindex $slice 2}]]
set row_bottoms [lsort -integer -unique [lmap slice $slices {lindex $slice 1}]]
set row_tops [lsort -integer -unique [lmap slice $slices {lindex $slice 3}]]
set margin [expr {5 * [$block getDbUnitsPerMicron]}]

set moved 0
if {$::env(SPREAD) == 1} {
  foreach channel {0 1 2} {
    set x0 [lindex $column_ends $channel]
    set x1 [lindex $column_starts [expr {$channel + 1}]]
    foreach row {0 1} {
      set y0 [lindex $row_bottoms $row]
      set y1 [lindex $row_tops $row]
      set cells {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        if {[string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          lappend cells [list $inst $y]
        }
      }
      set count [llength $cells]
      set index 0
      foreach cell [lsort -integer -index 1 $cells] {
        set inst [lindex $cell 0]
        set y [expr {$y0 + $margin + int(($y1 - $y0 - 2 * $margin) * ($index + 0.5) / $count)}]
        $inst setLocation [lindex [$inst getLocation] 0] $y
        incr index
        incr moved
      }
    }
  }
}
utl::info FLW 995 "Spread $moved channel cells over the row height."
detailed_placement

source $::env(FLOW_SCRIPTS_DIR)/grt_pre.tcl
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
pin_access
global_route -congestion_iterations 3 -allow_congestion -verbose -congestion_report_file $::env(GRTX_OUT)
