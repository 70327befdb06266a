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
# and M7 not derated, p8 r6 listed 32 after ten and left 7 after twenty, each iteration about two
# and a half minutes, and the ten more lengthened the routes (-356.9 to -407.4 ps on the route's
# wires from p8 r5 to p8 r6). The overflow left is a tool rule, not the wiring (below), and
# detailed routing takes it on, so ten are run.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion"

# M5 TO M7 OVER THE SLICES
# Over the slices only M6 and M7 are free, so every bus that crosses a slice runs on M6 and turns
# on M7. The slice's abstract obstructs M5 by its real shapes (flow/scripts/slice_abstract.tcl),
# and M5 over each slice is taken out of the router's capacity so that the top's wires stay above
# the slice's. The router still halves M6 in each gcell above an M5 obstruction that crosses both
# a gcell column and a gcell row boundary (its rule for layers that take fat vias), which the
# slice's M5 shapes do over part of each slice. Every gcell left with overflow has a capacity of 4
# on M6, where a gcell of 0.57 um holds eight or nine M6 tracks: of the 185 listed after five
# iterations of p8 r6, 184 (182 of them in rows 18.24 um apart: y = 34.77, 53.01, 107.73 um and so
# on), and both left on M6 at its end. M6 and M7 are not derated on top of that: in p8 r3, with
# M6 derated 5%, 2,268 of the 2,276 of overflow left were on M6; without it p8 r4 left 37, and
# p8 r6, with M7 not derated either, 7 after twenty iterations. Without M6's derating p4 r3 left
# 217, and detailed routing then ended with no violation.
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
# Where the first route leaves overflow, the repair after it is skipped, and the repair runs on
# the routed database instead, timed with its extraction (flow/scripts/top_eco.tcl). Each net
# that the repair changes is routed again at once, and with overflow left anywhere each of those
# routes reran the router's maze rounds over the whole grid: in p9 r1 the repair of pin slew took
# 70 minutes for 45,000 of the 57,203 nets and 545 buffers, and every one of five stack samples
# taken during it was in that rerouting (FastRouteCore::run, reached from the parasitic estimate of
# each new net). In p9 r2, with the extra iterations of those routes set to none, it went no
# faster (15,000 nets in 10.5 minutes against about 13,000 in p9 r1). An incremental route also
# stops on any overflow left in the design (GRT-0116, which ended p4 r1 after 1 h 57 min of
# routing), and allowed the congestion, the empty one after the power recovery left the router
# with no routes (EST-0005, p4 r2). So after an overflowing route the incremental routes are
# skipped as well, since nothing changes between them (the top recovers no power), and so is the
# antenna repair, which finds no diode in the kit. Detailed routing takes the overflow on. The
# total is read from the router's final congestion table; a table that cannot be read stops the
# step.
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
