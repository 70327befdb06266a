# Clock tree, routing and finishing of the slice. Read by flow/rpb_slice/config.mk.

# CLOCK TREE
# The flow's repair inside the tree step runs before the port budgets can count from the tree,
# so it is skipped and cts_post.tcl repairs once the SDC is read again.
export FLOW_SDC_FILE = $(PROJECT_DIR)/flow/sdc/rpb_slice.flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# Leaf clusters of at most 20 um and 20 registers. The builder's own choice was 50 um, and its
# branch nets then ran to 15 leaf buffers over 34 x 66 um, which came out 56 ps slower once
# routed than estimated (run p5 r6, leaf 23 of write data gate 1).
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 20
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_LEVELS = 2
# Port registers further than 20 ps from the mean clock arrival move to a better leaf within
# 30 um (flow/scripts/port_balance.tcl). The balance reads leaf wires at the extracted 54 ohm/um;
# at 20 um the lookup registers below the state table found no earlier net and stayed 55 ps
# late (run p6 r1, global route).
export PORT_BALANCE_PS = 20
export PORT_BALANCE_RADIUS = 30
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5
export SKIP_REPORT_METRICS = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/drt_pre.tcl
export MIN_CLK_ROUTING_LAYER = M4

# FINISHING
# The SRAM models have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
