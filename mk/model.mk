# MURPHI MODELS
# Each model is translated by rumur, compiled and run. A verifier that reports an error,
# fails to finish within MODEL_TIMEOUT seconds or prints no result fails the target.
MODEL_DIR := build/model
MODEL_NAMES := segment bank
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 600
RUMUR ?= rumur
MODEL_CC ?= cc

# A deadlock is caught by the liveness property of each model, which also covers the
# final state, so rumur's own deadlock check is off.
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off \
	--set-capacity 1000000000 --deadlock-detection off

.PHONY: model model-tools
.PRECIOUS: $(MODEL_DIR)/%.c

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "make model: rumur was not found. It is the Debian package rumur (apt-get install rumur)." >&2; \
	  exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { \
	  echo "make model: no C compiler ($(MODEL_CC)) was found." >&2; \
	  exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%_check: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

model: model-tools $(MODEL_NAMES:%=$(MODEL_DIR)/%_check)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model $$name: running, log in $$log"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$${name}_check > $$log 2>&1; \
	  code=$$?; \
	  grep -E "states, .* rules fired" $$log | tail -n 1; \
	  if [ $$code -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "model $$name: PASS"; \
	  else \
	    if [ $$code -eq 124 ]; then echo "model $$name: timed out after $(MODEL_TIMEOUT) s"; fi; \
	    grep -A2 "error trace for" $$log | sed -n 3p; \
	    echo "model $$name: FAIL (exit $$code)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
