SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT := build/signoff/ci

include flow/flow.mk
include flow/handoff.mk
include flow/a1.mk
include flow/eco_a1.mk

.PHONY: known-misses all test bench bench-top bench-slice early reset-x reset-skew reset-random reset-random-bad model docs signoff feed-points scan scan-self-test scan-slice scan-top

# BOTH LEVELS TO GDS
# The slice is routed first, and its views of the routed layout time the top.
all: flow-slice-views flow-top-final

# SIGN-OFF
# Every check of both levels in every mode, the slice first, since the top's run reads its verdict.
SIGNOFF_OUT := build/signoff

signoff: all
	$(SIGNOFF) run signoff/rpb_slice.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/rpb_slice
	$(SIGNOFF) run signoff/adularia_rpb.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/adularia_rpb
	python3 scripts/flat_timing.py --top $(SIGNOFF_OUT)/adularia_rpb --slice $(SIGNOFF_OUT)/rpb_slice --out build/flat
	$(MAKE) scan targets targets-bad reset-random-bad

# SUPPLY FEED POINTS
# Regenerates the committed feed points from the floorplans' straps.
feed-points: flow-slice-floorplan flow-top-floorplan
	FEED_ODB=$(SLICE_RESULTS)/2_floorplan.odb FEED_MODE=mesh FEED_LAYER=M5 FEED_OUT=signoff/rpb_slice.feed.toml \
	  openroad -exit -no_init scripts/feed_points.tcl
	FEED_ODB=$(TOP_RESULTS)/2_floorplan.odb FEED_MODE=bumps FEED_LAYER=M9 FEED_OUT=signoff/adularia_rpb.feed.toml \
	  openroad -exit -no_init scripts/feed_points.tcl

# CI SET
# The bench with coverage and mutants, the four-state, arrival-spread and random-start reset checks, the slice's flow through placement
# with its floorplan, constraint and Vt checks, the top's netlist, and the early sign-off runs of both levels.
# The two levels' bench runs are separate targets, so that make -j runs them side by side.
test: bench-top bench-slice reset-x reset-skew reset-random scan-self-test early known-misses
	@echo "make test: bench, reset X check, reset arrival-spread check, random-start reset check, scan self-test, flow and early checks and the known misses table passed"

bench: bench-top bench-slice

bench-top:
	$(SIGNOFF) run signoff/adularia_rpb.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/adularia_rpb

bench-slice:
	$(SIGNOFF) run signoff/rpb_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/rpb_slice

early: flow-ci
	$(SIGNOFF) run signoff/rpb_slice.toml -j $(SIGNOFF_CORES) --early build/flow/rpb_slice/place.odb --out $(CI_OUT)/rpb_slice.early
	$(SIGNOFF) run signoff/adularia_rpb.toml -j $(SIGNOFF_CORES) --early build/flow/adularia_rpb/synth.v --out $(CI_OUT)/adularia_rpb.early

# FOUR-STATE RESET CHECK
# The top in Icarus, then each bad input, which must be caught.
reset-x:
	bash scripts/reset_x_sim.sh
	for case in tests/cases/reset_x_*.sv; do bash scripts/reset_x_sim.sh --case $$case --expect-unknown || exit 1; done

# RESET ARRIVAL-SPREAD CHECK
# The register port as a gate netlist whose flops see D with delays of their own, rst_n swept across
# the handshake's reg_clk edges and reg_rst_n across the edges of a command in flight. The bad inputs
# run first, each on the sweep that must catch it.
reset-skew:
	bash scripts/reset_skew_sim.sh --sweep core --case tests/cases/reset_skew_async_view --expect-fail
	bash scripts/reset_skew_sim.sh --sweep register --case tests/cases/reset_skew_register_result --expect-fail
	bash scripts/reset_skew_sim.sh

# RANDOM-START RESET CHECK
# The bench's resets run in Verilator from random register contents. Its bad input, which must be
# caught, runs with make signoff.
reset-random:
	bash scripts/reset_random_start.sh

reset-random-bad:
	for case in tests/cases/reset_random_*.sv; do bash scripts/reset_random_start.sh --case $$case --expect-fail || exit 1; done

# SCAN SHIFT
# Every chain of each level shifted in Icarus from the final netlist, the top with the slices'
# netlists linked in, and the bad inputs of tests/cases first.
scan: scan-self-test scan-slice scan-top

scan-self-test:
	python3 scripts/scan_shift.py --self-test

scan-slice: $(SLICE_WORK)/eco.done
	python3 scripts/scan_shift.py rpb_slice

scan-top: $(TOP_WORK)/final.done $(SLICE_WORK)/eco.done
	python3 scripts/scan_shift.py adularia_rpb

# PROTOCOL MODELS
model:
	bash model/murphi/run.sh

# DOCUMENTS
# The known misses table of the integration notes is made from signoff/pending; a pending list
# of one row must be found to differ from it before the real one is compared.
known-misses:
	@mkdir -p build/doc
	if python3 scripts/known_misses.py --pending tests/cases/known_misses_stale.pending > build/doc/known_misses_bad.log 2>&1; \
	  then echo "known misses: a stale pending list was not caught"; exit 1; fi
	grep -q "the known misses table is not tests/cases/known_misses_stale.pending" build/doc/known_misses_bad.log
	python3 scripts/known_misses.py

docs: known-misses
	for page in doc/*.rst; do python3 -m docutils --halt=warning $$page build/doc/$$(basename $$page .rst).html || exit 1; done
