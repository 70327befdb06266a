# REVISION A1
# The metal-only change of each level, a script on its final A0 database (the slice's after its
# timing ECO) that connects spare cells and routes the nets that change. Its result is the flow variant a1, which ORFS finishes
# into 6_final.odb, .spef and .gds beside the base. The top's A1 GDS takes the A1 slice's.
A1_SCRIPTS := $(addprefix $(FLOW_DIR)/scripts/,eco_a1_logic.tcl eco_a1_record.tcl)
SLICE_A1_RESULTS := $(SLICE_WORK)/results/asap7/rpb_slice/a1
TOP_A1_RESULTS := $(TOP_WORK)/results/asap7/adularia_rpb/a1

# The ECO is run again from its start, at most three times, when its detailed routing stops on a
# pin without access point: the script names the nets of those pins in eco_reroute_nets.txt, and
# the next attempt routes them with the changed nets.
# $(1): ORFS command, $(2): A1 results, $(3): script, $(4): A0 results.
define a1_attempts
	@mkdir -p $(2)
	rm -f $(2)/eco_reroute_nets.txt
	for attempt in 1 2 3; do \
	  rm -f $(2)/eco_reroute_retry; \
	  MALLOC_ARENA_MAX=2 $(1) FLOW_VARIANT=a1 run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(3) \
	    RUN_LOG_NAME_STEM=eco_a1_$$attempt ECO_ODB=$(4)/6_final.odb ECO_SPEF=$(4)/6_final.spef \
	    ECO_REROUTE_NETS=$(2)/eco_reroute_nets.txt ECO_REROUTE_RETRY=$(2)/eco_reroute_retry && break; \
	  [ -f $(2)/eco_reroute_retry ] && [ $$attempt -lt 3 ] || exit 1; \
	done
endef

$(SLICE_WORK)/a1.hash: $(SLICE_WORK)/eco.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/eco_a1_slice.tcl $(A1_SCRIPTS))

$(SLICE_WORK)/a1.done: $(SLICE_WORK)/a1.hash $(SLICE_WORK)/eco.done
	$(call a1_attempts,$(SLICE_ORFS),$(SLICE_A1_RESULTS),eco_a1_slice.tcl,$(SLICE_ECO_RESULTS))
	MALLOC_ARENA_MAX=2 $(SLICE_ORFS) FLOW_VARIANT=a1 do-6_report do-gds
	cp $(SLICE_A1_RESULTS)/6_1_fill.sdc $(SLICE_A1_RESULTS)/6_final.sdc
	touch $@

# The top keeps the A0 slice's views, since A1 leaves the slice's pins and obstructions as they
# are, and merges the A1 slice's layout.
$(TOP_WORK)/a1.hash: $(TOP_WORK)/final.hash $(SLICE_WORK)/a1.hash flow-force
	$(call stage_hash,$(FLOW_DIR)/scripts/eco_a1_top.tcl $(A1_SCRIPTS))

$(TOP_WORK)/a1.done: $(TOP_WORK)/a1.hash $(TOP_WORK)/final.done $(SLICE_WORK)/a1.done
	$(call a1_attempts,$(TOP_ORFS),$(TOP_A1_RESULTS),eco_a1_top.tcl,$(TOP_RESULTS))
	MALLOC_ARENA_MAX=2 $(TOP_ORFS) FLOW_VARIANT=a1 ADDITIONAL_GDS=$(SLICE_A1_RESULTS)/6_final.gds \
	  do-6_report do-gds
	cp $(TOP_A1_RESULTS)/6_1_fill.sdc $(TOP_A1_RESULTS)/6_final.sdc
	touch $@

# TIMING OF THE CHANGED PATHS
# Each net that the ECO replaced, timed in A0 (the database that the ECO starts from, the flow
# variant named by the third argument), against the net that replaced it, timed in A1. The recipe is hashed too, since it
# names those databases.
define a1_timing
$(FLOW_BUILD)/$(1)/a1_timing.hash: $(FLOW_BUILD)/$(1)/a1.hash flow-force
	$$(call stage_hash,$(FLOW_DIR)/scripts/eco_a1_timing.tcl $(FLOW_DIR)/eco_a1.mk)

$(FLOW_BUILD)/$(1)/a1_timing.done: $(FLOW_BUILD)/$(1)/a1_timing.hash $(FLOW_BUILD)/$(1)/a1.done
	for side in a0 a1; do \
	  results=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/$$$$([ $$$$side = a0 ] && echo $(3) || echo a1); \
	  $(2) FLOW_VARIANT=a1 run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_a1_timing.tcl RUN_LOG_NAME_STEM=a1_timing_$$$$side \
	    TIMING_SIDE=$$$$side TIMING_ODB=$$$$results/6_final.odb TIMING_SPEF=$$$$results/6_final.spef \
	    TIMING_SDC=$(FLOW_DIR)/sdc/$(1).func.sdc \
	    TIMING_CHANGES=$(FLOW_BUILD)/$(1)/reports/asap7/$(1)/a1/eco_a1.changes \
	    TIMING_REPORT=$(FLOW_BUILD)/$(1)/reports/asap7/$(1)/a1/eco_a1_timing_$$$$side.rpt || exit 1; \
	done
	touch $$@
endef

$(eval $(call a1_timing,rpb_slice,$$(SLICE_ORFS),eco))
$(eval $(call a1_timing,adularia_rpb,$$(TOP_ORFS),base))

.PHONY: flow-slice-a1 flow-top-a1
flow-slice-a1: $(SLICE_WORK)/a1.done $(SLICE_WORK)/a1_timing.done
flow-top-a1: $(TOP_WORK)/a1.done $(TOP_WORK)/a1_timing.done
