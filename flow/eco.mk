# TIMING ECO OF THE SLICE
# One repair round on the routed slice (flow/scripts/eco_closure.tcl), timed with the flow's own
# extraction of the base layout, which reads the same figures as sign-off's. It sizes weak clock
# drivers, splits slow clock branches and long clock wires above late port registers, buffers
# early port registers, repairs slew, setup and hold at pins, and routes the whole slice again
# from the guides, as the variant eco. Threshold swaps on that routed database
# (flow/scripts/eco_vt_swap.tcl), which change no wire and move no cell, then take the paths that
# the round's estimate left under their margins, timed with the extraction of the routed round
# (flow/scripts/eco_extract.tcl, in a session of its own);
# ORFS finishes their database into 6_final.odb, .spef and .gds beside the base. Each of the two
# steps has its own stamp and database, so a change to the swaps reruns only them. The two rounds
# that came before it up to run p7 r2 (eco_timing.tcl and eco_touchup.tcl) rerouted every signal
# net from the guides as well, so the last round's route was the only one that stayed; they are
# kept in flow/scripts, outside the build.
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/asap7/rpb_slice/eco

$(SLICE_WORK)/eco_route.hash: $(SLICE_WORK)/final.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/eco_closure.tcl $(FLOW_DIR)/scripts/port_latency.tcl)

# Malloc is not held to fewer arenas here: with two arenas the router's threads waited on the
# allocator, and its first iteration took twice the processor time of the base's.
$(SLICE_WORK)/eco_route.done: $(SLICE_WORK)/eco_route.hash $(SLICE_WORK)/final.done
	$(SLICE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_closure.tcl \
	  RUN_LOG_NAME_STEM=eco_closure ECO_ODB=$(SLICE_RESULTS)/6_final.odb \
	  ECO_SPEF=$(SLICE_RESULTS)/6_final.spef
	touch $@

$(SLICE_WORK)/eco.hash: $(SLICE_WORK)/eco_route.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/eco_extract.tcl $(FLOW_DIR)/scripts/eco_vt_swap.tcl)

$(SLICE_WORK)/eco.done: $(SLICE_WORK)/eco.hash $(SLICE_WORK)/eco_route.done
	$(SLICE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=eco_extract
	$(SLICE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_vt_swap.tcl \
	  RUN_LOG_NAME_STEM=eco_vt_swap
	$(SLICE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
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
