# BEFORE THE TOP'S CLOCK TREE
# Repeaters and clock buffers are kept off the slices at every detailed placement of the step.
source $::env(FLOW_SCRIPTS_DIR)/top_off_slices.tcl
source $::env(FLOW_SCRIPTS_DIR)/cts_pre.tcl
