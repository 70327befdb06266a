# CONSTRAINTS ONCE THE TREE IS BUILT
# The port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the mode's SDC is read again here. The flow unsets SDC_FILE at this point; the
# path comes as FLOW_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
