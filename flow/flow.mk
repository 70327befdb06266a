FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(PROJECT_DIR)/build/flow
FLOW_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so it has to come from the command line. DFFHQx4 is
# barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# STAGE STAMPS
# A stage is redone when the content of what it reads changes, never because of a file date.
# Each stage keeps the hash of its inputs in NAME.hash, rewritten only when the hash differs,
# and NAME.done marks the last run that finished with those inputs.
# A probe that gives nothing would change every hash and redo every stage, so it stops make.
OPENROAD_VERSION := $(strip $(shell openroad -version 2>/dev/null))
YOSYS_VERSION := $(strip $(shell yosys -V 2>/dev/null))
ifeq ($(OPENROAD_VERSION),)
$(error openroad -version gave no version; the stage stamps cannot be computed)
endif
ifeq ($(YOSYS_VERSION),)
$(error yosys -V gave no version; the stage stamps cannot be computed)
endif
FLOW_TOOLS_VERSION := $(OPENROAD_VERSION)  $(YOSYS_VERSION)

define stage_hash
	@mkdir -p $(dir $@)
	@{ echo "$(FLOW_TOOLS_VERSION) $(FLOW_DONT_USE) $(2)"; \
	   cat $(filter %.hash,$^) /dev/null; \
	   cd $(PROJECT_DIR) && sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(1)) < /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-force
flow-force:

# SLICE
# The ORFS steps named on one command line depend on each other only by order, so the
# sub-make runs them one at a time even when the project's make runs with -j.
SLICE_WORK := $(FLOW_BUILD)/rpb_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/rpb_slice/base
SLICE_CONFIG := $(FLOW_DIR)/rpb_slice/config.mk
SLICE_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
SLICE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" SLICE_RTL="$(SLICE_RTL)"

$(SLICE_WORK)/synth.hash: flow-force
	$(call stage_hash,$(SLICE_CONFIG) $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv) $(SLICE_RTL) \
	  $(FLOW_DIR)/sdc/rpb_slice.func.sdc)

$(SLICE_WORK)/synth.done: $(SLICE_WORK)/synth.hash
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_WORK)/synth.v
	touch $@

$(SLICE_WORK)/floorplan.hash: $(SLICE_WORK)/synth.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/rpb_slice/layout.mk $(addprefix $(FLOW_DIR)/scripts/,scan_swap.tcl \
	  slice_pins.tcl slice_macros.tcl taps.tcl slice_pdn.tcl slice_pdn_post.tcl wire_rc.tcl))

$(SLICE_WORK)/floorplan.done: $(SLICE_WORK)/floorplan.hash $(SLICE_WORK)/synth.done
	$(SLICE_ORFS) do-floorplan
	touch $@

$(SLICE_WORK)/globalplace.hash: $(SLICE_WORK)/floorplan.hash flow-force
	$(call stage_hash,$(addprefix $(FLOW_DIR)/scripts/,spares_and_scan.tcl spare_cells.tcl scan_stitch.tcl \
	  placed_cells.tcl))

$(SLICE_WORK)/globalplace.done: $(SLICE_WORK)/globalplace.hash $(SLICE_WORK)/floorplan.done
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_WORK)/globalplace.odb
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE_WORK)/scan_chains.txt
	touch $@

$(SLICE_WORK)/place.hash: $(SLICE_WORK)/globalplace.hash flow-force
	$(call stage_hash,$(addprefix $(FLOW_DIR)/scripts/,placed_cells.tcl place_repair.tcl))

$(SLICE_WORK)/place.done: $(SLICE_WORK)/place.hash $(SLICE_WORK)/globalplace.done
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_WORK)/place.odb
	touch $@

# CLOCK TREE, ROUTING AND FINISHING
# One stamp a stage, each with the hash of the stage before it, so that a change restarts from
# the first stage that reads it. $(1): level, $(2): its ORFS command, $(3): its route.mk, $(4) and
# $(5): the level's own hook scripts of the clock tree and global routing stages.
define backend_stages
$(FLOW_BUILD)/$(1)/cts.hash: $(FLOW_BUILD)/$(1)/place.hash flow-force
	$$(call stage_hash,$(3) $(FLOW_DIR)/sdc/$(1).func.sdc $(FLOW_DIR)/sdc/$(1).flow.sdc \
	  $(addprefix $(FLOW_DIR)/scripts/,cts_pre.tcl cts_post.tcl cts_sram_clocks.tcl sdc_after_tree.tcl \
	  clock_detours.tcl port_balance.tcl port_latency.tcl) $(4))

$(FLOW_BUILD)/$(1)/cts.done: $(FLOW_BUILD)/$(1)/cts.hash $(FLOW_BUILD)/$(1)/place.done
	$(2) do-cts
	cp $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/4_cts.odb $(FLOW_BUILD)/$(1)/cts.odb
	touch $$@

$(FLOW_BUILD)/$(1)/grt.hash: $(FLOW_BUILD)/$(1)/cts.hash flow-force
	$$(call stage_hash,$(addprefix $(FLOW_DIR)/scripts/,grt_pre.tcl) $(5))

$(FLOW_BUILD)/$(1)/grt.done: $(FLOW_BUILD)/$(1)/grt.hash $(FLOW_BUILD)/$(1)/cts.done
	$(2) do-5_1_grt
	cp $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/5_1_grt.odb $(FLOW_BUILD)/$(1)/grt.odb
	touch $$@

$(FLOW_BUILD)/$(1)/route.hash: $(FLOW_BUILD)/$(1)/grt.hash flow-force
	$$(call stage_hash,$(addprefix $(FLOW_DIR)/scripts/,drt_pre.tcl))

$(FLOW_BUILD)/$(1)/route.done: $(FLOW_BUILD)/$(1)/route.hash $(FLOW_BUILD)/$(1)/grt.done
	$(2) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/5_route.odb $(FLOW_BUILD)/$(1)/route.odb
	touch $$@

$(FLOW_BUILD)/$(1)/final.hash: $(FLOW_BUILD)/$(1)/route.hash flow-force
	$$(call stage_hash,$(addprefix $(FLOW_DIR)/scripts/,final_pre.tcl))

$(FLOW_BUILD)/$(1)/final.done: $(FLOW_BUILD)/$(1)/final.hash $(FLOW_BUILD)/$(1)/route.done
	$(2) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $$@
endef

$(eval $(call backend_stages,rpb_slice,$$(SLICE_ORFS),$(FLOW_DIR)/rpb_slice/route.mk))

# Timing views of the slice for the top, one corner a session, from an SDC whose clock port has
# no driving cell, from the routed slice with its extracted parasitics. The top is floorplanned
# with this LEF too: a LEF from an earlier stage leaves free the edge bands that the routed slice
# fills, and the top's wires there short to the slice (run p4 r3, 9 shorts).
define slice_views
$(SLICE_WORK)/$(1).hash: $(SLICE_WORK)/$(2).hash flow-force
	$$(call stage_hash,$(FLOW_DIR)/scripts/write_views.tcl $(FLOW_DIR)/scripts/slice_abstract.tcl)

$(SLICE_WORK)/$(1).done: $(SLICE_WORK)/$(1).hash $(SLICE_WORK)/$(2).done
	@mkdir -p $(SLICE_WORK)/$(1)
	for corner in slow typical fast; do \
	  $$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=$(1)_$$$$corner \
	    VIEW_CORNER=$$$$corner VIEW_DIR=$(SLICE_WORK)/$(1) VIEW_ODB=$(3) VIEW_SPEF=$(4) || exit 1; \
	done
	$$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/slice_abstract.tcl RUN_LOG_NAME_STEM=$(1)_abstract \
	  VIEW_DIR=$(SLICE_WORK)/$(1) VIEW_ODB=$(3)
	touch $$@
endef

# The slice is delivered after its timing ECO (flow/eco.mk), and the views are of that layout.
SLICE_SIGNED := $(SLICE_WORK)/results/asap7/rpb_slice/eco
$(eval $(call slice_views,views,eco,$(SLICE_SIGNED)/6_final.odb,$(SLICE_SIGNED)/6_final.spef))
SLICE_VIEWS := $(SLICE_WORK)/views

# TOP
TOP_WORK := $(FLOW_BUILD)/adularia_rpb
TOP_RESULTS := $(TOP_WORK)/results/asap7/adularia_rpb/base
TOP_CONFIG := $(FLOW_DIR)/adularia_rpb/config.mk
TOP_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
TOP_ORFS_COMMON = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  TOP_RTL="$(TOP_RTL)" SLICE_RTL="$(SLICE_RTL)"
TOP_ORFS = $(TOP_ORFS_COMMON) SLICE_VIEWS=$(SLICE_VIEWS)

$(TOP_WORK)/netlist.hash: flow-force
	$(call stage_hash,$(TOP_CONFIG) $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv) $(SLICE_RTL) $(TOP_RTL) \
	  $(FLOW_DIR)/sdc/adularia_rpb.func.sdc $(FLOW_DIR)/scripts/top_blackbox.tcl)

$(TOP_WORK)/netlist.done: $(TOP_WORK)/netlist.hash
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v
	touch $@

# The top reads the slice through its views only, so it is their content (LEF and Liberty), not
# the slice's own stage chain, that decides whether the top is laid out again. The views' stamp
# is only an order for the floorplan, so views made again with the same content leave the top.
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/rpb_slice,.lef _slow.lib _typical.lib _fast.lib)

$(TOP_WORK)/floorplan.hash: $(TOP_WORK)/netlist.hash $(SLICE_WORK)/views.done flow-force
	$(call stage_hash,$(FLOW_DIR)/adularia_rpb/layout.mk $(addprefix $(FLOW_DIR)/scripts/,scan_swap.tcl \
	  top_pins.tcl top_macros.tcl taps.tcl top_pdn.tcl wire_rc.tcl top_wire_rc.tcl) $(SLICE_VIEW_FILES))

$(TOP_WORK)/floorplan.done: $(TOP_WORK)/floorplan.hash $(TOP_WORK)/netlist.done | $(SLICE_WORK)/views.done
	$(TOP_ORFS) do-1_synth do-floorplan
	touch $@

$(TOP_WORK)/globalplace.hash: $(TOP_WORK)/floorplan.hash flow-force
	$(call stage_hash,$(addprefix $(FLOW_DIR)/scripts/,spares_and_scan.tcl spare_cells.tcl scan_stitch.tcl \
	  placed_cells.tcl))

$(TOP_WORK)/globalplace.done: $(TOP_WORK)/globalplace.hash $(TOP_WORK)/floorplan.done
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/globalplace.odb
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_WORK)/scan_chains.txt
	touch $@

$(TOP_WORK)/place.hash: $(TOP_WORK)/globalplace.hash flow-force
	$(call stage_hash,$(addprefix $(FLOW_DIR)/scripts/,placed_cells.tcl place_repair.tcl top_off_slices.tcl \
	  top_fanout_trees.tcl))

$(TOP_WORK)/place.done: $(TOP_WORK)/place.hash $(TOP_WORK)/globalplace.done
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/place.odb
	touch $@

$(eval $(call backend_stages,adularia_rpb,$$(TOP_ORFS),$(FLOW_DIR)/adularia_rpb/route.mk,\
  $(addprefix $(FLOW_DIR)/scripts/,top_cts_pre.tcl top_clock_tree.tcl top_off_slices.tcl),\
  $(addprefix $(FLOW_DIR)/scripts/,top_grt_pre.tcl top_off_slices.tcl)))

# REPORTS
# Slack at both corners, the worst paths and a picture of the placed layout.
.SECONDARY: $(SLICE_WORK)/place_report.hash $(TOP_WORK)/place_report.hash
$(FLOW_BUILD)/%/place_report.hash: $(FLOW_BUILD)/%/place.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/place_report.tcl)

$(FLOW_BUILD)/%/place_report.done: $(FLOW_BUILD)/%/place_report.hash $(FLOW_BUILD)/%/place.done
	$(if $(filter rpb_slice,$*),$(SLICE_ORFS),$(TOP_ORFS)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report FLOW_REPORT=$(FLOW_BUILD)/$*
	touch $@

# Slack, worst paths, skew and a picture after the clock tree and of the final layout, the
# latter with the extracted parasitics.
.SECONDARY: $(foreach level,rpb_slice adularia_rpb,$(foreach stage,cts grt final,$(FLOW_BUILD)/$(level)/$(stage)_report.hash))
$(FLOW_BUILD)/%/cts_report.hash: $(FLOW_BUILD)/%/cts.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/stage_report.tcl $(FLOW_DIR)/scripts/port_latency.tcl)

$(FLOW_BUILD)/%/final_report.hash: $(FLOW_BUILD)/%/final.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/stage_report.tcl $(FLOW_DIR)/scripts/port_latency.tcl)

$(FLOW_BUILD)/%/cts_report.done: $(FLOW_BUILD)/%/cts_report.hash $(FLOW_BUILD)/%/cts.done
	$(if $(filter rpb_slice,$*),$(SLICE_ORFS),$(TOP_ORFS)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/stage_report.tcl \
	  RUN_LOG_NAME_STEM=cts_report REPORT_ODB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_SPEF= REPORT_STAGE=cts \
	  FLOW_REPORT=$(FLOW_BUILD)/$*
	touch $@

$(FLOW_BUILD)/%/grt_report.hash: $(FLOW_BUILD)/%/grt.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/stage_report.tcl $(FLOW_DIR)/scripts/port_latency.tcl)

# After global routing, with the wires of the global route, which is where a run is judged
# before detailed routing.
$(FLOW_BUILD)/%/grt_report.done: $(FLOW_BUILD)/%/grt_report.hash $(FLOW_BUILD)/%/grt.done
	$(if $(filter rpb_slice,$*),$(SLICE_ORFS),$(TOP_ORFS)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/stage_report.tcl \
	  RUN_LOG_NAME_STEM=grt_report REPORT_ODB=5_1_grt.odb REPORT_SDC=5_1_grt.sdc REPORT_SPEF=global_routing \
	  REPORT_STAGE=grt FLOW_REPORT=$(FLOW_BUILD)/$*
	touch $@

$(FLOW_BUILD)/%/final_report.done: $(FLOW_BUILD)/%/final_report.hash $(FLOW_BUILD)/%/final.done
	$(if $(filter rpb_slice,$*),$(SLICE_ORFS),$(TOP_ORFS)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/stage_report.tcl \
	  RUN_LOG_NAME_STEM=final_report REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc \
	  REPORT_SPEF=$(FLOW_BUILD)/$*/results/asap7/$*/base/6_final.spef REPORT_STAGE=final FLOW_REPORT=$(FLOW_BUILD)/$*
	touch $@

# CHECKS
# Constraints in every mode, floorplan and scan targets, and the SLVT share, on a placed database.
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in the shift
# mode the registers behind the gates are untimed: that mode is checked for names, port delays,
# loops and clocks, and its endpoints are left to signoff's early run.
FLOW_SETUP_func := -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
  -loops -generated_clocks
FLOW_SETUP_shift := -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks

define flow_checks
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_func \
	  CHECK_ODB=$(2) CHECK_SDC=$(FLOW_DIR)/sdc/$(3).func.sdc CHECK_SETUP="$(FLOW_SETUP_func)" \
	  'CHECK_LIBS=$$(SLOW_LIB_FILES)'
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_shift \
	  CHECK_ODB=$(2) CHECK_SDC=$(FLOW_DIR)/sdc/$(3).shift.sdc CHECK_SETUP="$(FLOW_SETUP_shift)" \
	  'CHECK_LIBS=$$(SLOW_LIB_FILES)'
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(2)
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_outline.tcl RUN_LOG_NAME_STEM=check_outline CHECK_ODB=$(2)
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_layers.tcl RUN_LOG_NAME_STEM=check_layers CHECK_ODB=$(2)
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares CHECK_ODB=$(2)
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_share CHECK_ODB=$(2)
endef

.PHONY: flow-slice-check flow-top-check
flow-slice-check: $(SLICE_WORK)/place.done
	$(call flow_checks,$(SLICE_ORFS),$(SLICE_WORK)/place.odb,rpb_slice)
	$(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_utilization.tcl RUN_LOG_NAME_STEM=check_utilization \
	  CHECK_ODB=$(SLICE_WORK)/place.odb

flow-top-check: $(TOP_WORK)/place.done
	$(call flow_checks,$(TOP_ORFS),$(TOP_WORK)/place.odb,adularia_rpb)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_channels.tcl RUN_LOG_NAME_STEM=check_channels \
	  CHECK_ODB=$(TOP_WORK)/place.odb

# TARGETS
# The targets that sign-off does not measure, on each level's final database, and each check's
# bad inputs, which must fail.
TARGETS_rpb_slice := check_outline check_spares vt_share check_layers
TARGETS_adularia_rpb := check_outline check_channels check_spares vt_share check_layers

define target_checks
	@failed=0; for check in $(TARGETS_$(3)); do \
	  $(1) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/$$check.tcl RUN_LOG_NAME_STEM=target_$$check \
	    CHECK_ODB=$(2) || failed=1; \
	done; exit $$failed
endef

.PHONY: targets targets-slice targets-top targets-bad
targets: targets-slice targets-top

targets-slice: $(SLICE_WORK)/eco.done $(SLICE_WORK)/place.done
	$(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_utilization.tcl RUN_LOG_NAME_STEM=target_check_utilization \
	  CHECK_ODB=$(SLICE_WORK)/place.odb
	$(call target_checks,$(SLICE_ORFS),$(SLICE_SIGNED)/6_final.odb,rpb_slice)

targets-top: $(TOP_WORK)/final.done
	$(call target_checks,$(TOP_ORFS),$(TOP_RESULTS)/6_final.odb,adularia_rpb)

targets-bad: $(SLICE_WORK)/final.done $(TOP_WORK)/final.done
	tests/run_bad_floorplans.sh

# ENTRY POINTS
.PHONY: flow-slice-synth flow-slice-floorplan flow-slice-globalplace flow-slice-place flow-slice-views
flow-slice-synth: $(SLICE_WORK)/synth.done
flow-slice-floorplan: $(SLICE_WORK)/floorplan.done
flow-slice-globalplace: $(SLICE_WORK)/globalplace.done
flow-slice-place: $(SLICE_WORK)/place.done $(SLICE_WORK)/place_report.done
flow-slice-views: $(SLICE_WORK)/views.done
.PHONY: flow-slice-cts flow-slice-grt flow-slice-route flow-slice-final
flow-slice-cts: $(SLICE_WORK)/cts.done $(SLICE_WORK)/cts_report.done
flow-slice-grt: $(SLICE_WORK)/grt.done $(SLICE_WORK)/grt_report.done
flow-slice-route: $(SLICE_WORK)/route.done
flow-slice-final: $(SLICE_WORK)/final.done $(SLICE_WORK)/final_report.done

# CI places the slice, legalized so that keep-outs and tap distances can be judged, and holds it
# to its targets.
.PHONY: flow-ci
flow-ci: flow-slice-check flow-top-netlist

.PHONY: flow-top-netlist flow-top-floorplan flow-top-globalplace flow-top-place
flow-top-netlist: $(TOP_WORK)/netlist.done
flow-top-floorplan: $(TOP_WORK)/floorplan.done
flow-top-globalplace: $(TOP_WORK)/globalplace.done
flow-top-place: $(TOP_WORK)/place.done $(TOP_WORK)/place_report.done
.PHONY: flow-top-cts flow-top-grt flow-top-route flow-top-final
flow-top-cts: $(TOP_WORK)/cts.done $(TOP_WORK)/cts_report.done
flow-top-grt: $(TOP_WORK)/grt.done $(TOP_WORK)/grt_report.done
flow-top-route: $(TOP_WORK)/route.done
flow-top-final: $(TOP_WORK)/final.done $(TOP_WORK)/final_report.done
include $(FLOW_DIR)/eco.mk
