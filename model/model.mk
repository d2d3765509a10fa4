# ============================================================================
# model.mk : build and run the Murphi models
# ============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS := 4
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck

# Runs of make model
MODEL_RUNS := protocol pipeline pipeline_place pipeline_invalidate pipeline_live pipeline_four

# Pipeline variants, as constants changed in a copy of model/pipeline.m
pipeline_place_set      := BUDGET_BY_PLACE=1
pipeline_invalidate_set := BUDGET_BY_PLACE=1 REPLAYS=3 INVALIDATES=1
pipeline_live_set       := CHECK_BOUND=0 CHECK_LIVENESS=1 REPLAYS=4 INVALIDATES=1
pipeline_four_set       := ENTRIES=4 REPLAYS=3 BUDGET_BY_PLACE=1
pipeline_lowest_set     := REPLAY_RULE=RULE_LOWEST

# The design's four entries at six places, which runs out of time and is
# kept out of make model
pipeline_four_full_set  := ENTRIES=4 BUDGET_BY_PLACE=1

# Hazard variants, each expected to fail
PROTOCOL_HAZARDS := 1 2 3 4
PIPELINE_HAZARDS := 1 2 3 4 5 6 7
pipeline_hazard_set := ENTRIES=4 REPLAYS=3 BUDGET_BY_PLACE=1

BOUND_FAILED := invariant "a waiting miss is replayed within its budget of entry frees" failed

.PHONY: model model-hazards model-old-replay

model: $(addprefix model-,$(MODEL_RUNS))

$(MODEL_DIR):
	mkdir -p $@

# Copy $(1) to $(2) with the constants NAME=VALUE of $(3), failing on a
# name that the model does not hold
define model_set
cp $(1) $(2).tmp; \
for setting in $(3); do \
  constant=$${setting%%=*}; value=$${setting#*=}; \
  sed -i "s/^\(  $$constant *: *\)[A-Z_0-9]*;/\1$$value;/" $(2).tmp; \
  grep -q "^  $$constant *: *$$value;" $(2).tmp || { echo "$(2): no constant $$constant"; exit 1; }; \
done; \
mv $(2).tmp $(2)
endef

define model_build
$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(2).c $(1)
$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
endef

$(MODEL_DIR)/protocol.m $(MODEL_DIR)/pipeline.m: $(MODEL_DIR)/%.m: model/%.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/pipeline%.m: model/pipeline.m | $(MODEL_DIR)
	@test "$(origin pipeline$*_set)" = file || { echo "no pipeline variant pipeline$*"; exit 1; }
	$(call model_set,$<,$@,$(pipeline$*_set))

# Each verifier must report no error within five minutes
model-%: $(MODEL_DIR)/%.m
	$(call model_build,$<,$*)
	timeout 300 $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { grep -A2 "error trace for" $(MODEL_DIR)/$*.log; tail -8 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	echo "$*: $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1)"

# The replay rule before the queue must break the bound on a waiting miss
model-old-replay: $(MODEL_DIR)/pipeline_lowest.m
	$(call model_build,$<,pipeline_lowest)
	if timeout 300 $(MODEL_DIR)/pipeline_lowest > $(MODEL_DIR)/pipeline_lowest.log 2>&1; then \
	  echo "old replay rule: no counterexample"; \
	  exit 1; \
	fi
	grep -q '$(BOUND_FAILED)' $(MODEL_DIR)/pipeline_lowest.log
	echo "old replay rule: bound broken after $$(grep -c '^Rule .* fired\.$$' $(MODEL_DIR)/pipeline_lowest.log) cycles," \
	  "$$(grep -A2 'State Space Explored' $(MODEL_DIR)/pipeline_lowest.log | tail -1)"

# The plan's rules removed one at a time; every variant must fail, and
# every variant is run before the target fails
model-hazards: | $(MODEL_DIR)
	set -e; \
	missed=""; \
	for variant in $(addprefix protocol:,$(PROTOCOL_HAZARDS)) $(addprefix pipeline:,$(PIPELINE_HAZARDS)); do \
	  name=$${variant%%:*}; \
	  number=$${variant##*:}; \
	  stem=$(MODEL_DIR)/$${name}_hazard$$number; \
	  settings="HAZARD=$$number"; \
	  if [ $$name = pipeline ]; then settings="$$settings $(pipeline_hazard_set)"; fi; \
	  $(call model_set,model/$$name.m,$$stem.m,$$settings); \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$stem.c $$stem.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$stem $$stem.c -lpthread; \
	  if timeout 300 $$stem > $$stem.log 2>&1; then \
	    echo "$$name hazard $$number: no counterexample," \
	      "$$(grep -A2 'State Space Explored' $$stem.log | tail -1)"; \
	    missed="$$missed $$name:$$number"; \
	  elif grep -q "error trace" $$stem.log; then \
	    echo "$$name hazard $$number: $$(grep -m1 -A2 'error trace' $$stem.log | tail -1)," \
	      "$$(grep -A2 'State Space Explored' $$stem.log | tail -1)"; \
	  else \
	    echo "$$name hazard $$number: no result within five minutes"; \
	    missed="$$missed $$name:$$number"; \
	  fi; \
	done; \
	test -z "$$missed" || { echo "hazards without a counterexample:$$missed"; exit 1; }
