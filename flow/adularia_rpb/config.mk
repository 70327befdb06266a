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

# LAYOUT STAGES
# Floorplan and placement settings, and the clock tree, routing and finishing settings, sit in
# files of their own, so that a change there redoes only the stages that read it.
include $(PROJECT_DIR)/flow/adularia_rpb/layout.mk
include $(PROJECT_DIR)/flow/adularia_rpb/route.mk
