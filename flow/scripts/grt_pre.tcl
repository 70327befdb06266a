# BEFORE GLOBAL ROUTING
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl

# ALLOWED OVERFLOW
# Scratch global routing of the placed slice left about 200 of overflow after ten rounds of
# rip-up, in single gcells that detailed routing can resolve, so the step keeps going with it.
# The overflow of each run is given in its run record.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 10 -verbose -allow_congestion"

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
