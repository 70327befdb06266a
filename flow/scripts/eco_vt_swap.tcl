source $::env(SCRIPTS_DIR)/load.tcl

# THRESHOLD SWAPS ON THE ROUTED SLICE
# The last step of the slice's timing ECO. The repair round before it (eco_closure.tcl) times the
# cells and nets that it changes by estimate and then routes the slice again, and its estimate
# has read better than the routed result: in run p9 r3 it read setup +13.5 ps and the routed slice
# -9.0 ps, on 121 endpoints behind u_command.hold_client, whose clock arrives 93 ps after that of
# the context registers that capture them. This step changes no wire and moves no cell: it gives
# a cell on a path under the setup margin at the slow corner the same cell of a faster threshold
# (R to L to SL, which share their footprint and pins), and a cell on a path under the hold
# margin at the fast corner the same cell of a slower one, each only where the other check keeps
# its margin. It is timed with the same extraction of the routed layout that the final report
# makes, so its figures are the routed layout's.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_eco_route.odb

# The extraction of the routed round (eco_extract.tcl), read before the constraints as in the
# round before: the port budgets count from the register nearest the mean clock arrival with the
# delays that the session has when the SDC is read.
set spef $::env(RESULTS_DIR)/6_1_eco_route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl
read_spef -corner slow $spef
read_spef -corner fast $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set setup_margin 3
set hold_margin 3
set db [ord::get_db]
set block [ord::get_db_block]
set thresholds {R L SL}
set dont_use $::env(DONT_USE_CELLS)

proc variant {master step} {
  # The same cell one threshold faster (step 1) or slower (step -1), or "" where there is none.
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master all stem vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $::thresholds $vt] + $step}]
  if {$index < 0 || $index >= [llength $::thresholds]} {
    return ""
  }
  set name $stem[lindex $::thresholds $index]
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[$::db findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

proc swappable {inst} {
  # Combinational cells on data nets only: no register, clock cell, spare or physical cell.
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc path_cells {path_end} {
  # The swappable cells of the path, by their output pins.
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[swappable $inst]} {
      lappend cells [list $inst [get_full_name $pin]]
    }
  }
  return $cells
}

proc ends_under {side corner margin} {
  # The endpoint pins under the margin, listed before any change frees the path ends.
  set pins {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path_end pin]
    if {![$pin is_top_level_port]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc pin_slack {pin side} {
  return [get_property [sta::find_pin $pin] slack_$side]
}

# A swap changes the delay of every path through the cell, and each is kept only if the other
# check's slack through the cell's output stays at or over its margin, or no worse than it was
# where it was under it already. The path's cells are swapped in order until its endpoint meets
# the margin.
proc try_swaps {pin side corner step other margin other_margin} {
  set path_end [lindex [find_timing_paths -to [sta::find_pin $pin] -path_delay $side \
                          -corner $corner -group_path_count 1] 0]
  if {$path_end eq ""} {
    return 0
  }
  set kept 0
  foreach entry [path_cells $path_end] {
    lassign $entry inst out
    set before [[$inst getMaster] getName]
    set after [variant $before $step]
    if {$after eq ""} continue
    set floor [expr {min($other_margin, [pin_slack $out $other])}]
    replace_cell [$inst getName] $after
    if {[pin_slack $out $other] < $floor} {
      replace_cell [$inst getName] $before
      continue
    }
    incr kept
    if {[pin_slack $pin $side] >= $margin} break
  }
  return $kept
}

set swaps(setup) 0
set swaps(hold) 0
for {set round 1} {$round <= 3} {incr round} {
  set short [ends_under max slow $setup_margin]
  utl::info FLW 1061 "Round $round: [llength $short] endpoints under the setup margin at SS."
  if {$short eq ""} break
  foreach pin $short {
    if {[pin_slack $pin max] >= $setup_margin} continue
    incr swaps(setup) [try_swaps $pin max slow 1 min $setup_margin $hold_margin]
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set short [ends_under min fast $hold_margin]
  utl::info FLW 1062 "Round $round: [llength $short] endpoints under the hold margin at FF."
  if {$short eq ""} break
  foreach pin $short {
    if {[pin_slack $pin min] >= $hold_margin} continue
    incr swaps(hold) [try_swaps $pin min fast -1 max $hold_margin $setup_margin]
  }
}
utl::info FLW 1063 "$swaps(setup) cells to a faster threshold for setup, $swaps(hold) to a slower one for hold."

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach side {max min} corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10 \
                      -endpoint_path_count 1 -slack_max 0] {
    utl::warn FLW 1064 [format "Left under 0 (%s, %s): %s, %.1f ps." $side $corner \
      [get_full_name [$path_end pin]] [get_property $path_end slack]]
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
