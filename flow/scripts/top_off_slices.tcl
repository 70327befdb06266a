# REPEATERS OFF THE SLICES
# The resizer puts repeaters along each net's Steiner tree, and on the top most long nets cross
# the slices, so thousands of repeaters land over them. The detailed placer's reach is 80 um, and
# in run p2 r11 it left 30 of 18,336 repeaters unplaced (DPL-0036) after 27 minutes. Before each
# detailed placement, every movable standard cell whose centre lies over a slice (with its halo)
# is moved to the nearest free side of that slice: the channel or strip beside it, or the row
# channel above it. The legalizer then only spreads cells within the channel.
# Sourced by the top's PRE_DETAIL_PLACE, PRE_CTS and PRE_GLOBAL_ROUTE hooks; every later
# detailed_placement in the same step runs the move (and the spreading below) first.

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

# CHANNEL CELLS OVER THE ROW HEIGHT
# The slices' west pins sit in a band of about 70 um at the middle of each slice, and the
# repeaters of the buses settle in the channels at the band's height, so every bus segment
# crossed the next slice inside the band. Over a slice only M6 runs horizontally, and run p3 r4
# could not route globally (13,249 of overflow after ten extra iterations, all on M6 in the
# bands). In each channel between slice columns, within each slice row, the cells keep their
# order in y but are spread evenly over the row's height, 5 um clear of its ends. On the tree
# database of p3 r4 this cut the overflow after three iterations from 389,968 to 39,878, for 9%
# more wire. Clock tree cells, flops and clock gates (any pin on a clock net) and spares stay
# where they are. The top's global routing step turns the spreading off (::rpb_spread_channels),
# so that its incremental repair moves only the cells it changes.
# Each cell moves at most 20 um. Spread over the whole row, the repeaters of one long net took
# places of their rank in each channel, not of their net: in p8 r2 the command bit
# cmd_client[6] ran from y = 293 um up to 410, down to 235 and up to 388 on its way to slice 3's
# pin at 290, 540 um of detours on a 480 um path (-708.2 ps at the tree stage). The drain, write
# and pass buses now arrive spread over the height at their own registers, so the move only
# evens out what is left. Clamping each evenly spread place to 20 um of the cell's own keeps the
# cells' order.
if {![info exists ::rpb_spread_channels]} {
  set ::rpb_spread_channels 1
}

proc ::rpb_spread_channel_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
  if {[llength $column_starts] != 4 || [llength $column_ends] != 4 || [llength $row_bottoms] != 2 ||
      [llength $row_tops] != 2} {
    utl::error FLW 991 "Expected the slices in four columns and two rows."
  }
  set margin [expr {5 * $dbu}]
  set reach [expr {20 * $dbu}]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[string match spare_* [$inst getName]]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
    }
    if {$clocked} continue
    lassign [$inst getLocation] x y
    for {set channel 0} {$channel < 3} {incr channel} {
      if {$x < [lindex $column_ends $channel] || $x >= [lindex $column_starts [expr {$channel + 1}]]} continue
      for {set row 0} {$row < 2} {incr row} {
        if {$y >= [lindex $row_bottoms $row] && $y < [lindex $row_tops $row]} {
          dict lappend groups "$channel $row" [list $inst $y]
        }
      }
    }
  }
  set moved 0
  dict for {key cells} $groups {
    lassign $key channel row
    set y0 [expr {[lindex $row_bottoms $row] + $margin}]
    set span [expr {[lindex $row_tops $row] - [lindex $row_bottoms $row] - 2 * $margin}]
    set count [llength $cells]
    set index 0
    foreach cell [lsort -integer -index 1 $cells] {
      lassign $cell inst y
      set even [expr {$y0 + int($span * ($index + 0.5) / $count)}]
      $inst setLocation [lindex [$inst getLocation] 0] [expr {max($y - $reach, min($y + $reach, $even))}]
      incr index
      incr moved
    }
  }
  utl::info FLW 992 "Spread $moved channel cells over the height of their slice row."
}

if {[info commands ::rpb_dpl_detailed_placement] eq ""} {
  rename ::detailed_placement ::rpb_dpl_detailed_placement
  proc ::detailed_placement {args} {
    ::rpb_move_off_slices
    if {$::rpb_spread_channels} {
      ::rpb_spread_channel_cells
    }
    uplevel 1 [list ::rpb_dpl_detailed_placement {*}$args]
  }
}
