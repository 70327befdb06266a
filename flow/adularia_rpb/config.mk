PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
SLICE_VIEWS ?= $(PROJECT_DIR)/build/flow/rpb_slice/views

export PLATFORM = asap7
export DESIGN_NAME = adularia_rpb
export DESIGN_NICKNAME = adularia_rpb

# HARDENED SLICE
# The slice is read from the views of its own placed database, one Liberty file per corner.
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/rpb_slice.lef

# Synthesis reads the slice's RTL for its ports only, but the front end still has to know the
# SRAM cells that the slice instantiates.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rpb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rpb_slice_fast.lib

# SYNTHESIS
SLICE_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
TOP_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) $(SLICE_RTL) $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rpb_slice
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/top_blackbox.tcl
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/adularia_rpb.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export DIE_AREA = 0 0 919.836 460.08
export CORE_AREA = 0.972 1.08 918.864 459.0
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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/placed_cells.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/placed_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = clk 96 118 reg_clk 119 119
