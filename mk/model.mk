# Protocol models

MODEL_DIR := build/model
MODEL_NAMES := messages completion_pipeline
MODEL_FAULTS := $(basename $(notdir $(wildcard tests/faults/*.patch)))
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-fault model-tool

# Install the checker when missing
model-tool:
	@command -v rumur >/dev/null || { echo "model: installing rumur"; apt-get install -y rumur; }
	@command -v rumur >/dev/null

# Generate, compile and run each model, which must end without an error
model: model-tool
	@mkdir -p $(MODEL_DIR)
	@set -e; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name: generating"; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$name.c models/$$name.m; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c; \
	  echo "model $$name: checking"; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -E "states, [0-9]+ rules fired" $(MODEL_DIR)/$$name.log | sed "s/^[[:space:]]*/model $$name: /"; \
	  echo "model $$name: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -E "failed|violated|deadlock|error" $(MODEL_DIR)/$$name.log | head -5; \
	    echo "model $$name: FAIL (status $$status, log $(MODEL_DIR)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  echo "model $$name: pass"; \
	done

# Run each seeded fault, which the model must catch with its own message
model-fault: model-tool
	@mkdir -p $(MODEL_DIR)
	@set -e; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%.*}; \
	  patch_file=tests/faults/$$fault.patch; \
	  expect=$$(sed -n 's/^Expect: //p' $$patch_file); \
	  echo "fault $$fault: applying to models/$$name.m"; \
	  patch --quiet --output=- models/$$name.m < $$patch_file > $(MODEL_DIR)/$$fault.m; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$fault.c $(MODEL_DIR)/$$fault.m; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$fault $(MODEL_DIR)/$$fault.c; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$fault > $(MODEL_DIR)/$$fault.log 2>&1 || status=$$?; \
	  if [ -z "$$expect" ] || [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF "$$expect" $(MODEL_DIR)/$$fault.log; then \
	    echo "fault $$fault: FAIL, not caught (status $$status, log $(MODEL_DIR)/$$fault.log)"; \
	    exit 1; \
	  fi; \
	  echo "fault $$fault: caught ($$expect)"; \
	done
