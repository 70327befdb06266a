# Floorplan and placement of the top. Read by flow/adularia_rpb/config.mk.

# FLOORPLAN
export DIE_AREA = 0 0 956.124 490.32
export CORE_AREA = 0.972 1.08 955.152 489.24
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
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/top_wire_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# The top fills 2.4% of its rows. Below an overflow of about 0.3 the placer only pushes the last
# cells off the slice edges and out of the channel between the slice rows, at twice the wire
# length, so both global placements stop at 0.25 and leave the rest to the legalizer.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.25
# Buffers kept from a late timing-driven pass land on their drivers while the density penalty is
# high and blow the placement apart, so timing-driven placement only reweights nets.
export GPL_KEEP_OVERFLOW = 0
# The congestion that the placer sees is the wiring over the slices, which inflating the top's
# cells does not relieve, and each inflation round sent the placement back 300 iterations.
export GPL_ROUTABILITY_DRIVEN = 0
# A cell left over a slice can be half a slice width from the nearest channel or strip, beyond
# the legalizer's stock reach of 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {80 27}
# The resizer's repeaters over the slices are moved to the nearest channel or strip before each
# detailed placement (run p2 r11 left 30 of them unplaced, DPL-0036).
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_off_slices.tcl
export FLOW_SCRIPTS_DIR = $(FLOW_SCRIPTS)
# The clusters are sized against the cells at global placement, before the resizer's repeaters
# (4,507 um2 then, 9,651 um2 placed in run p2 r7), so the share is set for the placed area:
# 5.5% of the first gives about 2.6% of the second.
export SPARE_SHARE = 0.055
export SPARE_HALO = $(MACRO_ROWS_HALO_X)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/spares_and_scan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/placed_cells.tcl
# Nets of more than 48 loads get a balanced buffer tree before the resizer, which would chain them.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_fanout_trees.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/placed_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = clk 96 118 reg_clk 119 119
