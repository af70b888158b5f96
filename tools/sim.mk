# Testbench runs in the simulator

TB_BUILD  := $(BUILD)/tb
TB_LIST   := tb/bench.f
TB_TOP    := lsu_tb
TB_PERIOD := +period_ns=1.111
TB_TESTS  := workload latency conflict forward miss evict full axi_error reset_core reset_apb random hazard
TB_THREADS := 3

# Plusargs of each run, as the bench list in design.json gives them
TB_ARGS_random := +seed=1
TB_ARGS_axi_error := +stray
tb_args = +test=$(1) $(TB_ARGS_$(1)) $(TB_PERIOD)

TB_SOURCES := $(shell cat $(TB_LIST) 2>/dev/null)
TB_BINARY  := $(TB_BUILD)/verilator/V$(TB_TOP)

.PHONY: bench bench-verilator bench-one

# Four-state runs, one simulator call each. The loop is unrolled by make,
# so that each run gets its own plusargs.
bench:
	@mkdir -p $(TB_BUILD)/poppy
	@failed=0; \
	$(foreach test,$(TB_TESTS), \
	if poppy sim -f $(TB_LIST) --top $(TB_TOP) --timescale 1ns/1ps --threads 1 \
	     --build-threads $(TB_THREADS) --cache $(TB_BUILD)/poppy/cache \
	     $(call tb_args,$(test)) > $(TB_BUILD)/poppy/$(test).log 2>&1 \
	   && [ "$$(grep -v '^- ' $(TB_BUILD)/poppy/$(test).log | tail -n 1)" = "BENCH PASS" ] \
	   && ! grep -q 'BENCH FAIL' $(TB_BUILD)/poppy/$(test).log; then \
	  echo "bench: $(test) pass ($(strip $(call tb_args,$(test))))"; \
	else \
	  echo "bench: $(test) FAIL, see $(TB_BUILD)/poppy/$(test).log"; failed=1; \
	fi;) \
	exit $$failed

# Two-state runs through the simulator's Verilator front end
$(TB_BINARY): $(TB_LIST) $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/verilator
	poppy verilate --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -f $(TB_LIST) --top-module $(TB_TOP) \
	  -Mdir $(TB_BUILD)/verilator > $(TB_BUILD)/verilator/build.log 2>&1

bench-verilator: $(TB_BINARY)
	@failed=0; \
	$(foreach test,$(TB_TESTS), \
	start=$$(date +%s%N); \
	$(TB_BINARY) $(call tb_args,$(test)) > $(TB_BUILD)/verilator/$(test).log 2>&1; \
	status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v '^- ' $(TB_BUILD)/verilator/$(test).log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	   && ! grep -q 'BENCH FAIL' $(TB_BUILD)/verilator/$(test).log; then \
	  echo "bench-verilator: $(test) pass in $$elapsed ms"; \
	else \
	  echo "bench-verilator: $(test) FAIL in $$elapsed ms, see $(TB_BUILD)/verilator/$(test).log"; failed=1; \
	  grep -m1 '^ERROR' $(TB_BUILD)/verilator/$(test).log | cut -c1-200 | sed 's/^/bench-verilator:   /'; \
	fi;) \
	exit $$failed

# One run in both simulators: make bench-one TEST=miss
bench-one: $(TB_BINARY)
	@test -n "$(TEST)" || (echo "bench-one: set TEST to one of $(TB_TESTS)"; exit 1)
	$(TB_BINARY) $(call tb_args,$(TEST)) | tee $(TB_BUILD)/verilator/$(TEST).log
	poppy sim -f $(TB_LIST) --top $(TB_TOP) --timescale 1ns/1ps --threads 1 \
	  --build-threads $(TB_THREADS) --cache $(TB_BUILD)/poppy/cache \
	  $(call tb_args,$(TEST)) | tee $(TB_BUILD)/poppy/$(TEST).log

# The gate check must fail on RTL with a data macro's chip enable tied high.
# The patch goes into a copy of the sources, built apart from the bench.
GATE_BAD_BUILD := $(TB_BUILD)/gate-bad
GATE_BAD_PATCH := tests/cases/gate_enable_high.patch

.PHONY: gate-check-bad

gate-check-bad:
	@rm -rf $(GATE_BAD_BUILD) && mkdir -p $(GATE_BAD_BUILD)/src
	@cp -r rtl sim model tb $(GATE_BAD_BUILD)/src/
	@patch -s -d $(GATE_BAD_BUILD)/src -p1 < $(GATE_BAD_PATCH)
	@cd $(GATE_BAD_BUILD)/src && poppy verilate --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -f tb/bench.f --top-module $(TB_TOP) -Mdir ../verilator > ../build.log 2>&1
	@$(GATE_BAD_BUILD)/verilator/V$(TB_TOP) $(call tb_args,latency) > $(GATE_BAD_BUILD)/latency.log 2>&1 || true
	@if grep -q "gated edges in a cycle whose enable was 0" $(GATE_BAD_BUILD)/latency.log \
	   && grep -q "BENCH FAIL" $(GATE_BAD_BUILD)/latency.log; then \
	  grep -m1 "gated edges in a cycle whose enable was 0" $(GATE_BAD_BUILD)/latency.log | cut -c1-160; \
	  echo "gate-check-bad: the gate check failed on a macro enable tied high, as it must"; \
	else \
	  echo "gate-check-bad: the gate check did not fail, see $(GATE_BAD_BUILD)/latency.log"; false; \
	fi

# Gate-level runs on the synthesized and laid-out netlists, with the kit's
# cell models (renamed for each threshold flavour) and the macros' own models
GATE_THREADS := 3
GATE_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MACROS := sim/fakeram_256x64.sv sim/fakeram7_128x64.sv
GATE_SYNTH_NETLIST := $(BUILD)/synth/lsu.v
GATE_PLACED_NETLIST ?= $(BUILD)/flow/2_place.v
GATE_FINAL_NETLIST := $(BUILD)/flow/5_final/lsu.v
GATE_CHAIN_LISTING ?= $(BUILD)/flow/2_place/log.txt
SCAN_BUILD := $(BUILD)/scan
XCHECK_BUILD := $(BUILD)/xcheck

COMMA := ,

# Simulate one bench on one netlist and compare its last line. Arguments:
# bench top, cell models, netlist, run folder, expected last line, bench files.
define gate_run
mkdir -p $(4); \
if $(SIM) sim --top $(1) --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(GATE_THREADS) \
     --cache $(4)/cache $(2) $(GATE_MACROS) $(3) $(6) > $(4)/sim.log 2> $(4)/sim.err; \
then status=0; else status=$$?; fi; \
last=$$(tail -n 1 $(4)/sim.log); \
echo "$$last" > $(4)/result.txt; \
[ "$$status" -eq 0 ] && [ "$$last" = "$(5)" ]
endef

$(SCAN_BUILD)/cells.v $(XCHECK_BUILD)/cells.v: tests/scan/cell_models.py
	@mkdir -p $(@D)
	@python3 tests/scan/cell_models.py --kit $(GATE_KIT_MODELS) -o $@

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

# Shift every chain of the placed and, where present, the final netlist
scan-sim: $(SCAN_BUILD)/cells.v $(GATE_PLACED_NETLIST)
	@passed=0; failed=0; \
	$(if $(wildcard $(GATE_FINAL_NETLIST)),,echo "scan-sim: no final netlist at $(GATE_FINAL_NETLIST)$(COMMA) not simulated";) \
	for netlist in $(GATE_PLACED_NETLIST) $(wildcard $(GATE_FINAL_NETLIST)); do \
	  case $$netlist in $(GATE_PLACED_NETLIST)) name=placed;; *) name=final;; esac; \
	  run=$(SCAN_BUILD)/$$name; mkdir -p $$run; start=$$(date +%s); \
	  echo "scan-sim: $$name netlist $$netlist"; \
	  rm -f $$run/chains.f; \
	  if ! python3 tests/scan/chains.py $$netlist --listing $(GATE_CHAIN_LISTING) \
	       --plusargs $$run/chains.f | tee $$run/chains.log; then \
	    echo "scan-sim: $$name: the traced chains disagree with the netlist or the listing"; failed=$$((failed + 1)); \
	  fi; \
	  if [ ! -s $$run/chains.f ]; then failed=$$((failed + 17)); continue; fi; \
	  if $(call gate_run,scan_tb,$(SCAN_BUILD)/cells.v,$$netlist,$$run,17 passed$(COMMA) 0 failed,tests/scan/scan_tb.sv -f $$run/chains.f); then \
	    verdict=pass; else verdict=FAIL; fi; \
	  grep "^scan: chain" $$run/sim.log || true; \
	  run_passed=; run_failed=; read run_passed run_failed < <(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $$run/result.txt) || true; \
	  passed=$$((passed + $${run_passed:-0})); failed=$$((failed + $${run_failed:-17})); \
	  [ "$$verdict" = pass ] || [ "$${run_failed:-17}" -gt 0 ] || failed=$$((failed + 1)); \
	  echo "scan-sim: $$name $$verdict in $$(( $$(date +%s) - start )) s, log in $$run/sim.log"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

# Cut one chain of the placed netlist at run time; the trace and the shift must both fail
scan-sim-bad: $(SCAN_BUILD)/cells.v $(GATE_PLACED_NETLIST)
	@run=$(SCAN_BUILD)/cut; mkdir -p $$run; \
	python3 tests/scan/chains.py $(GATE_PLACED_NETLIST) --plusargs $$run/chains.f > $$run/chains_good.log; \
	python3 tests/scan/cut_chain.py $(GATE_PLACED_NETLIST) --chain 5 -o $$run/lsu.v; \
	if python3 tests/scan/chains.py $$run/lsu.v > $$run/chains.log; then \
	  echo "scan-sim-bad: the cut netlist traced clean"; exit 1; fi; \
	grep -E "^chains: (chain 5:|[0-9]+ chains traced)" $$run/chains.log; \
	if $(call gate_run,scan_tb,$(SCAN_BUILD)/cells.v,$$run/lsu.v,$$run,17 passed$(COMMA) 0 failed,tests/scan/scan_tb.sv -f $$run/chains.f); then \
	  echo "scan-sim-bad: the cut netlist shifted clean"; exit 1; fi; \
	grep "FAIL" $$run/sim.log || true; \
	if [ "$$(cat $$run/result.txt)" != "16 passed, 1 failed" ] || ! grep -q "^scan: chain  5 .*FAIL$$" $$run/sim.log; then \
	  echo "scan-sim-bad: expected chain 5 alone to fail, got '$$(cat $$run/result.txt)'"; exit 1; fi; \
	echo "scan-sim-bad: the cut chain failed, as it must"

# Four-state reset check of the synthesized netlist and, where present, the laid-out ones
xcheck: $(XCHECK_BUILD)/cells.v $(GATE_SYNTH_NETLIST)
	@passed=0; failed=0; \
	$(foreach netlist,$(GATE_PLACED_NETLIST) $(GATE_FINAL_NETLIST),$(if $(wildcard $(netlist)),,\
	  echo "xcheck: no netlist at $(netlist)$(COMMA) not simulated";)) \
	for netlist in $(GATE_SYNTH_NETLIST) $(wildcard $(GATE_PLACED_NETLIST) $(GATE_FINAL_NETLIST)); do \
	  case $$netlist in $(GATE_SYNTH_NETLIST)) name=synth;; $(GATE_PLACED_NETLIST)) name=placed;; *) name=final;; esac; \
	  run=$(XCHECK_BUILD)/$$name; start=$$(date +%s); \
	  echo "xcheck: $$name netlist $$netlist"; \
	  if $(call gate_run,xcheck_tb,$(XCHECK_BUILD)/cells.v,$$netlist,$$run,11 passed$(COMMA) 0 failed,tests/xcheck/xcheck_tb.sv); then \
	    verdict=pass; else verdict=FAIL; fi; \
	  grep "^xcheck:" $$run/sim.log || true; \
	  run_passed=; run_failed=; read run_passed run_failed < <(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $$run/result.txt) || true; \
	  passed=$$((passed + $${run_passed:-0})); failed=$$((failed + $${run_failed:-11})); \
	  [ "$$verdict" = pass ] || [ "$${run_failed:-11}" -gt 0 ] || failed=$$((failed + 1)); \
	  echo "xcheck: $$name $$verdict in $$(( $$(date +%s) - start )) s, log in $$run/sim.log"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

# Remove the reset of the flip-flop behind apb_pslverr at run time; the check must fail
xcheck-bad: $(XCHECK_BUILD)/cells.v $(GATE_SYNTH_NETLIST)
	@run=$(XCHECK_BUILD)/no_reset; mkdir -p $$run; \
	python3 tests/xcheck/remove_reset.py $(GATE_SYNTH_NETLIST) --output-port apb_pslverr -o $$run/lsu.v; \
	if $(call gate_run,xcheck_tb,$(XCHECK_BUILD)/cells.v,$$run/lsu.v,$$run,11 passed$(COMMA) 0 failed,tests/xcheck/xcheck_tb.sv); then \
	  echo "xcheck-bad: the netlist without the reset passed"; exit 1; fi; \
	grep "FAIL" $$run/sim.log || true; \
	if [ "$$(cat $$run/result.txt)" != "10 passed, 1 failed" ] || ! grep -q "^xcheck: apb_pslverr .*FAIL$$" $$run/sim.log; then \
	  echo "xcheck-bad: expected apb_pslverr alone to fail, got '$$(cat $$run/result.txt)'"; exit 1; fi; \
	echo "xcheck-bad: the flip-flop without its reset failed the check, as it must"
