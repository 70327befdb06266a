# Floorplan and placement of the top. Read by flow/adularia_rpb/config.mk.

# FLOORPLAN
export DIE_AREA = 0 0 919.836 490.32
export CORE_AREA = 0.972 1.08 918.864 489.24
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# With the taller outline the first global placement, which only places the cells roughly for
# the pin placer and the scan stitcher, diverged (GPL-0307) at an overflow of about 0.33 with the
# stock and with smaller Nesterov steps, and blew up when asked to stop at 0.35. It keeps the
# initial quadratic placement only.
export GLOBAL_PLACEMENT_ARGS = -skip_nesterov_place
export MAX_PLACE_STEP_COEF = 1.03
export FLOW_SCRIPTS_DIR = $(FLOW_SCRIPTS)
export SPARE_SHARE = 0.027
export SPARE_HALO = $(MACRO_ROWS_HALO_X)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/spares_and_scan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/placed_cells.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/placed_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = clk 96 118 reg_clk 119 119
