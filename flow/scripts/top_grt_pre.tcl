# BEFORE THE TOP'S GLOBAL ROUTING
# Repeaters of the repair after global routing are kept off the slices as well. The channel cells
# were spread in the placement and tree steps and stay put here.
source $::env(FLOW_SCRIPTS_DIR)/top_off_slices.tcl
set ::rpb_spread_channels 0

# TREE RULE
# grt_pre.tcl takes every non-default rule off before routing, the tree's own with the rest. Kept
# on the 145 trunk, branch and slice chain nets of top_clock_tree.tcl, the rule was dropped by the
# router one net at a time under overflow, each drop followed by ten more rounds (p6 r1, stopped
# after 70 minutes). The tree's nets still route on M6 and M7 as clock nets between buffers.
source $::env(FLOW_SCRIPTS_DIR)/grt_pre.tcl

# ITERATIONS
# In p4 r1 ten extra iterations left 3,999 of overflow after 40 minutes, and the next five took
# 70 minutes more to reach 383; p4 r2 left 1,368 after ten. With the floorplan of pass 8 and M6
# not derated, p8 r4 listed 237 after five and left 37 after ten, each iteration about a minute,
# and any overflow left skips the repair after global routing (below). Twenty are allowed.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion"

# M5 TO M7 OVER THE SLICES
# Over the slices only M6 and M7 are free, so every bus that crosses a slice runs on M6 and turns
# on M7. The slice's abstract obstructs M5 by its real shapes (flow/scripts/slice_abstract.tcl),
# so the router no longer halves M6 there, and M5 over each slice is taken out of the router's
# capacity so that the top's wires stay above the slice's. M6 and M7 are not derated: at the M8
# to M5 stacks over the slices a gcell has about 4 free tracks on each, which 5% floors to 3. In
# p8 r3 2,268 of the 2,276 of overflow left after ten extra iterations were on M6, nearly all of
# 1 in a gcell of capacity 3 at a stack; without M6's derating p8 r4 left 37 and p8 r5, after
# twenty, 16, of which 11 on M7 at its stacks. Without M6's derating p4 r3 left 217, and detailed
# routing then ended with no violation.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rpb_slice"} continue
  set box [$inst getBBox]
  set region {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend region [expr {$value / double($dbu)}]
  }
  set_global_routing_region_adjustment $region -layer M5 -adjustment 1.0
}
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0

# OVERFLOW LEFT AFTER THE FIRST ROUTE
# The incremental routes after the flow's repair and after its power recovery stop on any
# overflow (GRT-0116, which ended p4 r1 after 1 h 57 min of routing). Allowed the congestion, the
# last one left the router with no routes, and the parasitic estimate after it stopped p4 r2
# (EST-0005). Where the first route ends with overflow, the repair is skipped, and so are the
# incremental routes, since nothing changes between them (the top recovers no power), and the
# antenna repair, which finds no diode in the kit. Detailed routing takes the overflow on. The total is read from the router's final congestion table; a
# table that cannot be read stops the step.
set ::rpb_grt_overflow 0
if {[info commands ::rpb_grt_global_route] eq ""} {
  rename ::global_route ::rpb_grt_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      if {$::rpb_grt_overflow > 0} {
        utl::info FLW 996 "Incremental route skipped: global routing left overflow."
        return
      }
      return [uplevel 1 [list ::rpb_grt_global_route {*}$args]]
    }
    if {"-allow_congestion" ni $args} {
      return [uplevel 1 [list ::rpb_grt_global_route {*}$args]]
    }
    utl::teeStringBegin
    set failed [catch {uplevel 1 [list ::rpb_grt_global_route {*}$args]} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      error $message
    }
    set tables [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output]
    if {$tables eq ""} {
      utl::error FLW 993 "No final congestion table in the global router's output."
    }
    set ::rpb_grt_overflow [lindex $tables end]
    if {$::rpb_grt_overflow > 0} {
      if {[info exists ::env(RECOVER_POWER)] && $::env(RECOVER_POWER) != 0} {
        utl::error FLW 997 "Global routing left overflow, and the power recovery after it needs an incremental route."
      }
      set ::env(SKIP_INCREMENTAL_REPAIR) 1
      set ::env(SKIP_ANTENNA_REPAIR) 1
      utl::warn FLW 994 "Global routing ended with $::rpb_grt_overflow of overflow: the repair after it is skipped."
    } else {
      utl::info FLW 994 "Global routing ended without overflow."
    }
  }
}
