# BEFORE GLOBAL ROUTING
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl
