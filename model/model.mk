# Murphi models of the slice protocol, checked with rumur outside CI

MODEL_BUILD := build/model
MODEL_NAMES := msc_messages msc_pipeline
MODEL_SECONDS := 300
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16
RUMUR := rumur

# The pipeline model spends a fixed request budget and then stops, so its
# end states are not deadlocks; the liveness property covers progress there.
RUMUR_FLAGS_msc_messages :=
RUMUR_FLAGS_msc_pipeline := --deadlock-detection off

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier that finds an error, runs out of time or prints no verdict fails.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: pass, $$states ($$seconds s wall)"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MODEL_SECONDS) s"; status=1; \
	  else \
	    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; \
	    grep -A 2 'error trace for' $(MODEL_BUILD)/$$name.log; status=1; \
	  fi; \
	done; \
	exit $$status
