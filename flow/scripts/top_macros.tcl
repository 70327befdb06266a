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
set channel [expr {round(12.0 * $dbu)}]

# Origins go on a 0.432 um grid in x and 2.16 um in y, common multiples of the site, the row
# and the M4 and M5 pitches, so that every copy's pins land on the top's tracks. Each column and
# row starts from the previous one's edge rounded down, which keeps every channel at 12 um or less.
set grid_x [expr {round(0.432 * $dbu)}]
set grid_y [expr {round(2.16 * $dbu)}]
set column_pitch [expr {(($slice_width + $channel) / $grid_x) * $grid_x}]
set array_width [expr {3 * $column_pitch + $slice_width}]

# The array is centred, so the west and east strips come out equal whatever the die width.
set west_strip [expr {([$core dx] - $array_width) / 2}]
set column_x [list [expr {(([$core xMin] + $west_strip + $grid_x - 1) / $grid_x) * $grid_x}]]
for {set column 1} {$column < 4} {incr column} {
  lappend column_x [expr {[lindex $column_x end] + $column_pitch}]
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
# The register stages that meet the ports are held at their edges during global placement:
# ingress capture at the west edge, release FIFO, arbiter and pass outputs at the east edge, and
# the register port and the reset synchronizers under the north edge. The global placer keeps
# every other cell out of a region, so the west and east regions are bands along the die edge, and
# the rest of each strip stays open to the pipeline and the port buffers.
# The registers are found by name, but their logic has lost its hierarchy in synthesis and would
# be kept out of the region, beside it. So a region also takes every cell whose loads all lie in
# the region, repeated back through the logic cone until no more cells join. The walk stops at
# registers and clock gates. Through them it had taken the pass bus stages I3 to I5 into the east
# strip with I6, and the inverters between them stayed there once those stages had regions of
# their own (p7 r3: an inverter at x = 874 um between I3 at 322 um and I4 at 482 um).
proc strip_region {name x0 y0 x1 y1 patterns} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend named $inst
        break
      }
    }
  }
  region_of $name $x0 $y0 $x1 $y1 $named
}

# A bus stage in bands of its region's height: bit i of a stage of width w goes to band
# i * bands / w, so that the same bit of successive stages shares a band and their wires run
# at that band's height. Cells without a bit index (the stage's clock gate) go to the middle.
proc banded_region {name x0 y0 x1 y1 bands patterns} {
  set named {}
  set width 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set index ""
        regexp {\.q\\?\[([0-9]+)\\?\]} [$inst getName] -> index
        lappend named [list $inst $index]
        if {$index ne "" && $index + 1 > $width} {
          set width [expr {$index + 1}]
        }
        break
      }
    }
  }
  if {$width == 0} {
    utl::error FLW 944 "Region $name: no register bit found."
  }
  for {set band 0} {$band < $bands} {incr band} {
    set members($band) {}
  }
  foreach item $named {
    lassign $item inst index
    set band [expr {$index eq "" ? $bands / 2 : $index * $bands / $width}]
    lappend members($band) $inst
  }
  set height [expr {($y1 - $y0) / $bands}]
  for {set band 0} {$band < $bands} {incr band} {
    set bottom [expr {$y0 + $band * $height}]
    region_of ${name}_$band $x0 $bottom $x1 [expr {$bottom + $height}] $members($band)
  }
}

proc region_of {name x0 y0 x1 y1 named} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst $named {
    $group addInst $inst
    lappend members $inst
  }
  set registers [llength $members]

  set pending $members
  while {[llength $pending] > 0} {
    set next {}
    foreach inst $pending {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set candidate [$driver getInst]
          if {[$candidate getGroup] ne "NULL" || [[$candidate getMaster] isBlock]
              || [$candidate findITerm CLK] ne "NULL"} continue
          if {[all_loads_in_group $candidate $group]} {
            $group addInst $candidate
            lappend members $candidate
            lappend next $candidate
          }
        }
      }
    }
    set pending $next
  }
  set logic [expr {[llength $members] - $registers}]
  utl::info FLW 942 "Region $name holds $registers named instances and $logic cells of their logic."
}

proc all_loads_in_group {inst group} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
        return 0
      }
    }
  }
  return 1
}

# The release FIFO and the drain merge come to about 3,700 um2 with their logic. In an 80 um band
# they pack into about 80 um of height at the placement density, which keeps the FIFO's write
# select and the merge's valid fanout short.
set west_band [expr {round(20.0 * $dbu)}]
set east_band [expr {round(80.0 * $dbu)}]
set array_x0 [lindex $column_x 0]
set array_x1 [expr {[lindex $column_x end] + $slice_width}]
set array_y1 [expr {$north_y + $slice_height}]

# DRAIN CHANNEL REGISTERS
# Each slice's drain pins are spread over its whole east edge. In the east strip the eight
# channel registers stacked about the middle of the die (p6 r3: means at y = 174 to 289 um), so
# about 2,350 wires bunched toward the middle over the east columns, where global routing trial g1
# overflowed M6 (3,723 of its 3,760). Held east of the array within their row's height (p8 r1),
# the registers still gathered toward the release FIFO, at y = 134 to 351 um, and global routing
# overflowed M6 between those heights (7,053 listed after five extra iterations). So each
# register bit is held in a band of its row at the height of the slice pin that it captures, and
# every drain wire runs east at about its own pin's height. The bit's pin is found through the
# gate in front of its D input. The clock gate of each channel register goes with the middle band
# of its row. These regions come before the east strip, which then leaves their cells alone.
proc slice_pin_height {flop} {
  set d [$flop findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    return ""
  }
  set nets [list [$d getNet]]
  foreach iterm [[$d getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  # The gate also reads the slice's valid, which fans out to the whole register, so the pin
  # whose net has the fewest loads is the bit's own.
  set height ""
  set loads 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "rpb_slice"} continue
      set count [llength [$net getITerms]]
      if {$height eq "" || $count < $loads} {
        set box [$iterm getBBox]
        set height [expr {([$box yMin] + [$box yMax]) / 2}]
        set loads $count
      }
    }
  }
  return $height
}

set drain_x0 [expr {$array_x1 + round(6.0 * $dbu)}]
set drain_x1 [expr {$array_x1 + round(46.0 * $dbu)}]
set drain_bands 8
set band_height [expr {$slice_height / $drain_bands}]
foreach {row y0 slices_of_row} [list north $north_y {0 1 2 3} south $south_y {4 5 6 7}] {
  for {set band 0} {$band < $drain_bands} {incr band} {
    set members($band) {}
  }
  set unplaced 0
  foreach slice $slices_of_row {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match "u_drain_merge.g_channel?\\\[$slice?\\\].u_cell.*" $name]} continue
      if {[$inst findITerm D] eq "NULL"} {
        lappend members([expr {$drain_bands / 2}]) $inst
        continue
      }
      set y [slice_pin_height $inst]
      if {$y eq ""} {
        incr unplaced
        lappend members([expr {$drain_bands / 2}]) $inst
        continue
      }
      set band [expr {min($drain_bands - 1, max(0, ($y - $y0) / $band_height))}]
      lappend members($band) $inst
    }
  }
  if {$unplaced > 0} {
    utl::warn FLW 943 "$unplaced drain channel registers of the $row row have no slice pin found in front of them."
  }
  for {set band 0} {$band < $drain_bands} {incr band} {
    set bottom [expr {$y0 + $band * $band_height}]
    region_of drain_${row}_$band $drain_x0 $bottom $drain_x1 [expr {$bottom + $band_height}] $members($band)
  }
}

strip_region west_strip [$core xMin] [$core yMin] [expr {[$core xMin] + $west_band}] [$core yMax] \
  {u_ingress.u_i0_cell.*}

# The drain channel registers feed the merge and the release FIFO's write in the same cycle, and
# the verdict registers and pass bus stage 6 feed the pass output select, so both sit at the east
# edge with the registers that they load. Left free, they settle beside their slices, and the
# cycle after them crosses the die. The slice-to-register hop has the whole cycle for its wire.
strip_region east_strip [expr {[$core xMax] - $east_band}] [$core yMin] [$core xMax] [$core yMax] \
  {u_release_fifo.* u_drain_arbiter.* u_drain_merge.* u_pass_bus.u_i6_cell.* u_pass_bus.verdict_*
   u_pass_bus.pass_valid* u_pass_bus.u_i7_cell.*}

# CHANNEL STAGES
# Each column's I4 copy drives the write data pins of its two slices, which lie in the middle
# band of each slice's west edge. Left free, all four copies settled in the west strip beside I3
# (p7 r1 placement: -227.9 ps at u_slice_3/wr_data), so each is held in the channel west of its
# column. The pass bus runs from I2 in the ingress to I6 in the east strip, and the east strip's
# walk through registers took I3 to I5 in with I6 (p7 r2 placement: -496 ps at
# u_pass_bus.u_i3_cell), so I3, I4 and I5 are held in the channels west of columns 1, 2 and 3,
# and the write data launch register I3 in the channel west of column 1, so that each hop spans
# about one column.
# Boxes of 36 um at the crossing of the row channel gathered whole 256-bit and 277-bit stages
# there, and global routing trial g3 overflowed at those crossings. Each stage now has a long
# stretch of its channel, away from the crossing: the I4 copies beside the south row, from the
# height of its write data pins to the row channel; the pass bus stages beside the north row,
# from the row channel to above its write data pins. The write launch register I3 shares the
# channel west of column 1 with that column's I4 copy, each in half its width over the same
# height: held below the I4 copies (p8 r1), its 768 wires to the other copies ran over the south
# row's lowest 73 um and overflowed M6 there. Within its stretch each stage is set in five bands
# by bit (banded_region), the same bits of the write stages at the same height and those of the
# pass bus stages likewise: in one region each stage gathered at the end next to the row channel
# (p8 r2: I3 at y = 137 to 221 um, I4 of column 3 at 149 to 222 um, pass bus I4 at 245 to 346
# um), and global routing overflowed M6 most between y = 200 and 260 um (1,955 of 4,155 after
# five extra iterations). The crossing itself is left to the wires.
set keep [expr {round(2.0 * $dbu)}]
set south_top [expr {$south_y + $slice_height - $keep}]
set north_bottom [expr {$north_y + $keep}]
set stage_length [expr {round(150.0 * $dbu)}]
set write_split [expr {$south_top - $stage_length}]
set half_channel [expr {(($channel / 2) / $grid_x) * $grid_x}]
set stage_bands 5
for {set column 0} {$column < 4} {incr column} {
  set x1 [lindex $column_x $column]
  set x0 [expr {$column == 1 ? $x1 - $half_channel : $x1 - $channel}]
  banded_region i4_column_$column $x0 $write_split $x1 $south_top $stage_bands \
    [list "u_ingress.g_column?\\\[$column?\\\].u_i4_data.*"]
}
foreach {column stage} {1 3 2 4 3 5} {
  set x1 [lindex $column_x $column]
  banded_region pass_i$stage [expr {$x1 - $channel}] $north_bottom $x1 \
    [expr {$north_bottom + $stage_length}] $stage_bands [list u_pass_bus.u_i${stage}_cell.*]
}
set x1 [expr {[lindex $column_x 1] - $half_channel}]
banded_region write_i3 [expr {[lindex $column_x 1] - $channel}] $write_split $x1 $south_top $stage_bands \
  {u_ingress.u_i3_data.*}

# The register side and the synchronizers stay under the north edge.
strip_region north_strip $array_x0 [expr {$array_y1 + $channel / 4}] $array_x1 [$core yMax] \
  {u_cfg_port.* u_cfg_core.u_request_sync.* u_reset.u_*}

# COMMAND UNIT AND LOOKUP LAUNCH
# The command registers and the lookup launch registers (I2) each drive one pin of all eight
# slices, at the west edges of all four columns. Left free, both settled in the west strip
# (p8 r2: command registers at x = 48 to 260 um), about 500 um from column 3's pins, and with
# them the command unit's logic, scattered as far as the die's south-west corner. They are held
# in the row channel over columns 1 and 2, at the middle of the array, where no slice pin is:
# from there every slice's command and lookup pins lie within about 420 um.
strip_region command_lookup [lindex $column_x 1] [expr {$south_y + $slice_height}] \
  [expr {[lindex $column_x 2] + $slice_width}] $north_y {u_cfg_core.* u_ingress.lk_*}
