# Layout stages

FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_KIT = build/kit
FLOW_BUILD = build/flow
FLOW_NETLIST ?= build/synth/lsu.v
# The layout is built for the 1 GHz grade (the specification, 1 GHz grade); the
# specification's 900 MHz constraints judge the same layout at sign-off.
FLOW_SDC ?= constraints/lsu_func_1ghz.sdc
FLOW_SHIFT_SDC ?= constraints/lsu_shift_1ghz.sdc
OPENROAD ?= openroad

# Spare clusters: the cells of one, and the farthest a logic cell may lie
# from each kind (the specification, Spare cells)
SPARE_CLUSTER = flow/spare_cluster.csv
SPARE_REACH_UM = 21
SPARE_REGISTER_REACH_UM = 33

# Slow corner of every threshold flavour, then the macros
FLOW_VTS = L R SL
FLOW_LIB_DIR = $(FLOW_PLATFORM)/lib/NLDM
FLOW_LIBS = $(foreach vt,LVT RVT SLVT, \
	$(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(FLOW_LIB_DIR)/fakeram_256x64.lib $(FLOW_LIB_DIR)/fakeram7_128x64.lib
FLOW_CELL_LEFS = $(foreach vt,$(FLOW_VTS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_MACRO_LEFS = $(FLOW_PLATFORM)/lef/fakeram_256x64.lef $(FLOW_PLATFORM)/lef/fakeram7_128x64.lef

FLOW_ENV = DESIGN_NAME=lsu \
	PLATFORM_DIR=$(FLOW_PLATFORM) \
	TECH_LEF=$(FLOW_KIT)/tech.lef \
	SC_LEF='$(FLOW_CELL_LEFS)' \
	ADDITIONAL_LEFS='$(FLOW_MACRO_LEFS)' \
	LIB_FILES='$(strip $(FLOW_LIBS))' \
	MAKE_TRACKS=$(FLOW_KIT)/make_tracks.tcl \
	SET_RC_TCL=$(FLOW_KIT)/setRC.tcl \
	FASTROUTE_TCL=$(FLOW_KIT)/fastroute.tcl \
	PLACE_SITE=asap7sc7p5t \
	TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
	SDC_FILE=$(FLOW_SDC) \
	SPARE_CLUSTER=$(SPARE_CLUSTER) \
	SPARE_REACH_UM=$(SPARE_REACH_UM) \
	SPARE_REGISTER_REACH_UM=$(SPARE_REGISTER_REACH_UM) \
	RESULTS_DIR=$(FLOW_BUILD)

# Files that other stages and checks take
FLOW_FLOORPLAN_DEF = $(FLOW_BUILD)/1_floorplan.def
FLOW_PLACED_DEF = $(FLOW_BUILD)/2_place.def
FLOW_PLACED_NETLIST = $(FLOW_BUILD)/2_place.v

FLOW_KIT_FILES = $(FLOW_KIT)/tech.lef $(FLOW_KIT)/make_tracks.tcl $(FLOW_KIT)/setRC.tcl $(FLOW_KIT)/fastroute.tcl

.PHONY: kit floorplan place check-floorplan check-floorplan-bad check-spares-bad check-spares-register-bad \
	check-spares-clock-bad

# Seven-layer stack, read from the installed kit on every call
kit:
	tclsh flow/stack.tcl $(FLOW_PLATFORM) $(FLOW_KIT)

$(FLOW_KIT_FILES) &: $(call content,flow/stack.tcl)
	tclsh flow/stack.tcl $(FLOW_PLATFORM) $(FLOW_KIT)

floorplan: $(FLOW_BUILD)/1_floorplan.odb

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_KIT_FILES) $(FLOW_NETLIST) $(call content,flow/setup.tcl flow/floorplan.tcl \
		flow/pins.tcl flow/pin_order.csv flow/scan_swap.tcl flow/pdn.tcl flow/report_straps.tcl)
	@test -n "$(PNR)" || (echo "PNR is not set; tools/tools.mk names the place-and-route tool" && false)
	@mkdir -p $(FLOW_BUILD)/1_floorplan
	@echo "floorplan: $(FLOW_NETLIST) to $@, log in $(FLOW_BUILD)/1_floorplan/log.txt"
	@$(FLOW_ENV) $(PNR) -no_init -exit -log $(FLOW_BUILD)/1_floorplan/log.txt flow/floorplan.tcl > /dev/null \
		|| (tail -20 $(FLOW_BUILD)/1_floorplan/log.txt; false)
	@grep -E "^(floorplan|pins|scan|pdn): " $(FLOW_BUILD)/1_floorplan/log.txt | grep -v "not scanned"
	@$(FLOW_ENV) $(PNR) -no_init -exit -log $(FLOW_BUILD)/1_floorplan/straps.log flow/report_straps.tcl \
		> /dev/null || (tail -20 $(FLOW_BUILD)/1_floorplan/straps.log; false)
	@cat $(FLOW_BUILD)/1_floorplan/straps.txt

place: $(FLOW_BUILD)/2_place.odb

$(FLOW_FLOORPLAN_DEF): $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_PLACED_DEF) $(FLOW_PLACED_NETLIST): $(FLOW_BUILD)/2_place.odb

$(FLOW_BUILD)/2_place.odb: $(FLOW_BUILD)/1_floorplan.odb $(call content,$(FLOW_SDC) flow/setup.tcl flow/place.tcl \
		flow/layer_rc.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/port_registers.tcl flow/unit_regions.tcl flow/macro_gates.tcl flow/spares.tcl $(SPARE_CLUSTER) flow/image.tcl)
	@test -n "$(PNR)" || (echo "PNR is not set; tools/tools.mk names the place-and-route tool" && false)
	@mkdir -p $(FLOW_BUILD)/2_place
	@echo "place: $(FLOW_BUILD)/1_floorplan.odb to $@, log in $(FLOW_BUILD)/2_place/log.txt"
	@$(FLOW_ENV) $(PNR) -no_init -exit -log $(FLOW_BUILD)/2_place/log.txt flow/place.tcl > /dev/null \
		|| (tail -20 $(FLOW_BUILD)/2_place/log.txt; false)
	@if grep -E "STA-[0-9]+\] .*(not found|does nothing)" $(FLOW_BUILD)/2_place/log.txt; then \
		echo "place: a constraint matches nothing"; false; fi
	@grep -E "^scan: (chain|scan_en)" $(FLOW_BUILD)/2_place/log.txt
	@cat $(FLOW_BUILD)/2_place/timing.txt
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -gui flow/image.tcl \
		> $(FLOW_BUILD)/2_place/image.log 2>&1
	@test -s $(FLOW_BUILD)/2_place/layout.png || (echo "place: no picture written" && false)

# Floorplan targets on the placed design, and once on a bad input that must fail
FLOW_CHECK = python3 tests/check_floorplan.py --kit $(FLOW_KIT) --pin-order flow/pin_order.csv \
	--spare-cluster $(SPARE_CLUSTER) --spare-reach-um $(SPARE_REACH_UM) \
	--spare-register-reach-um $(SPARE_REGISTER_REACH_UM) --lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)

check-floorplan: $(FLOW_PLACED_DEF) $(FLOW_FLOORPLAN_DEF) $(FLOW_KIT_FILES) $(SPARE_CLUSTER)
	$(FLOW_CHECK) --def $(FLOW_PLACED_DEF) --floorplan-def $(FLOW_FLOORPLAN_DEF)

check-floorplan-bad: $(FLOW_KIT_FILES)
	@if $(FLOW_CHECK) --def tests/cases/bad_floorplan.def; then \
		echo "check-floorplan-bad: the bad floorplan passed"; false; \
	else \
		echo "check-floorplan-bad: the bad floorplan failed, as it must"; \
	fi

# The spare plan must fail on the placed design with the cluster in the
# channel between banks 4 and 5 removed
SPARES_BAD_DEF = $(FLOW_BUILD)/2_place/spares_bad.def

check-spares-bad: $(FLOW_PLACED_DEF) $(FLOW_FLOORPLAN_DEF) $(FLOW_KIT_FILES)
	python3 tests/spares/remove_cluster.py $(FLOW_PLACED_DEF) --near 28.9 45.0 -o $(SPARES_BAD_DEF)
	@if $(FLOW_CHECK) --def $(SPARES_BAD_DEF) --floorplan-def $(FLOW_FLOORPLAN_DEF) > $(SPARES_BAD_DEF).log; then \
		echo "check-spares-bad: the design with a cluster removed passed"; false; \
	elif grep -q "^FAIL  spare reach" $(SPARES_BAD_DEF).log; then \
		grep "^FAIL" $(SPARES_BAD_DEF).log | cut -c1-160; \
		echo "check-spares-bad: the design with a cluster removed failed, as it must"; \
	else \
		cat $(SPARES_BAD_DEF).log; echo "check-spares-bad: failed, but not on the spares' reach"; false; \
	fi

# The register reach must fail with the register group in the channel
# between banks 2 and 3 removed
SPARES_REGISTER_BAD_DEF = $(FLOW_BUILD)/2_place/spares_register_bad.def

check-spares-register-bad: $(FLOW_PLACED_DEF) $(FLOW_FLOORPLAN_DEF) $(FLOW_KIT_FILES)
	python3 tests/spares/remove_cluster.py $(FLOW_PLACED_DEF) --near 81.4 181.6 --kinds flop mux muxinv \
		-o $(SPARES_REGISTER_BAD_DEF)
	@if $(FLOW_CHECK) --def $(SPARES_REGISTER_BAD_DEF) --floorplan-def $(FLOW_FLOORPLAN_DEF) \
			> $(SPARES_REGISTER_BAD_DEF).log; then \
		echo "check-spares-register-bad: the design with a register group removed passed"; false; \
	elif grep -q "^FAIL  spare reach" $(SPARES_REGISTER_BAD_DEF).log; then \
		grep "^FAIL" $(SPARES_REGISTER_BAD_DEF).log | cut -c1-240; \
		echo "check-spares-register-bad: the design with a register group removed failed, as it must"; \
	else \
		cat $(SPARES_REGISTER_BAD_DEF).log; echo "check-spares-register-bad: failed, but not on the spares' reach"; false; \
	fi

# The spare connections must fail with a spare flip-flop's clock pin moved
# onto its cluster's tie net
SPARES_CLOCK_BAD_DEF = $(FLOW_BUILD)/2_place/spares_clock_bad.def

check-spares-clock-bad: $(FLOW_PLACED_DEF) $(FLOW_FLOORPLAN_DEF) $(FLOW_KIT_FILES)
	python3 tests/spares/move_pin.py $(FLOW_PLACED_DEF) --kind flop --pin CLK -o $(SPARES_CLOCK_BAD_DEF)
	@if $(FLOW_CHECK) --def $(SPARES_CLOCK_BAD_DEF) --floorplan-def $(FLOW_FLOORPLAN_DEF) \
			> $(SPARES_CLOCK_BAD_DEF).log; then \
		echo "check-spares-clock-bad: the design with a spare flip-flop's clock tied low passed"; false; \
	elif grep -q "^FAIL  spare connections" $(SPARES_CLOCK_BAD_DEF).log; then \
		grep "^FAIL" $(SPARES_CLOCK_BAD_DEF).log | cut -c1-160; \
		echo "check-spares-clock-bad: the design with a spare flip-flop's clock tied low failed, as it must"; \
	else \
		cat $(SPARES_CLOCK_BAD_DEF).log; echo "check-spares-clock-bad: failed, but not on the spare connections"; false; \
	fi

# Setup paths by class (flow/path_classes.tcl) on a database of the flow:
# PATH_DB, PATH_STAGE (place, or spef with PATH_SPEF), PATH_OUT
PATH_DB ?= $(FLOW_BUILD)/2_place.odb
PATH_STAGE ?= place
PATH_SPEF ?=
PATH_OUT ?= $(FLOW_BUILD)/2_place/classes.txt

.PHONY: path-classes

path-classes:
	@$(FLOW_ENV) PNR_HOOKS=$(BACKEND_HOOKS) DB=$(PATH_DB) SDC=$(FLOW_SDC) STAGE=$(PATH_STAGE) SPEF=$(PATH_SPEF) OUT=$(PATH_OUT) \
		$(PNR) -no_init -exit -log $(PATH_OUT).log flow/path_classes.tcl > /dev/null || (tail -5 $(PATH_OUT).log; false)
	@cat $(PATH_OUT)

# Any script of one's own in the router, with the flow's settings:
# make run-script SCRIPT=file.tcl LOG=file.log, variables of its own in SCRIPT_ENV
.PHONY: run-script
run-script:
	@$(BACKEND_ENV) $(SCRIPT_ENV) $(PNR) -no_init -exit -log $(LOG) $(SCRIPT) > /dev/null || (tail -5 $(LOG); false)
