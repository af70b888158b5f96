# Protocol models

MODEL_NAMES      := lsu_messages lsu_pipeline
MODEL_BUILD      := build/model
MODEL_THREADS    := 2
MODEL_TIME_LIMIT := 300

# The message model has no clock, so a state without enabled rules is a
# deadlock. The pipeline model always has a clock edge to take, and finds a
# deadlock with its own count of cycles without progress.
MODEL_DEADLOCK_lsu_messages := stuck
MODEL_DEADLOCK_lsu_pipeline := off

.PHONY: model model-tools

model-tools:
	@if ! command -v rumur >/dev/null 2>&1; then \
	  echo "model: installing rumur"; \
	  apt-get update && apt-get install -y rumur; \
	fi
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not available"; exit 1; }

$(MODEL_BUILD)/%.c: model/murphi/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@"
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --counterexample-trace full --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run every checker and fail on an error, a deadlock, a crash or a time-out
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: checking $$name (log in $$log)"; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -a -E '^[[:space:]]*[0-9]+ states, ' $$log | tr -s ' \t' ' ' || true); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, ran past $(MODEL_TIME_LIMIT) s"; \
	    failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -a -q 'No error found' $$log; then \
	    echo "model: $$name FAILED (exit $$status)"; \
	    grep -a -A2 'error trace for' $$log | tail -1 || true; \
	    failed=1; \
	  else \
	    echo "model: $$name passed in $$seconds s:$$states"; \
	  fi; \
	done; \
	exit $$failed
