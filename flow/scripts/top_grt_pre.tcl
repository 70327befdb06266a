# BEFORE THE TOP'S GLOBAL ROUTING
# Repeaters of the repair after global routing are kept off the slices as well. The channel cells
# were spread in the placement and tree steps and stay put here.
source $::env(FLOW_SCRIPTS_DIR)/top_off_slices.tcl
set ::rpb_spread_channels 0
source $::env(FLOW_SCRIPTS_DIR)/grt_pre.tcl

# ITERATIONS
# In p4 r1 ten extra iterations left 3,999 of overflow after 40 minutes, and the next five took
# 70 minutes more to reach 383. Ten leave the rest to detailed routing.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion"

# M6 AND M7 CAPACITY
# Over the slices only M6 and M7 are free, so every bus that crosses a slice runs on M6 and turns
# on M7. Those runs are long and straight with no pin under them, and the platform's derating of a
# quarter left M6 three tracks a gcell: run p3 r4 still had 13,249 of horizontal overflow after ten
# extra iterations, all of it on M6 in the pin bands of the slice rows. Both layers keep 5%.
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# OVERFLOW LEFT AFTER THE FIRST ROUTE
# The incremental routes after the flow's repair, and the one after its power recovery, stop on
# any overflow (GRT-0116, which ended p4 r1 after 1 h 57 min of routing). Where the first route
# ends with overflow, the repair is skipped, the incremental routes that remain accept the
# congestion, and detailed routing takes the overflow on. The total is read from the router's
# final congestion table; a table that cannot be read stops the step.
set ::rpb_grt_overflow 0
if {[info commands ::rpb_grt_global_route] eq ""} {
  rename ::global_route ::rpb_grt_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      if {$::rpb_grt_overflow > 0 && "-allow_congestion" ni $args} {
        lappend args -allow_congestion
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
      set ::env(SKIP_INCREMENTAL_REPAIR) 1
      utl::warn FLW 994 "Global routing ended with $::rpb_grt_overflow of overflow: the repair after it is skipped."
    } else {
      utl::info FLW 994 "Global routing ended without overflow."
    }
  }
}
