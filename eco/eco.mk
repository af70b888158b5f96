# Metal-only changes on a base release's layout
#
# A metal-only release names its base release's commit and the checksum of
# that release's final DEF, and its change list. The defaults are release
# 2.2's, a change on release 2.1, which commit cd10500 builds. A change on
# release 3.0 would give BASE_COMMIT, BASE_CHECKSUM and BASE_RELEASE_CHANGES
# of its own.

# The base is rebuilt from its own commit in a folder of its own, and its
# final DEF must match the base run's byte for byte before the change is
# applied
BASE_COMMIT ?= 1980d1e
BASE_CHECKSUM ?= eco/base_2.1.sha256
BASE_RELEASE_CHANGES ?= eco/release_2.2.txt
BASE_SOURCES := $(BUILD)/base/src
BASE_FLOW := $(BASE_SOURCES)/build/flow
BASE_CHECKED := $(BUILD)/base/checked
# the base run's thread count, since the router's result depends on it
BASE_THREADS ?= 8

# ECO_METAL_ONLY=1 takes the change list on the base's ECO database for the
# layout stages from the ECO on. The default builds the current RTL through
# the whole flow.
ECO_METAL_ONLY ?= 0

# The change is routed on M2 to M4, so that M5 to M7 and the vias above M4
# keep release 2.1's masks. A net that the change rewires must lie on these
# layers already, since it is routed anew.
ECO_TOP_METAL := 4
ECO_LAYERS := M2-M$(ECO_TOP_METAL)

ifeq ($(ECO_METAL_ONLY),1)
ECO_START := $(BASE_FLOW)/4_eco.odb
ECO_CHANGES := $(BASE_RELEASE_CHANGES)
ECO_INPUT = $(ECO_DERIVED)
LAYOUT_FLOORPLAN_DEF := $(BASE_FLOW)/1_floorplan.def
GATE_PLACED_NETLIST := $(BASE_FLOW)/2_place.v
GATE_CHAIN_LISTING := $(BASE_FLOW)/2_place/log.txt
SPARES_USED := --spares-used $(ECO_CHANGES)
ECO_BAD_INPUTS := check-spares-used-bad
LAYOUT_NETLIST := $(BASE_SOURCES)/build/synth/lsu.v
LAYOUT_STAGES := $(BASE_FLOW)
else
LAYOUT_FLOORPLAN_DEF = $(FLOW_BUILD)/1_floorplan.def
ECO_BAD_INPUTS :=
endif

.PHONY: base eco-changes check-spares-used-bad eco-image

base: $(BASE_CHECKED)

# Export the release commit, build it to its final database and compare.
# The sub-make gets none of this make's variables.
$(BASE_CHECKED): $(call content,$(BASE_CHECKSUM))
	@echo "base: commit $(BASE_COMMIT) into $(BASE_SOURCES)"
	rm -rf $(BUILD)/base
	mkdir -p $(BASE_SOURCES)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCES)
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_SOURCES) finish THREADS=$(BASE_THREADS) \
		> $(BUILD)/base/build.log 2>&1 || (tail -20 $(BUILD)/base/build.log; false)
	cd $(BASE_FLOW) && sha256sum -c $(CURDIR)/$(BASE_CHECKSUM)
	touch $@

# Write the change list from the base release's netlist, placement and
# input slacks, and hold it to the committed copy
ECO_WORK := $(BUILD)/eco
ECO_DERIVED := $(ECO_WORK)/$(notdir $(BASE_RELEASE_CHANGES))
SPARE_SCRIPT = python3 eco/spare_changes.py --netlist $(BASE_FLOW)/5_final/lsu.v --def $(BASE_FLOW)/5_final.def

eco-changes: $(ECO_DERIVED)

# The kit's files and the stage scripts are named in full, since this file
# is read before the flow's
ECO_KIT_FILES := $(addprefix $(BUILD)/kit/,tech.lef make_tracks.tcl setRC.tcl fastroute.tcl)

$(ECO_WORK)/slacks.txt: $(BASE_CHECKED) $(ECO_KIT_FILES) \
		$(call content,eco/spare_changes.py eco/input_slack.tcl flow/corners.tcl tools/pnr_hooks.tcl)
	@mkdir -p $(@D)
	$(SPARE_SCRIPT) --pins $(ECO_WORK)/pins.txt
	@$(BACKEND_ENV) CORNERS=slow SLACK_DB=$(BASE_FLOW)/5_final.odb SLACK_SPEF=$(BASE_FLOW)/5_final/lsu_slow.spef \
		PIN_LIST=$(ECO_WORK)/pins.txt SLACK_OUT=$@ $(PNR) -no_init -exit -log $(ECO_WORK)/input_slack.log \
		eco/input_slack.tcl > /dev/null || (tail -5 $(ECO_WORK)/input_slack.log; rm -f $@; false)
	@grep "^input_slack:" $(ECO_WORK)/input_slack.log

$(ECO_DERIVED): $(ECO_WORK)/slacks.txt $(call content,$(BASE_RELEASE_CHANGES))
	$(SPARE_SCRIPT) --slacks $< --top-layer $(ECO_TOP_METAL) --out $@ --summary $(ECO_WORK)/spares.csv
	@cmp $@ $(BASE_RELEASE_CHANGES) || (echo "eco-changes: $(BASE_RELEASE_CHANGES) differs from what the script writes"; false)

# The used-spare rule must fail on the base release's layout, whose spares are all idle
check-spares-used-bad: $(BASE_CHECKED) $(ECO_KIT_FILES)
	@if $(FLOW_CHECK) --def $(BASE_FLOW)/5_final.def --floorplan-def $(BASE_FLOW)/1_floorplan.def \
			--spares-used $(BASE_RELEASE_CHANGES) > $(ECO_WORK)/spares_used_bad.log; then \
		echo "check-spares-used-bad: the base release's idle spares passed"; false; \
	else \
		grep "^FAIL  spares used" $(ECO_WORK)/spares_used_bad.log; \
		echo "check-spares-used-bad: the rule failed on idle spares, as it must"; \
	fi

# Picture of the change's spares and nets on the final layout, for the run record
eco-image: $(BUILD)/flow/5_final.odb
	@mkdir -p $(ECO_WORK)
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) IMAGE_DEF=$(FLOW_BUILD)/5_final.def ECO_CHANGES=$(ECO_CHANGES) \
		ECO_NETS=$(FLOW_BUILD)/4_eco/rerouted_nets.txt IMAGE=$(ECO_WORK)/change.png IMAGE_WIDTH=480 \
		$(OPENROAD) -no_init -no_splash -gui eco/eco_image.tcl > $(ECO_WORK)/image.log 2>&1 \
		|| (tail -5 $(ECO_WORK)/image.log; false)
	@grep "^eco_image:" $(ECO_WORK)/image.log

# Trial of a spare register on the release 3.2 candidate (eco/trial_3.2):
# make eco-trial BASE=FOLDER, where FOLDER is the base layout's build folder
# and build/ holds a copy of it, whose flow stages the trial overwrites from
# the ECO stage on. The base itself is only read.
TRIAL := eco/trial_3.2
TRIAL_WORK := $(BUILD)/eco_trial
TRIAL_CHANGES := $(TRIAL_WORK)/register_change.txt
TRIAL_SCRIPT = python3 $(TRIAL)/register_change.py --base $(BASE)

.PHONY: eco-trial eco-trial-changes

eco-trial-changes: $(TRIAL_CHANGES)

$(TRIAL_WORK)/slacks.txt: $(ECO_KIT_FILES) $(call content,$(TRIAL)/register_change.py eco/input_slack.tcl flow/corners.tcl tools/pnr_hooks.tcl)
	@test -n "$(BASE)" || (echo "eco-trial: give BASE, the base layout's build folder" && false)
	@mkdir -p $(@D)
	$(TRIAL_SCRIPT) --pins $(TRIAL_WORK)/pins.txt
	@$(BACKEND_ENV) CORNERS=slow SLACK_DB=$(BASE)/flow/5_final.odb SLACK_SPEF=$(BASE)/flow/5_final/lsu_slow.spef \
		PIN_LIST=$(TRIAL_WORK)/pins.txt SLACK_OUT=$@ $(PNR) -no_init -exit -log $(TRIAL_WORK)/input_slack.log \
		eco/input_slack.tcl > /dev/null || (tail -5 $(TRIAL_WORK)/input_slack.log; rm -f $@; false)
	@grep "^input_slack:" $(TRIAL_WORK)/input_slack.log

$(TRIAL_CHANGES): $(TRIAL_WORK)/slacks.txt
	$(TRIAL_SCRIPT) --slacks $< --top-layer $(ECO_TOP_METAL) --out $@ --summary $(TRIAL_WORK)/spares.csv

# Apply the list to the base's ECO database in metal only, route the changed
# nets with every other wire held, and finish to the GDS
eco-trial: $(TRIAL_CHANGES)
	$(MAKE) ECO_METAL_ONLY=1 BASE_FLOW=$(abspath $(BASE))/flow BASE_RELEASE_CHANGES=$(TRIAL_CHANGES) \
		ECO_INPUT=$(TRIAL_CHANGES) gds
