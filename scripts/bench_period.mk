# ============================================================================
# bench_period.mk : testbench runs at both core clock periods
# ============================================================================

# Bench sources, from design.json
design_field = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); print(" ".join(value) if isinstance(value, list) else value)')

BENCH_TOP       := $(call design_field,["bench"]["top"])
BENCH_FILES     ?= $(call design_field,["bench"]["files"])
BENCH_TIMESCALE := $(call design_field,["bench"]["timescale"])
BENCH_RTL       := $(call design_field,["files"])

BENCH_RUNS      := $(BUILD)/bench_period
BENCH_MODELS    := $(BUILD)/bench_models
BENCH_SRAMS     := $(addprefix $(BENCH_MODELS)/,$(notdir $(SRAM_MODELS)))

# Period and NoC phase of each pass, as PERIOD:PHASE. At 1.000 ns the NoC
# clock keeps its phase to the core clock for the whole run, so those runs
# are repeated at five phases 0.2 ns apart.
BENCH_PHASES    := 0.037 0.237 0.437 0.637 0.837
BENCH_PASSES    ?= 1.111:0.237 $(addprefix 1.000:,$(BENCH_PHASES))
BENCH_CI_PASSES ?= $(addprefix 1.000:,$(BENCH_PHASES))

# Runs of design.json that CI takes at 1.000 ns: those holding a lone reset
# case, and the workload, which carries the most walks across the AXI link
BENCH_CI_TESTS  := workload core_reset noc_reset link_reset_skew

.PHONY: bench-period bench-periods

# ----------------------------------------------------------------------------
# Bench binary
# ----------------------------------------------------------------------------

# The kit's SRAM models OR each written word into the old one, so a fill or
# a sweep could never clear a bit. The benches read copies that write the
# word as given, as the SRAMs do.
$(BENCH_MODELS)/%.v: $(CELL_MODELS)/%.v
	@mkdir -p $(@D)
	@sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' $< > $@
	@if cmp -s $< $@; then echo "the OR write was not found in $<"; rm -f $@; exit 1; fi

bench_sources = $(BENCH_SRAMS) $(foreach model,$(SEQ_MODEL) $(GATE_MODELS),$(call sim_library,$(model))) \
  $(RTL_FILES) $(BENCH_FILES)

$(BENCH_RUNS)/obj/$(BENCH_TOP): $(BENCH_SRAMS) $(RTL_FILES) $(BENCH_FILES) design.json tools/sim.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	$(call sim_build,$(BENCH_TOP),$(@D),$(bench_sources)) > $(BENCH_RUNS)/build_log.txt 2>&1 \
	  || { tail -20 $(BENCH_RUNS)/build_log.txt; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run's plusargs come from design.json, one entry a line, with
# +period_ns and +noc_phase_ns first so that they are the ones in force. A
# run passes when it exits 0, prints no BENCH FAIL and prints BENCH PASS last.
#   $(call bench_runs,PASSES,FOLDER,TESTS)    TESTS empty: every run
bench_plusargs = python3 -c 'import json, sys; \
  tests = set(sys.argv[1:]); \
  [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"] \
   if not tests or tests & set(entry.split()[0].split("=", 1)[1].split(","))]' $(1)

bench_runs = rm -rf $(2) && mkdir -p $(2) && ( status=0; runs=0; \
  for pass in $(1); do \
    period=$$(echo $$pass | cut -d: -f1); phase=$$(echo $$pass | cut -d: -f2); \
    while read -r plusargs; do \
      name=$$(echo $$plusargs | sed 's/+//g; s/ /,/g'); \
      log="$(2)/$$name.period_$$period.phase_$$phase.log"; \
      start=$$(date +%s.%N); \
      $(call sim_binary,$(BENCH_TOP),$(BENCH_RUNS)/obj) +period_ns=$$period +noc_phase_ns=$$phase $$plusargs \
        > "$$log" 2>&1 < /dev/null; \
      code=$$?; \
      seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
      last=$$(grep -v '^- ' "$$log" | grep -v '^$$' | tail -1); \
      if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log"; then verdict=PASS; \
      else verdict=FAIL; status=1; fi; \
      runs=$$((runs + 1)); \
      printf '%-5s %s ns  phase %s ns  %5.1f s  %s\n' $$verdict $$period $$phase $$seconds "$$name"; \
      [ $$verdict = PASS ] || grep -m 3 'BENCH FAIL' "$$log" | sed 's/^/      /'; \
    done < <($(call bench_plusargs,$(3))); \
  done; \
  [ $$runs -gt 0 ] || { echo "no bench run selected"; status=1; }; \
  echo "$$runs runs"; \
  exit $$status )

bench-period: SHELL := /bin/bash
bench-period: $(BENCH_RUNS)/obj/$(BENCH_TOP)
	@$(call bench_runs,$(BENCH_CI_PASSES),$(BENCH_RUNS)/ci,$(BENCH_CI_TESTS))

bench-periods: SHELL := /bin/bash
bench-periods: $(BENCH_RUNS)/obj/$(BENCH_TOP)
	@$(call bench_runs,$(BENCH_PASSES),$(BENCH_RUNS)/all,)
