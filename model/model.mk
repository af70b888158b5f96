# Protocol models

MODEL_NAMES      := lsu_messages lsu_messages_unmapped \
                    lsu_pipeline lsu_pipeline_pairs lsu_pipeline_evict lsu_pipeline_unmapped \
                    lsu_pipeline_three
MODEL_BUILD      := build/model
MODEL_THREADS    := 2
MODEL_TIME_LIMIT := 300

# The message model has no clock, so a state without enabled rules is a
# deadlock. The pipeline model always has a clock edge to take, and finds a
# deadlock with its own count of cycles without progress.
MODEL_DEADLOCK_lsu_messages           := stuck
MODEL_DEADLOCK_lsu_messages_unmapped  := stuck
MODEL_DEADLOCK_lsu_pipeline           := off
MODEL_DEADLOCK_lsu_pipeline_pairs     := off
MODEL_DEADLOCK_lsu_pipeline_evict     := off
MODEL_DEADLOCK_lsu_pipeline_unmapped  := off
MODEL_DEADLOCK_lsu_pipeline_three     := off

# Further sizes of both models, as changes to their constants
MODEL_SIZE_lsu_messages_unmapped := UNMAPPED_LINE=true READ_ERRORS=0
MODEL_SIZE_lsu_pipeline_pairs    := LOAD_SLOTS=2 READ_ERRORS=0
MODEL_SIZE_lsu_pipeline_evict    := PRELOAD_VICTIM=true READ_ERRORS=0 AGES=3
MODEL_SIZE_lsu_pipeline_unmapped := UNMAPPED_LINE=true READ_ERRORS=0
MODEL_SIZE_lsu_pipeline_three    := OPERATIONS=3 READ_ERRORS=0

.PHONY: model model-tools

# Keep the derived models and their C, which the traces refer to
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_NAMES)) $(addsuffix .c,$(MODEL_NAMES)))

model-tools:
	@if ! command -v rumur >/dev/null 2>&1; then \
	  echo "model: installing rumur"; \
	  apt-get update && apt-get install -y rumur; \
	fi
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not available"; exit 1; }

$(MODEL_BUILD)/%.m: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# Derive a size and fail if a constant was not found
define derive-model
@mkdir -p $(MODEL_BUILD)
@echo "model: deriving $@ ($(MODEL_SIZE_$(basename $(notdir $@))))"
sed $(foreach setting,$(MODEL_SIZE_$(basename $(notdir $@))),-e 's/^  $(word 1,$(subst =, ,$(setting))): .*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/') $< > $@.tmp
@for setting in $(MODEL_SIZE_$(basename $(notdir $@))); do \
  grep -q "^  $${setting%%=*}: $${setting#*=};" $@.tmp || { echo "model: constant $${setting%%=*} not found"; rm -f $@.tmp; exit 1; }; \
done
mv $@.tmp $@
endef

$(MODEL_BUILD)/lsu_messages_%.m: model/murphi/lsu_messages.m
	$(derive-model)

$(MODEL_BUILD)/lsu_pipeline_%.m: model/murphi/lsu_pipeline.m
	$(derive-model)

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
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
