# Argentino-LSU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD   := build
THREADS ?= 4
export THREADS

# Stages follow their inputs' content, not their dates, so that a new
# checkout over a kept build folder reruns only what changed. A stamp's date
# moves only when its file's hash does.
STAMPS := $(BUILD)/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha1,$(1)))

$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Not phony on purpose, so that an unchanged stamp keeps its date
FORCE:

# Tool invocations and stage recipes. The release's change on the base
# layout comes first, since it sets the stages' inputs.
include eco/eco.mk
include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/backend.mk
include model/model.mk

SIGNOFF_CONFIG := signoff/lsu.toml

# The 1 GHz grade's configuration, whose bench runs the core clock at 1.0 ns
GRADE_CONFIG := signoff/lsu_1ghz.toml
GRADE_DESIGN := $(BUILD)/lsu_1ghz/design.json
GRADE_PERIOD_NS := 1.0

.PHONY: help lock grade-design bench-check ci ci-steps signoff early power-sources own-checks

help:
	@echo "make ci        checks run on every landing (bench, coverage, mutants, synthesis, placement, equivalence, early sign-off)"
	@echo "make signoff   the layout, GDS and views, and the whole sign-off at 900 MHz and at 1 GHz"
	@echo "make power-breakdown   power by line, macro duty and clock gates, after make signoff"
	@echo "make base      with ECO_METAL_ONLY=1: the base release's layout from its commit, held to its checksum"
	@echo "make bench     every testbench run in the simulator"
	@echo "make model     protocol models (outside CI)"
	@echo "make synth | floorplan | place | cts | route | eco | finish   one stage of the flow"

# Compare the locked limits, and see that both configurations include theirs.
# The grade's run takes its design check too, since a run that judges nothing
# fails, and where no lock is at hand the lock check has nothing to judge.
lock: $(GRADE_DESIGN)
	signoff lock
	signoff run $(GRADE_CONFIG) --only lock,design --out $(BUILD)/signoff/ci-lock-1ghz

# Design file of the 1 GHz grade, from design.json
grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(call content,design.json flow/grade_design.py)
	python3 flow/grade_design.py --design design.json --clock clk --period-ns $(GRADE_PERIOD_NS) \
		--sdc $(FLOW_SDC) --out $@

# Run the testbench, mutants and lock through sign-off
bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

# Hold the placed design's constraints and taps to the limits of both grades
early: $(FLOW_PLACED_DEF) $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --early $(FLOW_PLACED_DEF) --out $(BUILD)/signoff/ci-early-1ghz
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF) --out $(BUILD)/signoff/ci-early

# Show each own check failing once on a bad input
bad-inputs: check-floorplan-bad check-spares-bad check-spares-register-bad check-spares-clock-bad layout-spread-bad gate-check-bad $(ECO_BAD_INPUTS) check-gds-layers-bad check-straps-bad check-vt-bad scan-sim-bad xcheck-bad views-check-bad
	@echo "bad-inputs: every own check failed on its bad input"

# CI checks the current RTL through the flow's placement, without the
# release's base layout
ci:
	$(MAKE) ECO_METAL_ONLY=0 ci-steps
	@echo "ci: every step finished"

ci-steps: lock bench-check bench-verilator place check-floorplan equivalence-placed early scan-sim xcheck check-floorplan-bad check-spares-bad check-spares-register-bad check-spares-clock-bad

# Feed points on the M7 straps of the final layout
power-sources: $(FLOW_BUILD)/5_final.def flow/power_sources.py
	python3 flow/power_sources.py --def $(FLOW_BUILD)/5_final.def --out signoff/lsu.sources.toml

# Targets the sign-off command does not measure
own-checks: bench-verilator scan-sim xcheck layout-reports views-check bad-inputs
	$(FLOW_CHECK) --def $(FLOW_BUILD)/5_final.def --floorplan-def $(LAYOUT_FLOORPLAN_DEF) $(SPARES_USED)
	@echo "own-checks: every own check passed"

# Power by line, macro duty and clock gates, from each configuration's
# sign-off output and the final layout
POWER_BUILD := $(BUILD)/power
POWER_BREAKDOWN = python3 flow/power_breakdown.py --def $(FLOW_BUILD)/5_final.def \
	--macro-lib fakeram_256x64=$(FLOW_LIB_DIR)/fakeram_256x64.lib fakeram7_128x64=$(FLOW_LIB_DIR)/fakeram7_128x64.lib

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	@mkdir -p $(POWER_BUILD)
	$(POWER_BREAKDOWN) --signoff $(BUILD)/signoff/lsu --out $(POWER_BUILD)/lsu.txt
	$(POWER_BREAKDOWN) --signoff $(BUILD)/signoff/lsu_1ghz --out $(POWER_BUILD)/lsu_1ghz.txt

# The breakdown must stop on an activity line that it can't read
power-breakdown-bad:
	@rm -rf $(POWER_BUILD)/bad && mkdir -p $(POWER_BUILD)/bad/activity
	@ln -s $(abspath $(BUILD)/signoff/lsu_1ghz/report.json $(BUILD)/signoff/lsu_1ghz/power) $(POWER_BUILD)/bad/
	@{ cat $(BUILD)/signoff/lsu_1ghz/activity/activity.tcl; echo 'set "::so::activity(clk)" {2e+09}'; } \
		> $(POWER_BUILD)/bad/activity/activity.tcl
	@if $(POWER_BREAKDOWN) --signoff $(POWER_BUILD)/bad --out $(POWER_BUILD)/bad/out.txt 2> $(POWER_BUILD)/bad/log.txt; then \
		echo "power-breakdown-bad: an unparsed activity line passed"; false; \
	else \
		grep "unparsed line" $(POWER_BUILD)/bad/log.txt; \
		echo "power-breakdown-bad: the breakdown failed on its bad input, as it must"; \
	fi

# Full rebuild to GDS, hand-off views, the whole sign-off of both
# configurations and the own checks.
# SIGNOFF_ARGS passes --record after a change that moves the figures.
SIGNOFF_ARGS ?=

# The layout is signed off at the specification's clock, then at the 1 GHz grade's.
signoff: gds views power-sources own-checks $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	signoff run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
