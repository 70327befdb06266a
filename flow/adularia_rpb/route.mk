# Clock tree, routing and finishing of the top. Read by flow/adularia_rpb/config.mk.

# CLOCK TREE
export FLOW_SDC_FILE = $(PROJECT_DIR)/flow/sdc/adularia_rpb.flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# Local trees below the taps: leaf clusters of at most 20 um and 20 registers, as in the slice,
# since leaf nets run on M2 and M3 (49.4 ohm/um in the sign-off extraction of run p4 r3).
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 20
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_LEVELS = 2
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5
export SKIP_REPORT_METRICS = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/drt_pre.tcl
# Global routing of p4 r1 left overflow on M6 over the slice rows. Detailed routing stops after
# twenty iterations, and what it leaves is reported as router violations.
export DETAILED_ROUTE_END_ITERATION = 20
# The trunk, branches and local trees of top_clock_tree.tcl run on M6 and M7, which the tree
# script also sets on the block; the leaf nets take the signal layers.
export MIN_CLK_ROUTING_LAYER = M6

# FINISHING
# The slice's layout is merged into the top's GDS.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/rpb_slice/results/asap7/rpb_slice/eco/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
