# Testbench runs in the simulator

TB_BUILD  := $(BUILD)/tb
TB_LIST   := tb/bench.f
TB_TOP    := lsu_tb
TB_PERIOD := +period_ns=1.111
TB_TESTS  := workload latency conflict forward miss evict full axi_error reset_core reset_apb random
TB_THREADS := 3

# Plusargs of each run, as the bench list in design.json gives them
TB_ARGS_random := +seed=1
tb_args = +test=$(1) $(TB_ARGS_$(1)) $(TB_PERIOD)

TB_SOURCES := $(shell cat $(TB_LIST) 2>/dev/null)
TB_BINARY  := $(TB_BUILD)/verilator/V$(TB_TOP)

.PHONY: bench bench-verilator bench-one

# Four-state runs, one simulator call each
bench:
	@mkdir -p $(TB_BUILD)/poppy
	@failed=0; \
	for test in $(TB_TESTS); do \
	  if poppy sim -f $(TB_LIST) --top $(TB_TOP) --timescale 1ns/1ps --threads 1 \
	       --build-threads $(TB_THREADS) --cache $(TB_BUILD)/poppy/cache \
	       $(call tb_args,$$test) > $(TB_BUILD)/poppy/$$test.log 2>&1 \
	     && [ "$$(grep -v '^- ' $(TB_BUILD)/poppy/$$test.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $(TB_BUILD)/poppy/$$test.log; then \
	    echo "bench: $$test pass"; \
	  else \
	    echo "bench: $$test FAIL, see $(TB_BUILD)/poppy/$$test.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Two-state runs through the simulator's Verilator front end
$(TB_BINARY): $(TB_LIST) $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/verilator
	poppy verilate --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -f $(TB_LIST) --top-module $(TB_TOP) \
	  -Mdir $(TB_BUILD)/verilator > $(TB_BUILD)/verilator/build.log 2>&1

bench-verilator: $(TB_BINARY)
	@failed=0; \
	for test in $(TB_TESTS); do \
	  start=$$(date +%s%N); \
	  $(TB_BINARY) $(call tb_args,$$test) > $(TB_BUILD)/verilator/$$test.log 2>&1; \
	  status=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(TB_BUILD)/verilator/$$test.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $(TB_BUILD)/verilator/$$test.log; then \
	    echo "bench-verilator: $$test pass in $$elapsed ms"; \
	  else \
	    echo "bench-verilator: $$test FAIL in $$elapsed ms, see $(TB_BUILD)/verilator/$$test.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# One run in both simulators: make bench-one TEST=miss
bench-one: $(TB_BINARY)
	@test -n "$(TEST)" || (echo "bench-one: set TEST to one of $(TB_TESTS)"; exit 1)
	$(TB_BINARY) $(call tb_args,$(TEST)) | tee $(TB_BUILD)/verilator/$(TEST).log
	poppy sim -f $(TB_LIST) --top $(TB_TOP) --timescale 1ns/1ps --threads 1 \
	  --build-threads $(TB_THREADS) --cache $(TB_BUILD)/poppy/cache \
	  $(call tb_args,$(TEST)) | tee $(TB_BUILD)/poppy/$(TEST).log
