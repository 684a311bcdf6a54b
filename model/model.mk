# Murphi models of the register crossing and the bank engine (make model)

MODEL_DIR := build/model
MODEL_NAMES := crossing bank
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Every state of the crossing model can idle, so its progress is checked by
# its liveness properties instead of the stutter check.
MODEL_OPTIONS_crossing := --deadlock-detection off
MODEL_OPTIONS_bank :=

.PHONY: model $(MODEL_NAMES:%=model-%)
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off $(MODEL_OPTIONS_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A model passes only when its verifier exits cleanly, reports no error and
# ends within the time limit.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E 'states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log | tail -n 1; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, ran past $(MODEL_TIME_LIMIT) s"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -E 'failed|violated|deadlock' $(MODEL_DIR)/$*.log | head -n 5; \
	  echo "model $*: FAIL after $$seconds s, trace in $(MODEL_DIR)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model $*: PASS in $$seconds s"
