# BEFORE THE TOP'S GLOBAL ROUTING
# Repeaters of the repair after global routing are kept off the slices as well. The channel cells
# were spread in the placement and tree steps and stay put here.
source $::env(FLOW_SCRIPTS_DIR)/top_off_slices.tcl
set ::rpb_spread_channels 0
source $::env(FLOW_SCRIPTS_DIR)/grt_pre.tcl

# ITERATIONS
# A scratch route of the p3 r4 tree with the channel cells spread and two rows of cuts in the
# supply stacks fell to 831 of overflow after ten extra iterations, each about four minutes on
# three threads. Fifteen leave the rest to detailed routing.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion"

# M6 AND M7 CAPACITY
# Over the slices only M6 and M7 are free, so every bus that crosses a slice runs on M6 and turns
# on M7. Those runs are long and straight with no pin under them, and the platform's derating of a
# quarter left M6 three tracks a gcell: run p3 r4 still had 13,249 of horizontal overflow after ten
# extra iterations, all of it on M6 in the pin bands of the slice rows. Both layers keep 5%.
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# OVERFLOW LEFT AFTER THE FIRST ROUTE
# The incremental routes after the flow's repair stop on any overflow, which would end the step
# after an hour of routing. Where the first route ends with overflow, the repair is skipped, the
# step writes its database, and detailed routing takes the overflow on. The total is read from
# the router's final congestion table; a table that cannot be read stops the step.
if {[info commands ::rpb_grt_global_route] eq ""} {
  rename ::global_route ::rpb_grt_global_route
  proc ::global_route {args} {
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
    set overflow [lindex $tables end]
    if {$overflow > 0} {
      set ::env(SKIP_INCREMENTAL_REPAIR) 1
      utl::warn FLW 994 "Global routing ended with $overflow of overflow: the repair after it is skipped."
    } else {
      utl::info FLW 994 "Global routing ended without overflow."
    }
  }
}
