# Model checking of the record protocol (make model)

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_BUILD := build/model
MODEL_NAMES := trm_messages trm_pipeline

# The pipeline model has a clock that always fires, so it checks for
# deadlock with its own stall counter instead of the checker's test.
model_deadlock_trm_messages := stuttering
model_deadlock_trm_pipeline := off

.PHONY: model $(MODEL_NAMES:%=model-%) model-tools
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# One checker at a time, since each takes $(MODEL_THREADS) threads.
.NOTPARALLEL: model

model: $(MODEL_NAMES:%=model-%)

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found" >&2; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(model_deadlock_$*) --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c | model-tools
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Passes only on a clean exit that also printed the checker's verdict, so a
# crash, a time-out or a changed message format fails.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	@rm -f $(MODEL_BUILD)/$*.pass
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(MODEL_TIME_LIMIT) s" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -E -A3 'failed|deadlock|Error|error' $(MODEL_BUILD)/$*.log | head -20 >&2; \
	  echo "model $*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log) || { \
	  echo "model $*: FAIL, no state count in the log" >&2; exit 1; }; \
	echo "model $*: PASS,$$summary"; \
	touch $(MODEL_BUILD)/$*.pass
