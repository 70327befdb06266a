# HAND-OFF VIEWS
# Views of each level and revision go to build/handoff/LEVEL/REV, from the final database that
# the flow (A0, variant base) or the A1 ECO stage (variant a1) made. A database folder can be
# given on the command line, e.g. HANDOFF_RESULTS_adularia_rpb_a0=DIR.
HANDOFF_DIR := $(PROJECT_DIR)/build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_VARIANT_a0 := base
HANDOFF_VARIANT_a1 := a1

HANDOFF_RESULTS_rpb_slice_a0 ?= $(SLICE_WORK)/results/asap7/rpb_slice/eco
HANDOFF_RESULTS_rpb_slice_a1 ?= $(SLICE_WORK)/results/asap7/rpb_slice/a1
HANDOFF_RESULTS_adularia_rpb_a0 ?= $(TOP_WORK)/results/asap7/adularia_rpb/base
HANDOFF_RESULTS_adularia_rpb_a1 ?= $(TOP_WORK)/results/asap7/adularia_rpb/a1

# ORFS SESSIONS
# One thread a session, with its logs kept out of the flow's own folders. The top reads the slice
# through the slice's views of the same revision, and its typical list is given here because the
# top's flow has no use for one.
HANDOFF_ORFS_rpb_slice = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(HANDOFF_LOGS)/rpb_slice NUM_CORES=1 DONT_USE_CELLS="$(FLOW_DONT_USE)" SLICE_RTL="$(SLICE_RTL)"
HANDOFF_ORFS_adularia_rpb = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(HANDOFF_LOGS)/adularia_rpb NUM_CORES=1 DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  TOP_RTL="$(TOP_RTL)" SLICE_RTL="$(SLICE_RTL)" SLICE_VIEWS=$(HANDOFF_DIR)/rpb_slice/$(1) \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(HANDOFF_DIR)/rpb_slice/$(1)/rpb_slice_typical.lib'

# MISSING DATABASE
# A pattern rule, so an explicit rule for a database, where a stage gives one, wins over it.
$(FLOW_BUILD)/%/6_final.odb:
	@echo "handoff: $@ does not exist. A0 databases come from 'make all', A1 databases from the A1 ECO stage (flow/eco_a1.mk)." >&2
	@exit 1

# ONE LEVEL AND REVISION
# $(1): level, $(2): revision. The stamp holds the hash of every file that the views are made
# from, so a view is redone only when one of them changes. The SPEF is the flow's extraction,
# which is the same for every corner in this kit and is handed off once a corner under the
# corner's name.
define handoff_views
HANDOFF_FROM_$(1)_$(2) = $$(HANDOFF_RESULTS_$(1)_$(2))
HANDOFF_SESSION_$(1)_$(2) = $$(call HANDOFF_ORFS_$(1),$(2)) FLOW_VARIANT=$$(HANDOFF_VARIANT_$(2)) \
  VIEW_ODB=$$(HANDOFF_FROM_$(1)_$(2))/6_final.odb VIEW_SPEF=$$(HANDOFF_FROM_$(1)_$(2))/6_final.spef

$(HANDOFF_DIR)/$(1)/$(2).hash: $(if $(filter adularia_rpb,$(1)),$(HANDOFF_DIR)/rpb_slice/$(2).hash) flow-force \
  | $$(HANDOFF_FROM_$(1)_$(2))/6_final.odb
	$$(call stage_hash,$$(addprefix $$(HANDOFF_FROM_$(1)_$(2))/,6_final.odb 6_final.gds 6_final.v 6_final.spef) \
	  $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/sdc/$(1).func.sdc $(FLOW_DIR)/sdc/$(1).shift.sdc \
	  $(FLOW_DIR)/scripts/write_views.tcl $(FLOW_DIR)/scripts/write_handoff_sdc.tcl \
	  $(if $(filter rpb_slice,$(1)),$(FLOW_DIR)/scripts/slice_abstract.tcl),$$(HANDOFF_FROM_$(1)_$(2)))

# A session that fails removes what it wrote, which would otherwise pass for a finished view.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(corner).lib): \
  $(HANDOFF_DIR)/$(1)/$(2)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(2).hash \
  $(if $(filter adularia_rpb,$(1)),$(HANDOFF_DIR)/rpb_slice/$(2)/rpb_slice_%.lib)
	@mkdir -p $$(dir $$@)
	$$(HANDOFF_SESSION_$(1)_$(2)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(2)_$$* VIEW_CORNER=$$* VIEW_DIR=$$(dir $$@) \
	  || { rm -f $$@ $$(dir $$@)$(1).lef; exit 1; }
	$(if $(filter rpb_slice,$(1)),if [ $$* = slow ]; then \
	  $$(HANDOFF_SESSION_$(1)_$(2)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/slice_abstract.tcl \
	    RUN_LOG_NAME_STEM=handoff_$(2)_abstract VIEW_DIR=$$(dir $$@) || { rm -f $$@ $$(dir $$@)$(1).lef; exit 1; }; fi)
	test -s $$@

# The slow session writes the LEF too. The slice's LEF then gets its real M5 shapes, as the
# flow's own slice views do, so that it is the LEF that the top is floorplanned with.
$(HANDOFF_DIR)/$(1)/$(2)/$(1).lef: $(HANDOFF_DIR)/$(1)/$(2)/$(1)_slow.lib
	test -s $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(mode).sdc): \
  $(HANDOFF_DIR)/$(1)/$(2)/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/$(2).hash \
  $(if $(filter adularia_rpb,$(1)),$(HANDOFF_DIR)/rpb_slice/$(2)/rpb_slice_slow.lib)
	@mkdir -p $$(dir $$@)
	$$(HANDOFF_SESSION_$(1)_$(2)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(2)_$$* HANDOFF_SDC=$(FLOW_DIR)/sdc/$(1).$$*.sdc HANDOFF_SDC_OUT=$$@ \
	  || { rm -f $$@; exit 1; }
	test -s $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(1).gds: $(HANDOFF_DIR)/$(1)/$(2).hash
	@mkdir -p $$(dir $$@)
	cp $$(HANDOFF_FROM_$(1)_$(2))/6_final.gds $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(1).v: $(HANDOFF_DIR)/$(1)/$(2).hash
	@mkdir -p $$(dir $$@)
	cp $$(HANDOFF_FROM_$(1)_$(2))/6_final.v $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(corner).spef): \
  $(HANDOFF_DIR)/$(1)/$(2)/$(1)_%.spef: $(HANDOFF_DIR)/$(1)/$(2).hash
	@mkdir -p $$(dir $$@)
	cp $$(HANDOFF_FROM_$(1)_$(2))/6_final.spef $$@

HANDOFF_FILES_$(2) += $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
endef

$(foreach revision,a0 a1,$(foreach level,rpb_slice adularia_rpb,$(eval $(call handoff_views,$(level),$(revision)))))

.PHONY: handoff handoff-a0 handoff-a1
handoff: handoff-a0 handoff-a1
handoff-a0: $(HANDOFF_FILES_a0)
handoff-a1: $(HANDOFF_FILES_a1)
