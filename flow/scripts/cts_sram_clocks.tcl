# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin that cts_pre.tcl took off gets a leaf buffer of its own, driven from the
# tree SRAM_CLOCK_LEVELS levels above the leaf of the nearest flop whose clock comes from the
# same port through buffers only (no clock gate, no inversion). Hung on a loaded leaf, the large
# clock pin came about 60 ps after the registers, and every SRAM input needed that much more hold
# on top of the macro's own 50 ps, which took thousands of delay cells at the bank pin channels.
# Clocked ahead of its registers, the SRAM needs little hold repair, and its read paths gain what
# its write paths lose.
set block [ord::get_db_block]

proc ::tree_root {net} {
  # The port a flop's clock net comes from through buffers only, or "" behind a gate or an odd
  # number of inverters.
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      if {$inversions % 2} { return "" }
      return [[lindex [$net getBTerms] 0] getNet]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $cell]} {
    } elseif {[string match INV* $cell]} {
      incr inversions
    } else {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set box [$inst getBBox]
  lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}
set root_of [dict create]
set moved 0
foreach entry $::sram_clock_pins {
  lassign $entry inst pin root
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_d ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_d ne "" && $d >= $best_d} continue
    set name [$net getName]
    if {![dict exists $root_of $name]} {
      dict set root_of $name [::tree_root $net]
    }
    if {[dict get $root_of $name] ne $root} continue
    set best $net
    set best_d $d
  }
  if {$best eq ""} {
    utl::error FLW 952 "No register leaf of [$root getName] for [$inst getName]/$pin."
  }
  set branch $best
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set above ""
    foreach branch_pin [$branch getITerms] {
      if {[$branch_pin isOutputSignal]} {
        set input [[$branch_pin getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set above [$input getNet]
        }
      }
    }
    if {$above eq ""} break
    set branch $above
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] \
    "clkbuf_sram_${moved}"]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block "clknet_sram_${moved}"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  incr moved
}
global_connect
utl::info FLW 953 "Hung $moved SRAM clock pins on leaf buffers of their own."
