# ============================================================================
# model.mk  Murphi protocol model checks
# ============================================================================

MODEL_BUILD   := $(or $(BUILD),build)/model
MODEL_NAMES   := messages fence_pipe
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
$(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A verifier that reports an error, misses a cover or runs past the time
# limit fails the target.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.bin > $$log 2>&1; \
	  status=$$?; \
	  summary=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $$log | sed -E 's/^[[:space:]]+//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, not complete within $(MODEL_TIMEOUT) s ($$log)"; \
	    failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL, $$summary ($$log)"; \
	    grep -v 'states explored' $$log | grep -E -A2 'error trace for|not hit|violated'; \
	    failed=1; \
	  else \
	    echo "model $$name: pass, $$summary"; \
	  fi; \
	done; \
	exit $$failed
