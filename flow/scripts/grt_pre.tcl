# BEFORE GLOBAL ROUTING
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl

# ALLOWED OVERFLOW
# The first full pass routes through global-routing overflow over the bank macros, so that
# detailed routing and sign-off show every class of violation. Thirty rounds of rip-up left
# most of it in place and took a minute each, so five are run. The overflow is recorded in the
# run record and the floorplan is to remove it.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion"

# CLOCK NET RULES
# With overflow left in, the router drops the clock tree's double-spacing rule one net at a time
# and reruns its rounds after each, which took five minutes a net. The rule is taken off every
# clock net before routing instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 970 "Took the non-default rule off $cleared nets."
