# ============================================================================
# model.mk : build and run the Murphi protocol models
# ============================================================================

MODEL_NAMES   := elm_messages elm_pipeline
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -pthread

.PHONY: model model-clean

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# ============================================================================
# Verifier build
# ============================================================================

$(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, install it with: apt-get install -y rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# ============================================================================
# Run
# ============================================================================

# A verifier stopped by the timeout still prints its summary, so the exit
# code decides and the log is kept only for a clean, complete run.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@echo "model $*: running, limit $(MODEL_TIMEOUT) s"
	@timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  sed -n '/error trace for/,/^Startstate/p' $@.run; echo "model $*: FAIL, see $@.run"; exit 1; fi
	@grep -h "states, " $@.run | sed 's/^[[:space:]]*/model $*: /'
	@mv $@.run $@

model-clean:
	rm -rf $(MODEL_BUILD)
