# REPEATERS OFF THE SLICES
# The resizer puts repeaters along each net's Steiner tree, and on the top most long nets cross
# the slices, so thousands of repeaters land over them. The detailed placer's reach is 80 um, and
# in run p2 r11 it left 30 of 18,336 repeaters unplaced (DPL-0036) after 27 minutes. Before each
# detailed placement, every movable standard cell whose centre lies over a slice (with its halo)
# is moved to the nearest free side of that slice: the channel or strip beside it, or the row
# channel above it. The legalizer then only spreads cells within the channel.
# Sourced by the top's PRE_DETAIL_PLACE, PRE_CTS and PRE_GLOBAL_ROUTE hooks; every later
# detailed_placement in the same step runs the move first.

proc ::rpb_move_off_slices {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(1.08 * $dbu) + round(0.054 * $dbu)}]
  set core [$block getCoreArea]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rpb_slice"} {
      set box [$inst getBBox]
      lappend slices [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  if {[llength $slices] != 8} {
    utl::error FLW 987 "Expected eight rpb_slice instances, found [llength $slices]."
  }
  set moved 0
  set worst 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach slice $slices {
      lassign $slice x0 y0 x1 y1
      if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} continue
      # Candidate spots on each side of the slice that the core reaches.
      set spots {}
      if {$x0 - $width >= [$core xMin]} {
        lappend spots [list [expr {$cx - $x0}] [expr {$x0 - $width}] [$box yMin]]
      }
      if {$x1 + $width <= [$core xMax]} {
        lappend spots [list [expr {$x1 - $cx}] $x1 [$box yMin]]
      }
      if {$y0 - $height >= [$core yMin]} {
        lappend spots [list [expr {$cy - $y0}] [$box xMin] [expr {$y0 - $height}]]
      }
      if {$y1 + $height <= [$core yMax]} {
        lappend spots [list [expr {$y1 - $cy}] [$box xMin] $y1]
      }
      if {[llength $spots] == 0} {
        utl::error FLW 988 "No free side of the slice for [$inst getName]."
      }
      lassign [lindex [lsort -integer -index 0 $spots] 0] distance x y
      $inst setLocation $x $y
      incr moved
      if {$distance > $worst} {
        set worst $distance
      }
      break
    }
  }
  utl::info FLW 989 "Moved $moved cells off the slices, the farthest by [expr {$worst / double($dbu)}] um."
}

if {[info commands ::rpb_dpl_detailed_placement] eq ""} {
  rename ::detailed_placement ::rpb_dpl_detailed_placement
  proc ::detailed_placement {args} {
    ::rpb_move_off_slices
    uplevel 1 [list ::rpb_dpl_detailed_placement {*}$args]
  }
}
