# SCAN CHAINS BY LOCATION
# SCAN_CHAINS lists, for each clock port, the first and last chain index on scan_in and scan_out.
# A domain's flops are cut into bands of equal count, one band a chain, and no chain mixes
# clocks. Bands are horizontal by default, each walked in three lanes (east, west, east). With
# SCAN_BANDS = vertical they are vertical, walked north and south, so that no link has to cross
# a row of macros that blocks the horizontal layers. The chains go, in order, to scan_chains.txt
# for the shift simulation.

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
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
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {$input eq "" || [[$iterm getMTerm] getName] eq "CLK"} {
          set input $iterm
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_even {items parts} {
  set pieces {}
  set count [llength $items]
  for {set i 0} {$i < $parts} {incr i} {
    set first [expr {$i * $count / $parts}]
    set last [expr {($i + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

proc output_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

proc drop_if_unused {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

set block [ord::get_db_block]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops_by_clock [clock_port $inst] [concat [flop_centre $inst] [list $inst]]
}

set band_axis 1
set lane_axis 0
if {[info exists ::env(SCAN_BANDS)] && $::env(SCAN_BANDS) eq "vertical"} {
  set band_axis 0
  set lane_axis 1
}

foreach {clock first last} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 930 "No scan flop is clocked from port $clock."
  }
  set flops [lsort -integer -index $band_axis [dict get $flops_by_clock $clock]]
  dict unset flops_by_clock $clock
  set chain_count [expr {$last - $first + 1}]
  set index $first
  foreach band [split_even $flops $chain_count] {
    set order {}
    set direction increasing
    foreach lane [split_even $band 3] {
      foreach entry [lsort -integer -index $lane_axis -$direction $lane] {
        lappend order [lindex $entry 2]
      }
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 931 "Chain $index has no scan_in or scan_out port."
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous
    }
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $flop]
    }
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL"} {
      drop_if_unused $old_net
    }
    utl::info FLW 932 "Chain $index on $clock: [llength $order] flops."
    puts $chain_file "chain $index $clock [llength $order]"
    foreach flop $order {
      puts $chain_file "  [$flop getName]"
    }
    incr index
  }
}

close $chain_file

dict for {clock flops} $flops_by_clock {
  utl::error FLW 933 "[llength $flops] scan flops on clock port '$clock' have no chain."
}
