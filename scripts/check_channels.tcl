read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

# TARGET
# A channel is the gap between the facing edges of a slice and its nearest neighbour to the
# east or to the north, among the slices that share part of its rows or columns. Every slice
# of the four-by-two array has a neighbour along both axes.
if {$design ne "adularia_rpb"} {
  puts "FAIL: no channel target for $design"
  exit 1
}
set channel_max 12.0
set slice_count 8

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpb_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != $slice_count} {
  puts "FAIL: $design holds [llength $slices] slices, not $slice_count"
  exit 1
}

# NEIGHBOURS
set widest 0.0
set channels 0
foreach inst $slices {
  dict set beside [$inst getName] {east 0 north 0}
}
foreach inst $slices {
  set box [$inst getBBox]
  set east ""
  set north ""
  foreach other $slices {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set same_rows [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
    set same_columns [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
    if {$same_rows && [$other_box xMin] > [$box xMin]} {
      if {$east eq "" || [$other_box xMin] < [[$east getBBox] xMin]} {
        set east $other
      }
    }
    if {$same_columns && [$other_box yMin] > [$box yMin]} {
      if {$north eq "" || [$other_box yMin] < [[$north getBBox] yMin]} {
        set north $other
      }
    }
  }
  foreach neighbour [list $east $north] side {east north} {
    if {$neighbour eq ""} continue
    dict set beside [$inst getName] $side 1
    dict set beside [$neighbour getName] $side 1
    set neighbour_box [$neighbour getBBox]
    if {$side eq "east"} {
      set gap [expr {double([$neighbour_box xMin] - [$box xMax]) / $dbu}]
    } else {
      set gap [expr {double([$neighbour_box yMin] - [$box yMax]) / $dbu}]
    }
    incr channels
    set widest [expr {max($widest, $gap)}]
    if {$gap <= 0.0 || $gap > $channel_max} {
      fail [format "channel between %s and %s is %.2f um, outside 0 to %.0f um" [$inst getName] \
        [$neighbour getName] $gap $channel_max]
    }
  }
}

# ARRAY
# A slice with no neighbour along an axis has left the array, and its channel cannot be measured.
dict for {name sides} $beside {
  if {![dict get $sides east]} {
    fail "$name has no slice beside it to the east or west"
  }
  if {![dict get $sides north]} {
    fail "$name has no slice beside it to the north or south"
  }
}

set figure [format "%d channels, the widest %.2f um" $channels $widest]
if {$failures > 0} {
  puts "check_channels $design: $figure, $failures failures"
  exit 1
}
puts [format "check_channels %s: %s, within %.0f um" $design $figure $channel_max]
