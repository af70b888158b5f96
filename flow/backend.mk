# Layout stages from the placed design to the hand-off views

BACKEND_PLACED ?= $(FLOW_BUILD)/2_place.odb
BACKEND_SDC ?= constraints/lsu_flow.sdc
FUNCTIONAL_SDC = $(FLOW_SDC)
BACKEND_HOOKS = tools/pnr_hooks.tcl
VIEWS = build/views
PYTHON_KLAYOUT ?= $(PYTHON_EXE)

# Fast and typical corners of every threshold flavour, then the macros' one view
corner_libs = $(foreach vt,LVT RVT SLVT, \
	$(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(FLOW_LIB_DIR)/fakeram_256x64.lib $(FLOW_LIB_DIR)/fakeram7_128x64.lib
FLOW_FAST_LIBS = $(strip $(call corner_libs,FF))
FLOW_TYPICAL_LIBS = $(strip $(call corner_libs,TT))

BACKEND_ENV = $(FLOW_ENV) \
	SLOW_LIB_FILES='$(strip $(FLOW_LIBS))' \
	FAST_LIB_FILES='$(FLOW_FAST_LIBS)' \
	PNR_HOOKS=$(BACKEND_HOOKS) \
	PLACED_DB=$(BACKEND_PLACED) \
	STAGE_SDC=$(BACKEND_SDC) \
	FUNCTIONAL_SDC=$(FUNCTIONAL_SDC) \
	EXTRACTION_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules

BACKEND_SCRIPTS = $(call content,flow/corners.tcl flow/layer_rc.tcl $(BACKEND_HOOKS) $(wildcard constraints/*.sdc)) $(FLOW_KIT_FILES)

.PHONY: cts route eco finish gds views layout-reports layout-spread-bad check-gds-layers-bad check-straps-bad check-vt-bad notch-pins

# Clock tree, and timing repair against the tree
cts: $(FLOW_BUILD)/3_cts.odb

$(FLOW_BUILD)/3_cts.odb: $(BACKEND_PLACED) $(call content,flow/cts.tcl flow/scan_reorder.tcl) $(BACKEND_SCRIPTS)
	@test -n "$(PNR)" || (echo "PNR is not set; tools/tools.mk names the place-and-route tool" && false)
	@mkdir -p $(FLOW_BUILD)/3_cts
	@echo "cts: $(BACKEND_PLACED) to $@, log in $(FLOW_BUILD)/3_cts/log.txt"
	@$(BACKEND_ENV) $(PNR) -no_init -exit -log $(FLOW_BUILD)/3_cts/log.txt flow/cts.tcl > /dev/null

# Global and detailed routing. ROUTE_SLACK_LIMIT (ps) lets a design that
# misses timing on global routes by more than 5% of the period be routed
# all the same.
route: $(FLOW_BUILD)/4_route.odb

$(FLOW_BUILD)/4_route.odb: $(FLOW_BUILD)/3_cts.odb $(call content,flow/route.tcl) $(BACKEND_SCRIPTS)
	@mkdir -p $(FLOW_BUILD)/4_route
	@echo "route: $< to $@, log in $(FLOW_BUILD)/4_route/log.txt"
	@$(BACKEND_ENV) $(if $(ROUTE_SLACK_LIMIT),ROUTE_SLACK_LIMIT=$(ROUTE_SLACK_LIMIT)) \
		$(PNR) -no_init -exit -log $(FLOW_BUILD)/4_route/log.txt flow/route.tcl > /dev/null \
		|| (grep "^route:" $(FLOW_BUILD)/4_route/log.txt; false)
	@grep "^route:" $(FLOW_BUILD)/4_route/log.txt

# Change list, last timing repair on the sign-off extraction, routing of the
# changed nets and a wiring check. ECO_METAL_ONLY=1 keeps the base layers and
# starts from the release's ECO database, named by ECO_START.
ECO_CHANGES ?= flow/eco_changes.txt
ECO_METAL_ONLY ?= 0
ECO_START ?=
ECO_INPUT ?= $(FLOW_BUILD)/4_route.odb

# The synthesized netlist and the stages that the final layout grew from
LAYOUT_NETLIST ?= $(FLOW_NETLIST)
LAYOUT_STAGES ?= $(FLOW_BUILD)
ECO_HOLD_SCRIPT = eco/hold_route.py
ECO_HOLD_FILES = eco/hold_route.py eco/hold_route.tcl
ECO_LAYERS ?= M2-M3
ECO_ENV = ECO_CHANGES=$(ECO_CHANGES) ECO_METAL_ONLY=$(ECO_METAL_ONLY) ECO_START=$(ECO_START) EXTRACTOR=$(OPENROAD)
EXTRACTION = $(call content,flow/extract.tcl)

eco: $(FLOW_BUILD)/4_eco.odb

$(FLOW_BUILD)/4_eco.odb: $(ECO_INPUT) $(call content,flow/eco.tcl $(ECO_CHANGES) $(ECO_HOLD_FILES)) $(EXTRACTION) $(BACKEND_SCRIPTS)
	@mkdir -p $(FLOW_BUILD)/4_eco
	@echo "eco: $(or $(ECO_START),$<) to $@ with $(ECO_CHANGES), log in $(FLOW_BUILD)/4_eco/log.txt"
ifeq ($(ECO_METAL_ONLY),1)
	@$(BACKEND_ENV) $(ECO_ENV) $(PNR) -no_init -exit -log $(FLOW_BUILD)/4_eco/apply.txt flow/eco.tcl > /dev/null \
		|| (grep "^eco:" $(FLOW_BUILD)/4_eco/apply.txt; false)
	@grep "^eco: [0-9]" $(FLOW_BUILD)/4_eco/apply.txt
	@$(BACKEND_ENV) python3 $(ECO_HOLD_SCRIPT) --change $(FLOW_BUILD)/4_eco/changed.def \
		--nets $(FLOW_BUILD)/4_eco/changed_nets.txt --layers $(ECO_LAYERS) --work $(FLOW_BUILD)/4_eco \
		--router "$(PNR) -no_init -exit" --out $(FLOW_BUILD)/4_eco/held.def > $(FLOW_BUILD)/4_eco/hold_route.txt 2>&1 \
		|| (tail -5 $(FLOW_BUILD)/4_eco/hold_route.txt; false)
	@grep "^hold_route:" $(FLOW_BUILD)/4_eco/hold_route.txt
	@$(BACKEND_ENV) $(ECO_ENV) ECO_ROUTED_DEF=$(FLOW_BUILD)/4_eco/held.def $(PNR) -no_init -exit \
		-log $(FLOW_BUILD)/4_eco/log.txt flow/eco.tcl > /dev/null || (grep "^eco:" $(FLOW_BUILD)/4_eco/log.txt; false)
else
	@$(BACKEND_ENV) $(ECO_ENV) $(PNR) -no_init -exit -log $(FLOW_BUILD)/4_eco/log.txt flow/eco.tcl > /dev/null \
		|| (grep "^eco:" $(FLOW_BUILD)/4_eco/log.txt; false)
endif
	@grep "^eco:" $(FLOW_BUILD)/4_eco/log.txt

# Fill, router DRC check, final database, netlist and parasitics
finish: $(FLOW_BUILD)/5_final.odb

$(FLOW_BUILD)/5_final.odb: $(FLOW_BUILD)/4_eco.odb $(call content,flow/finish.tcl) $(EXTRACTION) $(BACKEND_SCRIPTS)
	@mkdir -p $(FLOW_BUILD)/5_final
	@echo "finish: $< to $@, log in $(FLOW_BUILD)/5_final/log.txt"
	@$(BACKEND_ENV) EXTRACTOR=$(OPENROAD) $(PNR) -no_init -exit -log $(FLOW_BUILD)/5_final/log.txt flow/finish.tcl > /dev/null
	@cat $(FLOW_BUILD)/5_final/summary.txt

# GDS with the kit's cell layouts. The fakeram macros have no layout in the
# kit and stay black boxes.
gds: $(FLOW_BUILD)/5_final.gds
	$(PYTHON_KLAYOUT) tests/check_gds_layers.py --deck $(FLOW_PLATFORM)/drc/asap7.lydrc $<

$(FLOW_BUILD)/5_final.gds: $(FLOW_BUILD)/5_final.odb $(call content,flow/gds.py)
	@echo "gds: $(FLOW_BUILD)/5_final.def to $@, log in $(FLOW_BUILD)/5_final/gds.log"
	@$(PYTHON_KLAYOUT) flow/gds.py --lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt --def $(FLOW_BUILD)/5_final.def \
		--lef $(FLOW_KIT)/tech.lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) \
		--gds $(foreach vt,$(FLOW_VTS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--black-box 'fakeram.*' --top lsu --out $@ > $(FLOW_BUILD)/5_final/gds.log 2>&1 \
		|| (tail -5 $(FLOW_BUILD)/5_final/gds.log; false)
	@grep "^gds:" $(FLOW_BUILD)/5_final/gds.log

# The layer check must fail on a layout with shapes above M7
check-gds-layers-bad:
	@if $(PYTHON_KLAYOUT) tests/check_gds_layers.py --deck $(FLOW_PLATFORM)/drc/asap7.lydrc \
			tests/cases/gds_above_m7.txt; then \
		echo "check-gds-layers-bad: the layout with M8 and V7 shapes passed"; false; \
	else \
		echo "check-gds-layers-bad: the layout with M8 and V7 shapes failed, as it must"; \
	fi

# Hand-off views, each timing model in a session of its own. The layer
# check of the GDS runs with them.
VIEWS_SDC = $(FUNCTIONAL_SDC)
MODEL_SDC = $(FLOW_BUILD)/6_views/lsu_func_undriven.sdc
VIEW_ENV = $(BACKEND_ENV) VIEWS_DIR=$(VIEWS) MODEL_SDC=$(MODEL_SDC)
VIEW_FILES = $(VIEWS)/lsu.lef $(VIEWS)/lsu_slow.lib $(VIEWS)/lsu_fast.lib $(VIEWS)/lsu_func.sdc $(VIEWS)/lsu_shift.sdc

views: $(VIEW_FILES) gds
	cp $(FLOW_BUILD)/5_final.gds $(VIEWS)/lsu.gds
	cp $(FLOW_BUILD)/5_final/lsu.v $(VIEWS)/lsu.v
	cp $(FLOW_BUILD)/5_final/lsu_slow.spef $(FLOW_BUILD)/5_final/lsu_fast.spef $(VIEWS)/
	@ls -l $(VIEWS)

$(VIEWS)/lsu.lef: $(FLOW_BUILD)/5_final.odb $(call content,flow/abstract.tcl)
	@mkdir -p $(VIEWS) $(FLOW_BUILD)/6_views
	@echo "views: abstract, log in $(FLOW_BUILD)/6_views/abstract.log"
	@$(VIEW_ENV) CORNERS=slow $(PNR) -no_init -exit -log $(FLOW_BUILD)/6_views/abstract.log flow/abstract.tcl > /dev/null \
		|| (tail -5 $(FLOW_BUILD)/6_views/abstract.log; false)
	@grep "^abstract:" $(FLOW_BUILD)/6_views/abstract.log

# The views' mode constraints are the layout's grade
VIEW_MODE_SDC_func = $(FLOW_SDC)
VIEW_MODE_SDC_shift = $(FLOW_SHIFT_SDC)

$(VIEWS)/lsu_%.sdc: $(FLOW_BUILD)/5_final.odb $(call content,flow/mode_sdc.tcl $(wildcard constraints/*.sdc))
	@mkdir -p $(VIEWS) $(FLOW_BUILD)/6_views
	@echo "views: $* mode constraints, log in $(FLOW_BUILD)/6_views/sdc_$*.log"
	@$(VIEW_ENV) MODE_SDC=$(VIEW_MODE_SDC_$*) MODE_SDC_OUT=$@ $(PNR) -no_init -exit -log $(FLOW_BUILD)/6_views/sdc_$*.log \
		flow/mode_sdc.tcl > /dev/null || (tail -5 $(FLOW_BUILD)/6_views/sdc_$*.log; false)
	@grep "^mode_sdc:" $(FLOW_BUILD)/6_views/sdc_$*.log

# The grade's file with the functional constraints written in, without drivers
$(MODEL_SDC): $(call content,$(VIEWS_SDC) constraints/lsu_func.sdc)
	@mkdir -p $(FLOW_BUILD)/6_views
	sed -e '/^source constraints\/lsu_func.sdc/{r constraints/lsu_func.sdc' -e 'd}' $(VIEWS_SDC) \
		| grep -v '^set_driving_cell' > $@

$(VIEWS)/lsu_%.lib: $(FLOW_BUILD)/5_final.odb $(MODEL_SDC) $(call content,flow/timing_model.tcl $(wildcard constraints/*.sdc))
	@mkdir -p $(VIEWS) $(FLOW_BUILD)/6_views
	@echo "views: timing model at the $* corner, log in $(FLOW_BUILD)/6_views/model_$*.log"
	@$(VIEW_ENV) CORNERS=$* $(PNR) -no_init -exit -log $(FLOW_BUILD)/6_views/model_$*.log flow/timing_model.tcl > /dev/null \
		|| (tail -5 $(FLOW_BUILD)/6_views/model_$*.log; false)
	@grep "^timing_model:" $(FLOW_BUILD)/6_views/model_$*.log

# Read the views back: the abstract into the router in a small top, both
# timing models into the timer, and each model against flat timing of the
# routed block. CHECK_VIEWS=views reads the committed copies instead.
CHECK_VIEWS ?= $(VIEWS)
VIEWS_CHECK = $(VIEWS)/check
TIMER ?= sta
# Allow the model 2 ps of optimism. Its arcs come from the router's timer,
# which interpolates them within about 1.2 ps of its own flat timing and
# differs from the sign-off timer by up to 1.4 ps where a cell drives less
# than the first load of its table (run R26). 2 ps is 0.2% of the period.
MODEL_TOLERANCE_PS = 2
OVERLAP_TECH_LEF = $(VIEWS_CHECK)/tech_overlap.lef
COMPARE_ENV = WORK_DIR=$(VIEWS_CHECK) MODEL_SDC=$(MODEL_SDC) TOLERANCE_PS=$(MODEL_TOLERANCE_PS)
COMPARE_SCRIPT = $(call content,tests/compare_model.tcl)

read_abstract = TECH_LEF=$(OVERLAP_TECH_LEF) ABSTRACT=$(1) PIN_ORDER=$(2) WORK_DIR=$(VIEWS_CHECK) LISTING=$(3) \
	$(PNR) -no_init -exit -log $(4) tests/read_abstract.tcl > /dev/null
flat_timing = CORNER=$(1) VIEW=flat CORNER_LIB_FILES='$(strip $(2))' NETLIST=$(FLOW_BUILD)/5_final/lsu.v \
	SPEF=$(FLOW_BUILD)/5_final/lsu_$(1).spef $(COMPARE_ENV) $(TIMER) -no_init -no_splash -exit tests/compare_model.tcl \
	> $(VIEWS_CHECK)/flat_$(1).log 2>&1
router_timing = $(VIEW_ENV) CORNER=$(1) VIEW=router DATABASE=$(FLOW_BUILD)/5_final.odb SPEF=$(FLOW_BUILD)/5_final/lsu_$(1).spef \
	$(COMPARE_ENV) $(PNR) -no_init -exit -log $(VIEWS_CHECK)/router_$(1).log tests/compare_model.tcl > /dev/null
model_timing = CORNER=$(1) VIEW=model MODEL_LIB=$(2) $(COMPARE_ENV) WORK_DIR=$(3) \
	$(TIMER) -no_init -no_splash -exit tests/compare_model.tcl > $(3)/model_$(1).log 2>&1

.PHONY: views-check views-check-bad

# The kit's technology LEF has its OVERLAP layer commented out, so the
# read-back uses a copy with it restored, as a top that places the abstract must
$(OVERLAP_TECH_LEF): $(FLOW_KIT)/tech.lef
	@mkdir -p $(@D)
	sed '/^#LAYER OVERLAP/,/^#END OVERLAP/s/^#//' $< > $@
	@grep -q "^LAYER OVERLAP" $@ || (echo "views-check: no OVERLAP layer in $<"; rm $@; false)

# Flat timing of the routed block at both corners, in the timer and in the router
$(VIEWS_CHECK)/flat_slow.txt $(VIEWS_CHECK)/flat_fast.txt $(VIEWS_CHECK)/router_slow.txt $(VIEWS_CHECK)/router_fast.txt &: \
		$(FLOW_BUILD)/5_final.odb $(MODEL_SDC) $(COMPARE_SCRIPT)
	@mkdir -p $(VIEWS_CHECK)
	@echo "views-check: flat timing of the routed block at both corners, logs in $(VIEWS_CHECK)/flat_*.log"
	@$(call flat_timing,slow,$(FLOW_LIBS)) & slow=$$!; \
		$(call flat_timing,fast,$(FLOW_FAST_LIBS)) & fast=$$!; \
		wait $$slow && wait $$fast || (tail -3 $(VIEWS_CHECK)/flat_*.log; false)
	@$(call router_timing,slow) || (tail -3 $(VIEWS_CHECK)/router_slow.log; false)
	@$(call router_timing,fast) || (tail -3 $(VIEWS_CHECK)/router_fast.log; false)

views-check: $(VIEW_FILES) $(OVERLAP_TECH_LEF) $(VIEWS_CHECK)/flat_slow.txt $(call content,tests/read_abstract.tcl tests/read_liberty.tcl)
	@echo "views-check: $(CHECK_VIEWS)/lsu.lef placed in a small top, pins against flow/pin_order.csv"
	@$(call read_abstract,$(CHECK_VIEWS)/lsu.lef,flow/pin_order.csv,$(VIEWS_CHECK)/abstract_pins.txt,$(VIEWS_CHECK)/abstract.log) \
		|| (grep "^read_abstract:" $(VIEWS_CHECK)/abstract.log; tail -3 $(VIEWS_CHECK)/abstract.log; false)
	@grep "^read_abstract:" $(VIEWS_CHECK)/abstract.log
	@echo "views-check: $(CHECK_VIEWS)/lsu_slow.lib and lsu_fast.lib in the timer"
	@VIEWS_DIR=$(CHECK_VIEWS) PIN_ORDER=flow/pin_order.csv LISTING=$(VIEWS_CHECK)/liberty_arcs.txt \
		$(TIMER) -no_init -no_splash -exit tests/read_liberty.tcl > $(VIEWS_CHECK)/liberty.log 2>&1 \
		|| (grep "^read_liberty:" $(VIEWS_CHECK)/liberty.log; tail -3 $(VIEWS_CHECK)/liberty.log; false)
	@grep "^read_liberty:" $(VIEWS_CHECK)/liberty.log
	@echo "views-check: timing models against flat timing"
	@failed=0; for corner in slow fast; do \
		$(call model_timing,$$corner,$(CHECK_VIEWS)/lsu_$$corner.lib,$(VIEWS_CHECK)) || failed=1; \
		grep "^compare_model:" $(VIEWS_CHECK)/model_$$corner.log | grep -v "figures in\|view at"; \
	done; exit $$failed

# Each read-back must fail once on a bad input: a pin order with two pins
# swapped, the writer's abstract before the L is cut in, a fast model with
# one hold arc removed, and the fast model compared as the slow one
BAD_VIEWS = $(VIEWS_CHECK)/bad

views-check-bad: $(VIEW_FILES) $(OVERLAP_TECH_LEF) $(VIEWS_CHECK)/flat_slow.txt
	@mkdir -p $(BAD_VIEWS)
	@if $(call read_abstract,$(VIEWS)/lsu.lef,tests/cases/pin_order_swapped.csv,$(BAD_VIEWS)/abstract_pins.txt,$(BAD_VIEWS)/swapped.log); then \
		echo "views-check-bad: the abstract passed against a pin order with two pins swapped"; false; fi
	@grep "FAIL" $(BAD_VIEWS)/swapped.log
	@echo "views-check-bad: the pin order with two pins swapped failed, as it must"
	@if $(call read_abstract,$(FLOW_BUILD)/6_views/lsu_box.lef,flow/pin_order.csv,$(BAD_VIEWS)/abstract_pins.txt,$(BAD_VIEWS)/box.log); then \
		echo "views-check-bad: the abstract without its L outline passed"; false; fi
	@grep "FAIL" $(BAD_VIEWS)/box.log
	@echo "views-check-bad: the abstract without its L outline failed, as it must"
	@cp $(VIEWS)/lsu_slow.lib $(BAD_VIEWS)/lsu_slow.lib
	@awk '/^    pin\("req0_valid"\)/ {pin = 1} pin && !done && /^      timing\(\) \{/ {skip = 1} \
		skip {if (/^      \}$$/) {skip = 0; done = 1}; next} {print}' $(VIEWS)/lsu_fast.lib > $(BAD_VIEWS)/lsu_fast.lib
	@if VIEWS_DIR=$(BAD_VIEWS) PIN_ORDER=flow/pin_order.csv LISTING=$(BAD_VIEWS)/liberty_arcs.txt \
			$(TIMER) -no_init -no_splash -exit tests/read_liberty.tcl > $(BAD_VIEWS)/liberty.log 2>&1; then \
		echo "views-check-bad: the fast model without a hold arc of req0_valid passed"; false; fi
	@grep "FAIL" $(BAD_VIEWS)/liberty.log
	@echo "views-check-bad: the fast model without a hold arc of req0_valid failed, as it must"
	@cp $(VIEWS_CHECK)/flat_slow.txt $(VIEWS_CHECK)/router_slow.txt $(BAD_VIEWS)/
	@if $(call model_timing,slow,$(VIEWS)/lsu_fast.lib,$(BAD_VIEWS)); then \
		echo "views-check-bad: the fast model passed against slow flat timing"; false; fi
	@grep "FAIL, " $(BAD_VIEWS)/model_slow.log
	@echo "views-check-bad: the fast model against slow flat timing failed, as it must"

# Clock insertion and skew at each sign-off corner, strap track shares on
# the final database, SLVT share, the cells added by layout and a picture
# of the routed layout
CLOCK_REPORT_ENV = TECH_LEF=$(FLOW_KIT)/tech.lef SC_LEF='$(FLOW_CELL_LEFS)' ADDITIONAL_LEFS='$(FLOW_MACRO_LEFS)' \
	ROUTED_DEF=$(FLOW_BUILD)/4_eco.def CLOCK_SDC=$(VIEWS_SDC)
STRAPS_DIR = $(FLOW_BUILD)/5_final/straps

clock_report = $(CLOCK_REPORT_ENV) CORNER=$(1) CORNER_LIB_FILES='$(strip $(2))' \
	ROUTED_SPEF=$(FLOW_BUILD)/5_final/lsu_$(3).spef REPORT=$(FLOW_BUILD)/5_final/clock_$(1).txt \
	$(OPENROAD) -no_init -no_splash -exit tests/report_clock.tcl > $(FLOW_BUILD)/5_final/clock_$(1).log 2>&1

# ASAP7 has one set of extraction rules, so the typical corner reads the
# slow corner's parasitics, which are the same. The strap report reads
# 1_floorplan.odb of its results folder, so it gets a folder of its own in
# which that name links to the final database.
layout-reports: $(FLOW_BUILD)/5_final.odb
	@echo "layout-reports: clock trees at the slow, typical and fast corners"
	@rm -f $(FLOW_BUILD)/5_final/clock_*.txt
	@$(call clock_report,slow,$(FLOW_LIBS),slow) & slow=$$!; \
		$(call clock_report,typical,$(FLOW_TYPICAL_LIBS),slow) & typical=$$!; \
		$(call clock_report,fast,$(FLOW_FAST_LIBS),fast) & fast=$$!; \
		wait $$slow && wait $$typical && wait $$fast
	@cat $(FLOW_BUILD)/5_final/clock_slow.txt; tail -n +2 $(FLOW_BUILD)/5_final/clock_typical.txt; \
		tail -n +2 $(FLOW_BUILD)/5_final/clock_fast.txt
	@echo "layout-reports: strap track shares on the final database"
	@mkdir -p $(STRAPS_DIR)/1_floorplan
	@ln -sf $(abspath $(FLOW_BUILD)/5_final.odb) $(STRAPS_DIR)/1_floorplan.odb
	@$(BACKEND_ENV) RESULTS_DIR=$(STRAPS_DIR) $(PNR) -no_init -exit -log $(STRAPS_DIR)/log.txt \
		flow/report_straps.tcl > /dev/null
	@cp $(STRAPS_DIR)/1_floorplan/straps.txt $(FLOW_BUILD)/5_final/straps.txt
	@cat $(FLOW_BUILD)/5_final/straps.txt
	python3 tests/check_straps.py $(FLOW_BUILD)/5_final/straps.txt
	python3 tests/check_vt.py $(FLOW_BUILD)/5_final/lsu.v
	@echo "layout-reports: leakage by threshold flavour at TT"
	@python3 flow/leakage_by_vt.py --netlist $(FLOW_BUILD)/5_final/lsu.v \
		--lib $(filter-out %fakeram_256x64.lib %fakeram7_128x64.lib,$(FLOW_TYPICAL_LIBS)) \
		| tee $(FLOW_BUILD)/5_final/leakage.txt
	@echo "layout-reports: cells that layout added to the synthesized netlist"
	@python3 tests/cell_classes.py --netlist $(LAYOUT_NETLIST) \
		--stages $(LAYOUT_STAGES)/2_place.def $(LAYOUT_STAGES)/3_cts.def $(LAYOUT_STAGES)/4_route.def \
		--def $(FLOW_BUILD)/5_final.def --lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) \
		| tee $(FLOW_BUILD)/5_final/cell_classes.txt
	@echo "layout-reports: clock gates' register boxes, added cells and wire length by class"
	@python3 tests/layout_spread.py --def $(FLOW_BUILD)/5_final.def --lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) \
		--out $(FLOW_BUILD)/5_final/spread.txt > $(FLOW_BUILD)/5_final/spread.log
	@sed -n '/^gate kind/,$$p' $(FLOW_BUILD)/5_final/spread.txt
	@echo "layout-reports: release 1.1's and 2.2's fixes replayed on the spares"
	@python3 tests/spares/replay_fixes.py --netlist $(FLOW_BUILD)/5_final/lsu.v --def $(FLOW_BUILD)/5_final.def \
		| tee $(FLOW_BUILD)/5_final/spare_replay.txt
	@echo "layout-reports: load-buffer slot 5 and store-buffer entry 3 in $(FLOW_BUILD)/5_final/groups.png"
	@rm -f $(FLOW_BUILD)/5_final/groups.png
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) IMAGE_DEF=$(FLOW_BUILD)/5_final.def IMAGE_OUT=$(FLOW_BUILD)/5_final/groups.png \
		$(OPENROAD) -no_init -no_splash -gui flow/group_image.tcl > $(FLOW_BUILD)/5_final/groups.log 2>&1
	@test -s $(FLOW_BUILD)/5_final/groups.png || (tail -3 $(FLOW_BUILD)/5_final/groups.log; false)
	@echo "layout-reports: picture in $(FLOW_BUILD)/5_final/layout.png"
	@rm -f $(FLOW_BUILD)/5_final/layout.png
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PYTHON_KLAYOUT=$(PYTHON_KLAYOUT) $(OPENROAD) -no_init -no_splash -gui \
		flow/final_image.tcl > $(FLOW_BUILD)/5_final/image.log 2>&1
	@test -s $(FLOW_BUILD)/5_final/layout.png

# Fit the layers' wire resistance and capacitance to the extraction of a
# routed build, for the estimates of every stage
.PHONY: layer-rc
layer-rc:
	@test -s $(FLOW_BUILD)/4_eco/round_1.spef || (echo "layer-rc: no extraction of a routed build; run make eco first" && false)
	python3 flow/fit_layer_rc.py --lef $(FLOW_KIT)/tech.lef --def $(FLOW_BUILD)/4_route.def \
		--spef $(FLOW_BUILD)/4_eco/round_1.spef --out flow/layer_rc.tcl

# The spread report must fail on a placed design with one cell's location cut short
SPREAD_BAD_DEF = $(FLOW_BUILD)/2_place/spread_bad.def

layout-spread-bad: $(FLOW_PLACED_DEF)
	@sed '0,/+ PLACED ( \([0-9]*\) [0-9]* )/s//+ PLACED ( \1 )/' $(FLOW_PLACED_DEF) > $(SPREAD_BAD_DEF)
	@if python3 tests/layout_spread.py --def $(SPREAD_BAD_DEF) --lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) \
			--out $(SPREAD_BAD_DEF).txt > $(SPREAD_BAD_DEF).log 2>&1; then \
		echo "layout-spread-bad: the cut placement passed"; false; \
	elif grep -q "cannot parse the COMPONENTS statement" $(SPREAD_BAD_DEF).log; then \
		grep "FAIL" $(SPREAD_BAD_DEF).log | cut -c1-160; \
		echo "layout-spread-bad: the cut placement failed, as it must"; \
	else \
		cat $(SPREAD_BAD_DEF).log; echo "layout-spread-bad: failed, but not on the cut line"; false; \
	fi

# The strap check must fail on a report over the limits
check-straps-bad:
	@if python3 tests/check_straps.py tests/cases/straps_over_limit.txt; then \
		echo "check-straps-bad: the report with M6 at 23% and M7 at 34% passed"; false; \
	else \
		echo "check-straps-bad: the report with M6 at 23% and M7 at 34% failed, as it must"; \
	fi

# The SLVT check must fail on a netlist over the limit
check-vt-bad:
	@if python3 tests/check_vt.py tests/cases/vt_over_limit.v; then \
		echo "check-vt-bad: the netlist with 40% SLVT cells passed"; false; \
	else \
		echo "check-vt-bad: the netlist with 40% SLVT cells failed, as it must"; \
	fi

# Router check on a small notched die, which marks each pin on a notch edge
NOTCH_PINS_DIR = $(FLOW_BUILD)/notch_pins

notch-pins: $(FLOW_KIT_FILES)
	@mkdir -p $(NOTCH_PINS_DIR)
	@TECH_LEF=$(FLOW_KIT)/tech.lef SC_LEF='$(FLOW_CELL_LEFS)' \
		LIB_FILES='$(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz' \
		MAKE_TRACKS=$(FLOW_KIT)/make_tracks.tcl RESULTS_DIR=$(NOTCH_PINS_DIR) \
		$(PNR) -no_init -exit -log $(NOTCH_PINS_DIR)/log.txt tests/notch_pins.tcl > /dev/null; \
		status=$$?; grep "^notch_pins:" $(NOTCH_PINS_DIR)/log.txt; exit $$status
