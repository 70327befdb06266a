read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Follow a net through buffers and inverters to the scan inputs that it feeds.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {$next eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
          set next [$iterm getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# TARGETS
# Orientations and rows follow the floorplan: in the slice, banks 0 and 1 and the link macros sit
# in the north row, and banks 2 and 3 and the state table in the south row mirrored in y.
if {$design eq "rpb_slice"} {
  set keepout 1.0
  set chain_ports {clk 0 11}
  set chain_length_max 600
  set orientations {
    {u_bank_[01]_lo[./]u_macro} MY
    {u_bank_[01]_hi[./]u_macro} R0
    {u_bank_[23]_lo[./]u_macro} R180
    {u_bank_[23]_hi[./]u_macro} MX
    {u_state_table[./]u_macro} MY
    {u_link_[01][./]u_macro} MY
  }
  set rows {
    {u_bank_[01]_} north
    {u_bank_[23]_} south
    {u_link_[01][./]} north
    {u_state_table[./]} south
  }
  set pin_channel {19.0 21.0}
} elseif {$design eq "adularia_rpb"} {
  set keepout 1.0
  set chain_ports {clk 96 118 reg_clk 119 119}
  set chain_length_max 600
  set orientations {
    {^u_slice_[0-7]$} R0
  }
  set rows {
    {^u_slice_[0-3]$} north
    {^u_slice_[4-7]$} south
  }
  set pin_channel {}
} else {
  puts "check_floorplan: no targets for design $design"
  exit 1
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# MACRO LEGALITY
set grid [expr {round([$tech getManufacturingGrid])}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# MACRO ORIENTATION AND ROWS
foreach {pattern orientation} $orientations {
  set matched 0
  foreach inst $macros {
    if {![regexp $pattern [$inst getName]]} continue
    incr matched
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], not $orientation"
    }
  }
  if {$matched == 0} {
    fail "no macro matches $pattern"
  }
}
foreach {pattern row} $rows {
  foreach inst $macros {
    if {![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($row eq "north") != ($middle > $core_middle)} {
      fail "[$inst getName] is not in the $row row"
    }
  }
}

# CENTRAL BAND
# Every west-to-east wire of the slice crosses between the bank rows, so no macro may stand there.
if {$design eq "rpb_slice"} {
  set band_bottom [$core yMin]
  set band_top [$core yMax]
  foreach inst $macros {
    if {![string match u_bank_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] < $band_top && [$box yMax] > $band_bottom} {
      fail "[$inst getName] stands in the central band"
    }
  }
}

# BANK PIN CHANNELS
if {[llength $pin_channel] > 0} {
  lassign $pin_channel channel_min channel_max
  foreach bank {0 1 2 3} {
    set lo [[$block findInst "u_bank_${bank}_lo.u_macro"] getBBox]
    set hi [[$block findInst "u_bank_${bank}_hi.u_macro"] getBBox]
    set channel [um [expr {[$hi xMin] - [$lo xMax]}]]
    if {$channel < $channel_min || $channel > $channel_max} {
      fail "bank $bank pin channel is $channel um"
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && [$area xMin] <= [$lo xMax] && [$area xMax] >= [$hi xMin] &&
          [$area yMin] <= [$lo yMin] && [$area yMax] >= [$lo yMax]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      fail "bank $bank pin channel has no soft placement blockage"
    }
  }
}

# KEEP-OUTS
set keepout_dbu [expr {round($keepout * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set area [$macro getBBox]
    if {[$box xMin] < [$area xMax] + $keepout_dbu && [$area xMin] - $keepout_dbu < [$box xMax] &&
        [$box yMin] < [$area yMax] + $keepout_dbu && [$area yMin] - $keepout_dbu < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within $keepout um of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie inside macro keep-outs"
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells are not on their rows until detailed placement, so the grid is traced from the fixed
# instances (macros, taps and end caps) only.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    fail "$net has fixed instances or shapes that do not reach the grid"
  }
}

# SCAN CHAINS
set on_chain [dict create]
foreach {clock first last} $chain_ports {
  for {set index $first} {$index <= $last} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail "scan_in\[$index\] is missing or open"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} break
      if {[llength $loads] > 1} {
        fail "chain $index forks into [llength $loads] scan inputs"
        break
      }
      set flop [lindex $loads 0]
      if {[dict exists $on_chain [$flop getName]]} {
        fail "chain $index meets [$flop getName] a second time"
        break
      }
      dict set on_chain [$flop getName] $index
      lappend clocks [clock_port $flop]
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $index stops at [$flop getName], whose output is open"
        break
      }
    }
    if {$net ne "NULL" && ![reaches_port $net "scan_out\[$index\]"]} {
      fail "chain $index does not end on scan_out\[$index\]"
    }
    set domains [lsort -unique $clocks]
    if {$domains ne [list $clock]} {
      fail "chain $index runs on clock ports {$domains}, not $clock"
    }
    if {$length == 0 || $length > $chain_length_max} {
      fail "chain $index holds $length flops"
    }
    puts "chain $index: $length flops on $clock"
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
}

# TAP DISTANCE
# Every cell's centre must be within 30 um of a tap in its own row.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reach [expr {30 * $dbu}]
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set near 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tap [dict get $taps_by_row [$box yMin]] {
      if {abs($tap - $centre) <= $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    incr far
  }
}
if {$far > 0} {
  fail "$far cells are more than 30 um from a tap in their row"
}

if {$failures > 0} {
  puts "check_floorplan $design: $failures failures"
  exit 1
}
puts "check_floorplan $design: macros, keep-outs, supplies, chains and taps as planned"
