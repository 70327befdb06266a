# TIMING ECO OF THE SLICE
# Three repair rounds on the routed slice, timed with sign-off's own extraction of it. Each round is a
# flow variant of its own, which ORFS finishes into 6_final.odb, .spef and .gds beside the base.
SLICE_ECO_R1_RESULTS := $(SLICE_WORK)/results/asap7/rpb_slice/eco_r1
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/asap7/rpb_slice/eco
SLICE_ECO_PARASITICS := $(PROJECT_DIR)/build/signoff/rpb_slice_rc/parasitics
SLICE_ECO_SPEF := $(SLICE_ECO_PARASITICS)/SS.spef $(SLICE_ECO_PARASITICS)/FF.spef

$(SLICE_WORK)/eco_rc.done: $(SLICE_WORK)/final.done
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/rpb_slice_route.toml -j $(SIGNOFF_CORES) --only parasitics \
	  --out build/signoff/rpb_slice_rc
	touch $@

$(SLICE_WORK)/eco_r1.hash: $(SLICE_WORK)/final.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/eco_timing.tcl)

# Detailed routing in this stage peaks at about 19 GB. Malloc is held to two arenas so that the
# router's threads do not add arenas of their own on top.
$(SLICE_WORK)/eco_r1.done: $(SLICE_WORK)/eco_r1.hash $(SLICE_WORK)/final.done $(SLICE_WORK)/eco_rc.done
	MALLOC_ARENA_MAX=2 $(SLICE_ORFS) FLOW_VARIANT=eco_r1 run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=eco_timing ECO_ODB=$(SLICE_RESULTS)/6_final.odb ECO_PARASITICS=$(SLICE_ECO_PARASITICS)
	MALLOC_ARENA_MAX=2 $(SLICE_ORFS) FLOW_VARIANT=eco_r1 do-6_report do-gds
	cp $(SLICE_ECO_R1_RESULTS)/6_1_fill.sdc $(SLICE_ECO_R1_RESULTS)/6_final.sdc
	touch $@

# A second round mends the few endpoints, clock pins and port registers that the first leaves,
# timed with the extraction of the first round's layout.
SLICE_ECO_R2_RESULTS := $(SLICE_WORK)/results/asap7/rpb_slice/eco_r2

$(SLICE_WORK)/eco_r2.hash: $(SLICE_WORK)/eco_r1.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/eco_touchup.tcl $(FLOW_DIR)/scripts/port_latency.tcl)

$(SLICE_WORK)/eco_r2.done: $(SLICE_WORK)/eco_r2.hash $(SLICE_WORK)/eco_r1.done
	MALLOC_ARENA_MAX=2 $(SLICE_ORFS) FLOW_VARIANT=eco_r2 run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_touchup.tcl \
	  RUN_LOG_NAME_STEM=eco_touchup ECO_ODB=$(SLICE_ECO_R1_RESULTS)/6_final.odb \
	  ECO_SPEF=$(SLICE_ECO_R1_RESULTS)/6_final.spef
	MALLOC_ARENA_MAX=2 $(SLICE_ORFS) FLOW_VARIANT=eco_r2 do-6_report do-gds
	cp $(SLICE_ECO_R2_RESULTS)/6_1_fill.sdc $(SLICE_ECO_R2_RESULTS)/6_final.sdc
	touch $@

# A third round closes what the second leaves (weak clock drivers, long clock wires above late
# port registers, slew, setup and hold), timed with the extraction of the second round's layout,
# and routes the whole slice again from the guides.
$(SLICE_WORK)/eco.hash: $(SLICE_WORK)/eco_r2.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/eco_closure.tcl $(FLOW_DIR)/scripts/port_latency.tcl)

$(SLICE_WORK)/eco.done: $(SLICE_WORK)/eco.hash $(SLICE_WORK)/eco_r2.done
	MALLOC_ARENA_MAX=2 $(SLICE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_closure.tcl \
	  RUN_LOG_NAME_STEM=eco_closure ECO_ODB=$(SLICE_ECO_R2_RESULTS)/6_final.odb \
	  ECO_SPEF=$(SLICE_ECO_R2_RESULTS)/6_final.spef
	MALLOC_ARENA_MAX=2 $(SLICE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	touch $@

.PHONY: flow-slice-eco
flow-slice-eco: $(SLICE_WORK)/eco.done

# TIMING ECO OF THE TOP
# One repair round on the routed top (flow/scripts/top_eco.tcl), timed with the flow's own
# extraction of it, as the variant eco, which ORFS finishes into 6_final.odb, .spef and .gds
# beside the base.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/adularia_rpb/eco

$(TOP_WORK)/eco.hash: $(TOP_WORK)/final.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/top_eco.tcl)

$(TOP_WORK)/eco.done: $(TOP_WORK)/eco.hash $(TOP_WORK)/final.done
	MALLOC_ARENA_MAX=2 $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_eco.tcl \
	  RUN_LOG_NAME_STEM=top_eco ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef
	MALLOC_ARENA_MAX=2 $(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	touch $@

.PHONY: flow-top-eco
flow-top-eco: $(TOP_WORK)/eco.done
