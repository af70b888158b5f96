# Tools, synthesis and equivalence

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3

# Tools that other fragments call
PNR := laypnr
SIM := poppy

# Sources, in the order that the design's configuration gives
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# SS Liberty of the kit's LVT and SLVT cells, then the macros, whose files are in ns and pF
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
LIBERTY := $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_GROUPS)))) \
           $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/lsu.v
# The layout grade's functional constraints, which flow/flow.mk names
SYNTH_SDC = $(FLOW_SDC)

.PHONY: synth equivalence equivalence-placed

synth: $(SYNTH_NETLIST)

# Synthesize the whole design at full size
$(SYNTH_NETLIST): $(call content,design.json $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk)
	@echo "synth: gatesyn on $(words $(RTL_FILES)) files, $(THREADS) threads"
	mkdir -p $(SYNTH_DIR)
	rm -rf $@ $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(THREADS) $(SYNTH_DIR) $(SYNTH_SDC) "$(LIBERTY)" $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@echo "synth: $@ written, figures in $(SYNTH_DIR)/report.txt"

# Netlist to prove, by default the synthesized one. The Liberty holds every threshold flavour,
# because layout repair may use any of them.
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_LIBERTY ?= $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_GROUPS)))) \
                   $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
EQCHECK_DIR := $(BUILD)/eqcheck

# Prove the netlist equal to the RTL. eqcheck refuses a path through a link and inputs in its
# working folder, so it runs in the real folder with its inputs one folder below.
equivalence: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	@echo "eqcheck: $(EQCHECK_NETLIST) against the RTL"
	mkdir -p $(EQCHECK_DIR)
	real=$$(realpath -e $(EQCHECK_DIR)); \
	rm -rf $$real/in $$real/job.yaml $$real/report.json $$real/eqcheck.log; \
	mkdir $$real/in; \
	gatesyn ref --top lsu $(addprefix --lib ,$(EQCHECK_LIBERTY)) --remove-port scan_out --threads $(THREADS) \
		-o $$real/in/reference.v --findings $$real/in/reference.findings $(RTL_FILES); \
	tclsh tools/eqcheck/remove_output.tcl lsu scan_out $(EQCHECK_NETLIST) $$real/in/netlist.v; \
	cp -r $(SYNTH_DIR)/stages $$real/in/stages; \
	tclsh tools/eqcheck/write_job.tcl tools/eqcheck/job.yaml $$real/in/reference.findings $(THREADS) \
		"$(EQCHECK_LIBERTY)" $$real/job.yaml; \
	cd $$real; \
	eqcheck --config job.yaml
	@echo "eqcheck: $(EQCHECK_NETLIST) is equivalent to the RTL"

# Prove the last netlist of the placement flow, which flow.mk names
equivalence-placed:
	$(if $(FLOW_PLACED_NETLIST),,$(error FLOW_PLACED_NETLIST names no placed netlist))
	$(MAKE) equivalence EQCHECK_NETLIST=$(FLOW_PLACED_NETLIST)
