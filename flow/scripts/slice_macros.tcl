proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Snap the origin up to the site grid in x and put the first signal pin on an M4 track in y.
proc place_on_grid {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_x [lindex [$row getOrigin] 0]
  set x_dbu [expr {$row_x + int(ceil(($x * $dbu - $row_x) / double($site_width))) * $site_width}]
  set y_dbu [expr {round($y * $dbu)}]
  $inst setOrient $orientation
  $inst setLocation $x_dbu $y_dbu

  set m4_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set pin_y ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set track_y [lindex $m4_grid 0]
  foreach track $m4_grid {
    if {abs($track - $pin_y) < abs($track_y - $pin_y)} {
      set track_y $track
    }
  }
  set y_dbu [expr {$y_dbu + $track_y - $pin_y}]
  set m4_pitch [expr {[lindex $m4_grid 1] - [lindex $m4_grid 0]}]
  set core [$block getCoreArea]
  if {$y_dbu + [[$inst getMaster] getHeight] > [$core yMax]} {
    set y_dbu [expr {$y_dbu - $m4_pitch}]
  }
  if {$y_dbu < [$core yMin]} {
    set y_dbu [expr {$y_dbu + $m4_pitch}]
  }
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  utl::info FLW 902 "[$inst getName] [$inst getOrient] at [microns $placed_x] [microns $placed_y]"
}

set block [ord::get_db_block]

# ROW EXTENT
set row_x0 1e12
set row_y0 1e12
set row_y1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [expr {min($row_x0, [$box xMin])}]
  set row_y0 [expr {min($row_y0, [$box yMin])}]
  set row_y1 [expr {max($row_y1, [$box yMax])}]
}
set core_x0 [microns $row_x0]
set core_y0 [microns $row_y0]
set core_y1 [microns $row_y1]

# CELL BANKS
# Each bank is a facing pair: lo mirrored so that its pins look east, hi as drawn with pins west.
# The south row is the north row mirrored in y, so every read port faces the central band.
set bank_master [[[find_macro {u_bank_0_lo[./]u_macro$}] getMaster] getName]
set bank_height [microns [[[ord::get_db] findMaster $bank_master] getHeight]]
set west_strip 24.0
set pin_channel 20.0
set north_y [expr {$core_y1 - $bank_height}]
set south_y $core_y0

# Bank 1 starts where bank 0 ends, since the backs of the two pairs carry no pins.
set column_x [expr {$core_x0 + $west_strip}]
foreach {north south} {0 2 1 3} {
  foreach bank [list $north $south] row_y [list $north_y $south_y] orientations {{MY R0} {R180 MX}} {
    set lo [find_macro "u_bank_${bank}_lo\[./\]u_macro\$"]
    set hi [find_macro "u_bank_${bank}_hi\[./\]u_macro\$"]
    place_on_grid $lo $column_x $row_y [lindex $orientations 0]
    place_on_grid $hi [expr {[microns [[$lo getBBox] xMax]] + $pin_channel}] $row_y [lindex $orientations 1]
  }
  set column_x [microns [[$hi getBBox] xMax]]
}

# STATE AND LINK MACROS
# The central band carries every west-to-east wire, so the three small macros stand in the west
# strip beside the bank rows, flush with the core edge and with their pins east. The two link
# macros are stacked in the north row so that the pointer chase between their read ports stays
# short, and the state table sits in the south row next to the lookup pins.
set state_table [find_macro {u_state_table[./]u_macro$}]
set link_0 [find_macro {u_link_0[./]u_macro$}]
set link_1 [find_macro {u_link_1[./]u_macro$}]
set link_height [microns [[$link_0 getMaster] getHeight]]
set state_height [microns [[$state_table getMaster] getHeight]]

place_on_grid $link_0 $core_x0 $north_y MY
place_on_grid $link_1 $core_x0 [expr {$north_y + $link_height}] MY
place_on_grid $state_table $core_x0 [expr {$south_y + $bank_height - $state_height}] MY

# CHANNEL BLOCKAGES
# The bank pin channels carry 534 pins each, which take about 15 um of M3 and M5 tracks at the
# channel mouths after the router's derating, so the channels are 20 um wide. Global placement
# is kept out of them so that the router keeps their vertical tracks. Repair buffers may still
# be legalized there.
foreach bank {0 1 2 3} {
  set lo [[find_macro "u_bank_${bank}_lo\[./\]u_macro\$"] getBBox]
  set hi [[find_macro "u_bank_${bank}_hi\[./\]u_macro\$"] getBBox]
  set blockage [odb::dbBlockage_create $block [$lo xMax] [$lo yMin] [$hi xMin] [$lo yMax]]
  $blockage setSoft
}
