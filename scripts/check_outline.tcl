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

proc edge_of {name edges} {
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

proc touches {box area edge} {
  switch $edge {
    west  { return [expr {[$box xMin] == [$area xMin]}] }
    east  { return [expr {[$box xMax] == [$area xMax]}] }
    north { return [expr {[$box yMax] == [$area yMax]}] }
    south { return [expr {[$box yMin] == [$area yMin]}] }
  }
}

# TARGETS
# Edges name the side that a port's pin must touch. The slice is written from the west and
# drained to the east, at its own level and in every copy placed in the top. An outline of
# about 2:1 is taken as a width between 1.9 and 2.1 times the height.
set slice_edges {
  west {lk_* wr_data* cmd_* clk rst_n scan_en scan_mode scan_in*}
  east {vd_* dr_* scan_out*}
}
if {$design eq "rpb_slice"} {
  set aspect {}
  set edges $slice_edges
} elseif {$design eq "adularia_rpb"} {
  set aspect {1.9 2.1}
  set edges {
    west {ing_*}
    east {pass_* rel_*}
    north {cfg_* clk rst_n reg_clk reg_rst_n}
    south {scan_*}
  }
} else {
  puts "FAIL: no outline targets for $design"
  exit 1
}

# OUTLINE
set die [$block getDieArea]
if {![[$block getDieAreaPolygon] isRect]} {
  fail "the die of $design is not a rectangle"
}
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
if {$height <= 0.0} {
  puts "FAIL: $design has no die area"
  exit 1
}
set ratio [expr {$width / $height}]
if {[llength $aspect] > 0} {
  lassign $aspect ratio_min ratio_max
  if {$ratio < $ratio_min || $ratio > $ratio_max} {
    fail [format "the die is %.1f x %.1f um, %.2f:1, outside %.1f to %.1f:1" $width $height $ratio \
      $ratio_min $ratio_max]
  }
}

# PIN SIDES
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge [edge_of $name $edges]
  if {$edge eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    continue
  }
  if {![touches [$bterm getBBox] $die $edge]} {
    fail "pin $name is not on the $edge edge"
  }
}

# SLICE PINS IN THE TOP
# Every copy must keep its write side to the west and its drain side to the east of the die.
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rpb_slice"} continue
  incr slices
  set outline [$inst getBBox]
  set misplaced [dict create]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set edge [edge_of $name $slice_edges]
    if {$edge eq "" || ![touches [$iterm getBBox] $outline $edge]} {
      dict lappend misplaced $edge $name
    }
  }
  dict for {edge names} $misplaced {
    if {$edge eq ""} {
      fail "[$inst getName] has [llength $names] pins with no planned edge, such as [lindex $names 0]"
    } else {
      fail "[$inst getName] has [llength $names] pins off its $edge edge, such as [lindex $names 0]"
    }
  }
}
if {$design eq "adularia_rpb" && $slices == 0} {
  fail "no rpb_slice instance in $design"
}

set figure [format "%.1f x %.1f um, %.2f:1" $width $height $ratio]
if {$failures > 0} {
  puts "check_outline $design: $figure, $failures failures"
  exit 1
}
puts "check_outline $design: $figure, rectangular, every pin on its planned edge"
