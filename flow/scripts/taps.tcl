tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# The stock step makes no promise for the short rows cut out beside macros. Walk every row and add
# a tap wherever a point of it would be more than 25 um from the nearest one, inside the 30 um rule.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [expr {round(25.0 * $dbu)}]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set site_width [[$row getSite] getWidth]
  set occupied {}
  if {[dict exists $taps_by_row $row_y]} {
    foreach span [dict get $taps_by_row $row_y] {
      lassign $span x0 x1
      if {$x1 > $row_x0 && $x0 < $row_x1} {
        lappend occupied $span
      }
    }
  }
  set occupied [lsort -integer -index 0 $occupied]

  set covered_to $row_x0
  set uncovered {}
  foreach span $occupied {
    lassign $span x0 x1
    set centre [expr {($x0 + $x1) / 2}]
    if {$centre - $reach > $covered_to} {
      lappend uncovered [list $covered_to [expr {$centre - $reach}]]
    }
    set covered_to [expr {max($covered_to, $centre + $reach)}]
  }
  if {$covered_to < $row_x1} {
    lappend uncovered [list $covered_to $row_x1]
  }

  foreach gap $uncovered {
    lassign $gap gap_x0 gap_x1
    set centre [expr {min($gap_x0 + $reach, $gap_x1)}]
    while {1} {
      set x [expr {$row_x0 + (($centre - $tap_width / 2 - $row_x0) / $site_width) * $site_width}]
      set x [expr {max($row_x0, min($x, $row_x1 - $tap_width))}]
      foreach span $occupied {
        lassign $span x0 x1
        if {$x < $x1 && $x + $tap_width > $x0} {
          set x [expr {$x1 <= $row_x1 - $tap_width ? $x1 : $x0 - $tap_width}]
        }
      }
      set tap [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $row_y
      $tap setPlacementStatus FIRM
      lappend occupied [list $x [expr {$x + $tap_width}]]
      incr added
      if {$centre + $reach >= $gap_x1} break
      set centre [expr {min($centre + 2 * $reach, $gap_x1)}]
    }
  }
}
utl::info FLW 910 "Added $added taps where a row had none within reach."
