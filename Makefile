# Argentino-LSU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD   := build
THREADS ?= 4
export THREADS

# Tool invocations and stage recipes
include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/backend.mk
include model/model.mk

SIGNOFF_CONFIG := signoff/lsu.toml

.PHONY: help lock bench-check ci signoff early

help:
	@echo "make ci        checks run on every landing (bench, mutants, synthesis, placement, equivalence, early sign-off)"
	@echo "make signoff   full rebuild to GDS and the whole sign-off"
	@echo "make bench     every testbench run in the simulator"
	@echo "make model     protocol models (outside CI)"
	@echo "make synth | floorplan | place | cts | route | final    one stage of the flow"

# Compare the locked limits
lock:
	signoff lock

# Run the testbench, mutants and lock through sign-off
bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-function

# Hold the placed design's constraints and taps to the limits
early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF) --out $(BUILD)/signoff/ci-early

ci: lock bench-check place check-floorplan eqcheck-placed early
	@echo "ci: every step finished"
