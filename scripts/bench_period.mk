# ============================================================================
# bench_period.mk : testbench runs at both core clock periods
# ============================================================================

BENCH_RUNS      := $(BUILD)/bench_period
BENCH_TOP       := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIODS   ?= 1.111 1.000
BENCH_CI_PERIOD ?= 1.000

# Runs of design.json that CI takes at 1.000 ns: those holding a lone reset
# case, and the workload, which carries the most walks across the AXI link
BENCH_CI_TESTS  := workload core_reset noc_reset link_reset_skew

.PHONY: bench-period bench-periods

# ----------------------------------------------------------------------------
# Bench binary
# ----------------------------------------------------------------------------

# The kit's SRAM models OR each write into the old word. The copies write
# the word itself, as the SRAMs do.
$(BENCH_RUNS)/models/fakeram.v: $(SRAM_MODELS)
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $(SRAM_MODELS) > $@
	@test $$(grep -c 'mem\[addr_in\] <= (wd_in);' $@) -eq 2 || { echo "SRAM write not found in $(SRAM_MODELS)"; exit 1; }

bench_sources = $(BENCH_RUNS)/models/fakeram.v $(foreach model,$(SEQ_MODEL) $(GATE_MODELS),$(call sim_library,$(model))) \
  $(RTL_FILES) $(BENCH_FILES)

$(BENCH_RUNS)/obj/$(BENCH_TOP): $(BENCH_RUNS)/models/fakeram.v $(RTL_FILES) $(BENCH_FILES) design.json tools/sim.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	$(call sim_build,$(BENCH_TOP),$(@D),$(bench_sources)) > $(BENCH_RUNS)/build_log.txt 2>&1 \
	  || { tail -20 $(BENCH_RUNS)/build_log.txt; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run's plusargs come from design.json, one entry a line, with
# +period_ns first so that it is the period in force. A run passes when it
# exits 0, prints no BENCH FAIL and prints BENCH PASS last.
#   $(call bench_runs,PERIODS,FOLDER,TESTS)    TESTS empty: every run
bench_plusargs = python3 -c 'import json, sys; \
  tests = set(sys.argv[1:]); \
  [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"] \
   if not tests or tests & set(entry.split()[0].split("=", 1)[1].split(","))]' $(1)

bench_runs = rm -rf $(2) && mkdir -p $(2) && ( status=0; runs=0; \
  for period in $(1); do \
    while read -r plusargs; do \
      name=$$(echo $$plusargs | sed 's/+//g; s/ /,/g'); \
      log="$(2)/$$name.period_$$period.log"; \
      start=$$(date +%s.%N); \
      $(call sim_binary,$(BENCH_TOP),$(BENCH_RUNS)/obj) +period_ns=$$period $$plusargs > "$$log" 2>&1 < /dev/null; \
      code=$$?; \
      seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
      last=$$(grep -v '^- ' "$$log" | grep -v '^$$' | tail -1); \
      if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log"; then verdict=PASS; \
      else verdict=FAIL; status=1; fi; \
      runs=$$((runs + 1)); \
      printf '%-5s %s ns  %5.1f s  %s\n' $$verdict $$period $$seconds "$$name"; \
      [ $$verdict = PASS ] || grep -m 3 'BENCH FAIL' "$$log" | sed 's/^/      /'; \
    done < <($(call bench_plusargs,$(3))); \
  done; \
  [ $$runs -gt 0 ] || { echo "no bench run selected"; status=1; }; \
  exit $$status )

bench-period: SHELL := /bin/bash
bench-period: $(BENCH_RUNS)/obj/$(BENCH_TOP)
	@$(call bench_runs,$(BENCH_CI_PERIOD),$(BENCH_RUNS)/ci,$(BENCH_CI_TESTS))

bench-periods: SHELL := /bin/bash
bench-periods: $(BENCH_RUNS)/obj/$(BENCH_TOP)
	@$(call bench_runs,$(BENCH_PERIODS),$(BENCH_RUNS)/all,)
