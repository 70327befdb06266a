SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT := build/signoff/ci

include flow/flow.mk

.PHONY: all test bench early model docs

# BOTH LEVELS PLACED
all: flow-slice-place flow-top-place

# CI SET
# The bench with coverage and mutants, the slice's flow through placement with its floorplan,
# constraint and Vt checks, the top's netlist, and the early sign-off runs of both levels.
test: bench early
	@echo "make test: bench, flow and early checks passed"

bench:
	$(SIGNOFF) run signoff/adularia_rpb.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/adularia_rpb
	$(SIGNOFF) run signoff/rpb_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/rpb_slice

early: flow-ci
	$(SIGNOFF) run signoff/rpb_slice.toml -j $(SIGNOFF_CORES) --early build/flow/rpb_slice/place.odb --out $(CI_OUT)/rpb_slice.early
	$(SIGNOFF) run signoff/adularia_rpb.toml -j $(SIGNOFF_CORES) --early build/flow/adularia_rpb/synth.v --out $(CI_OUT)/adularia_rpb.early

# PROTOCOL MODELS
model:
	bash model/murphi/run.sh

# DOCUMENTS
docs:
	@mkdir -p build/doc
	for page in doc/*.rst; do python3 -m docutils --halt=warning $$page build/doc/$$(basename $$page .rst).html || exit 1; done
