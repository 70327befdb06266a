proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICE ARRAY
# Four columns and two rows, every copy as drawn so that all are written from the west and
# drained to the east. Slices 0 to 3 form the north row. The array sits on the core's south edge,
# which leaves the north strip to the register port.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpb_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 940 "Expected eight rpb_slice instances, found [llength $slices]."
}

set core [$block getCoreArea]
set slice_width [[[lindex $slices 0] getMaster] getWidth]
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set west_strip [expr {round(130.0 * $dbu)}]
set channel [expr {round(12.0 * $dbu)}]

# Origins go on a 0.432 um grid in x and 2.16 um in y, common multiples of the site, the row
# and the M4 and M5 pitches, so that every copy's pins land on the top's tracks. Each column and
# row starts from the previous one's edge rounded down, which keeps every channel at 12 um or less.
set grid_x [expr {round(0.432 * $dbu)}]
set grid_y [expr {round(2.16 * $dbu)}]
set column_x [list [expr {(([$core xMin] + $west_strip + $grid_x - 1) / $grid_x) * $grid_x}]]
for {set column 1} {$column < 4} {incr column} {
  set edge [expr {[lindex $column_x end] + $slice_width + $channel}]
  lappend column_x [expr {($edge / $grid_x) * $grid_x}]
}
set south_y [expr {(([$core yMin] + $grid_y - 1) / $grid_y) * $grid_y}]
set north_y [expr {(($south_y + $slice_height + $channel) / $grid_y) * $grid_y}]

foreach inst $slices {
  regexp {u_slice_([0-7])$} [$inst getName] -> index
  set x [lindex $column_x [expr {$index % 4}]]
  set y [expr {$index < 4 ? $north_y : $south_y}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 941 "[$inst getName] at [microns $x] [microns $y]"
}

# EDGE STRIPS
# The register stages that meet the ports are held in their strips during global placement:
# ingress capture at the west edge, release FIFO, arbiter and pass outputs at the east edge, and
# the register port and resets under the north edge. The rest of the pipeline places freely in the
# channels between slices.
proc strip_region {name x0 y0 x1 y1 patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 942 "Region $name holds $members instances."
}

set array_x0 [lindex $column_x 0]
set array_x1 [expr {[lindex $column_x end] + $slice_width}]
set array_y1 [expr {$north_y + $slice_height}]
strip_region west_strip [$core xMin] [$core yMin] [expr {$array_x0 - $channel}] [$core yMax] {u_ingress.u_i0_cell.*}
strip_region east_strip [expr {$array_x1 + $channel}] [$core yMin] [$core xMax] [$core yMax] \
  {u_release_fifo.* u_drain_arbiter.* u_pass_bus.u_i7_cell.*}
strip_region north_strip $array_x0 [expr {$array_y1 + $channel / 4}] $array_x1 [$core yMax] \
  {u_cfg_port.* u_cfg_core.* u_reset.*}
