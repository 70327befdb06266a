# BEFORE DETAILED ROUTING
# With global-routing overflow left in, detailed routing is bounded at 20 iterations, and the
# violations that remain are reported by sign-off.
set ::env(DETAILED_ROUTE_END_ITERATION) 20
