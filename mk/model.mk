# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_NAMES := fss_messages fss_bank_pipeline
MODEL_BINS := $(MODEL_NAMES:%=$(MODEL_DIR)/%)

# The pipeline model's clock rule is always enabled and an idle bank repeats its
# state, so only a state without any rule counts as a deadlock there. Its
# liveness properties check progress.
MODEL_FLAGS_fss_messages :=
MODEL_FLAGS_fss_bank_pipeline := --deadlock-detection stuck

.PHONY: model
model: $(MODEL_BINS)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name on $(MODEL_THREADS) threads"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, no result within $(MODEL_TIME_LIMIT) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -A2 "error trace for" $(MODEL_DIR)/$$name.log | tail -n 1; \
	    echo "model: $$name FAILED (exit $$status), trace in $(MODEL_DIR)/$$name.log"; failed=1; \
	  else \
	    echo "model: $$name passed in $$seconds s, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$$name.log)"; \
	  fi; \
	done; \
	exit $$failed

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<
