# ============================================================================
# model.mk : build and run the Murphi models
# ============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_NAMES   := protocol pipeline
MODEL_THREADS := 4
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck

# Hazard variants, each expected to fail
PROTOCOL_HAZARDS := 1 2 3 4
PIPELINE_HAZARDS := 1 2 3 4

.PHONY: model model-hazards $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_DIR):
	mkdir -p $@

# Each verifier must report no error within five minutes
$(addprefix model-,$(MODEL_NAMES)): model-%: model/%.m | $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout 300 $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log

# The plan's rules removed one at a time; every variant must fail
model-hazards: | $(MODEL_DIR)
	set -e; \
	for variant in $(addprefix protocol:,$(PROTOCOL_HAZARDS)) $(addprefix pipeline:,$(PIPELINE_HAZARDS)); do \
	  name=$${variant%%:*}; \
	  number=$${variant##*:}; \
	  stem=$(MODEL_DIR)/$${name}_hazard$$number; \
	  sed "s/^  HAZARD *: 0;/  HAZARD : $$number;/" model/$$name.m > $$stem.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$stem.c $$stem.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$stem $$stem.c -lpthread; \
	  if timeout 300 $$stem > $$stem.log 2>&1; then \
	    echo "$$name hazard $$number: no counterexample"; \
	    exit 1; \
	  fi; \
	  grep -q "error trace" $$stem.log; \
	  echo "$$name hazard $$number: $$(grep -m1 -A2 'error trace' $$stem.log | tail -1)"; \
	done
