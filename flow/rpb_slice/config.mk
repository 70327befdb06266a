PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = rpb_slice
export DESIGN_NICKNAME = rpb_slice

# MACROS
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef \
                         $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
                         $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow repairs at the slow and fast corners. The typical list serves only the slice's timing
# view for the top, since signoff also reads a typical one.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
SLICE_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/rpb_slice.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# LAYOUT STAGES
# Floorplan and placement settings, and the clock tree, routing and finishing settings, sit in
# files of their own, so that a change there redoes only the stages that read it.
include $(PROJECT_DIR)/flow/rpb_slice/layout.mk
include $(PROJECT_DIR)/flow/rpb_slice/route.mk
