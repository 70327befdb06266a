# BEFORE GLOBAL ROUTING
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl

# M2 CAPACITY
# After the tree the slice's first global route left 33 of overflow, 30 of it on M2 at single
# gcells, and the incremental route after the repair stops on any overflow (GRT-0232). M2 is
# derated by a fifth instead of the platform's quarter; M3 to M5 keep the quarter.
set_global_routing_layer_adjustment M2 0.20

# OVERFLOW
# The first route may still end with overflow, which detailed routing can resolve, so it keeps
# going and reports it. The incremental routes after the repair do not take this setting.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion"

# CLOCK NET RULES
# With overflow left in, the router drops the clock tree's double-spacing rule one net at a time
# and reruns its rounds after each, which took five minutes a net in the first full pass. The
# rule is taken off every clock net before routing instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 970 "Took the non-default rule off $cleared nets."
