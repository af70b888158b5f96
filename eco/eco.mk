# Release 1.1: functional ECO on the routed release 1.0 layout

ECO_BUILD = build/eco1
ECO_PATCH = eco/eco1.patch
ECO_SOURCES = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/lsu.v
ECO_CHANGE_LIST = $(ECO_BUILD)/changes.txt
ECO_COMMITTED_CHANGES = eco/eco1_changes.txt
ECO_FLOW = $(ECO_BUILD)/flow
ECO_RELEASE_FLOW = build/flow
ECO_START = $(ECO_RELEASE_FLOW)/4_eco.odb
ECO_CONFIG = signoff/lsu_eco1.toml

# The register whose functional loads take the new logic
ECO_CUT = u_miss_table.r_valid_q$$_SDFF_PP0_/QN

ECO_COPIED = design.json tb/bench.f $(sort $(RTL_FILES) $(TB_SOURCES))
ECO_DESIGN_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)

.PHONY: eco1-sources eco1-synth eco1-changes eco1-layout eco1-views eco1-own-checks eco1-image eco1-bench-check eco1-signoff

# Copy the release sources under build/ and apply the patch. The design file
# of the copy names its sources under the copy.
eco1-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(call content,$(ECO_PATCH) $(ECO_COPIED))
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp --parents $(ECO_COPIED) $(ECO_SOURCES)/
	@echo "eco1-sources: $(ECO_PATCH) applied to a copy in $(ECO_SOURCES)"
	@patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	python3 eco/design_copy.py --design $(ECO_SOURCES)/design.json --prefix $(ECO_SOURCES)/ --out $@

# Change list from the patched netlist against the release's, on the routed
# start. The list keeps its date while its content stays the same.
eco1-changes: $(ECO_CHANGE_LIST)

$(ECO_CHANGE_LIST): $(ECO_RELEASE_FLOW)/5_final.odb $(ECO_SYNTH_NETLIST) $(ECO_RELEASE_FLOW)/4_eco.def $(call content,eco/derive_changes.py)
	@mkdir -p $(@D)
	python3 eco/derive_changes.py --base $(ECO_RELEASE_FLOW)/5_final/lsu.v --patched $(ECO_SYNTH_NETLIST) --def $(ECO_RELEASE_FLOW)/4_eco.def \
		--cut '$(ECO_CUT)' --inserted 'scan_out*' --prefix eco1 --liberty $(EQCHECK_LIBERTY) --out $@.new > $(ECO_BUILD)/changes.log \
		|| (tail -5 $(ECO_BUILD)/changes.log; false)
	@grep -v "  changes:" $(ECO_BUILD)/changes.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@if ! cmp -s $@ $(ECO_COMMITTED_CHANGES); then \
		echo "eco1-changes: $@ differs from $(ECO_COMMITTED_CHANGES)"; fi

# Apply the change list to the routed release with its cells locked, and
# route the touched nets. The release's early stages stand for the ECO's.
ECO_EARLY = 1_floorplan.odb 1_floorplan.def 1_floorplan 2_place.odb 2_place.def 2_place.v 2_place 3_cts.odb 3_cts.def 3_cts

ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_FLOW)/4_route.odb: $(ECO_START) $(ECO_CHANGE_LIST) $(call content,eco/functional_eco.tcl) $(BACKEND_SCRIPTS)
	@mkdir -p $(ECO_FLOW)/4_functional
	@for stage in $(ECO_EARLY); do ln -sfn $(abspath $(ECO_RELEASE_FLOW))/$$stage $(ECO_FLOW)/$$stage; done
	@echo "functional_eco: $(ECO_START) with $(ECO_CHANGE_LIST) to $@, log in $(ECO_FLOW)/4_functional/log.txt"
	@$(BACKEND_ENV) RESULTS_DIR=$(ECO_FLOW) FLOW_DIR=flow ECO_START=$(ECO_START) ECO_CHANGES=$(ECO_CHANGE_LIST) \
		$(PNR) -no_init -exit -log $(ECO_FLOW)/4_functional/log.txt eco/functional_eco.tcl > /dev/null \
		|| (grep "^functional_eco:" $(ECO_FLOW)/4_functional/log.txt; false)
	@grep "^functional_eco:" $(ECO_FLOW)/4_functional/log.txt
	@rm -f $(ECO_FLOW)/4_eco.odb $(ECO_FLOW)/5_final.odb $(ECO_FLOW)/5_final.gds
endif

# The timing ECO, finishing, GDS, views and own checks of the release flow,
# run on the ECO's results folder
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_FLOW)/4_route.odb FLOW_BUILD=$(ECO_FLOW) VIEWS=$(ECO_BUILD)/views \
	GATE_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) GATE_PLACED_NETLIST=$(ECO_RELEASE_FLOW)/2_place.v \
	GATE_FINAL_NETLIST=$(ECO_FLOW)/5_final/lsu.v GATE_CHAIN_LISTING=$(ECO_RELEASE_FLOW)/2_place/log.txt \
	SCAN_BUILD=$(ECO_BUILD)/scan XCHECK_BUILD=$(ECO_BUILD)/xcheck

eco1-layout: $(ECO_FLOW)/4_route.odb
	$(ECO_MAKE) gds

eco1-views: eco1-layout
	$(ECO_MAKE) views

eco1-own-checks: eco1-views eco1-image
	$(ECO_MAKE) scan-sim xcheck layout-reports views-check
	$(FLOW_CHECK) --def $(ECO_FLOW)/5_final.def --floorplan-def $(ECO_FLOW)/1_floorplan.def
	@echo "eco1-own-checks: every own check passed on the ECO layout"

# Picture of the new cells on the final ECO layout
eco1-image: eco1-layout
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) RESULTS_DIR=$(ECO_FLOW) ECO_PREFIX=eco1 IMAGE=$(ECO_FLOW)/5_final/eco_cells.png \
		$(OPENROAD) -no_init -no_splash -gui eco/eco_image.tcl > $(ECO_FLOW)/5_final/eco_image.log 2>&1
	@grep "^eco_image:" $(ECO_FLOW)/5_final/eco_image.log
	@test -s $(ECO_FLOW)/5_final/eco_cells.png

# Lock, design and bench of the patched copy, for every landing
eco1-bench-check: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-eco1-function

eco1-signoff: eco1-own-checks
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
