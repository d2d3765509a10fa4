# ============================================================================
# replay_bound.mk : replay bound held in every bench run
# ============================================================================

REPLAY_BOUND := $(BUILD)/checks/replay_bound

.PHONY: check-replay-bound check-replay-bound-bad

REPLAY_CHECKER  := tb/replay_bound_check.sv
BENCH_PORTS     := $(shell sed -n 's/.*NUM_PORTS *= *\([0-9]*\);.*/\1/p' rtl/mmu_pkg.sv)

# ----------------------------------------------------------------------------
# Bench runs with the checker bound into every port
# ----------------------------------------------------------------------------

# The sign-off bench may not reach inside the design and its netlist runs
# have no xl_port, so the checker is compiled here beside the bench. Each
# plusargs entry of design.json is a run of its own at the bench's default
# period. A run passes with BENCH PASS, a figure line from every port, no
# checker error and no miss left waiting.
#   $(call replay_bound_runs,RTL FILES,FOLDER,TEST FILTER)
replay_bound_runs = rm -rf $(2) && mkdir -p $(2) && ( status=0; \
  python3 -c 'import json; print("\n".join(entry for entry in json.load(open("design.json"))["bench"]["plusargs"] if "$(3)" in entry))' \
    > $(2)/plusargs.txt || exit 1; \
  test -s $(2)/plusargs.txt || { echo "no bench run matches '$(3)'"; exit 1; }; \
  while read -r plusargs; do \
    name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/_/g'); \
    run_status=0; \
    $(call sim_run,$(BENCH_TOP),$(sim_zero_start) $(call sim_timescale,$(BENCH_TIMESCALE)) \
      $(foreach model,$(SEQ_MODEL) $(GATE_MODELS),$(call sim_library,$(model))) $(BENCH_SRAMS) $(1) $(BENCH_FILES) \
      $(REPLAY_CHECKER) $$plusargs) < /dev/null > $(2)/$$name.log 2>&1 || run_status=$$?; \
    python3 scripts/replay_bound_summary.py $(2)/$$name.log "$$name" $$run_status $(BENCH_PORTS) || status=1; \
  done < $(2)/plusargs.txt; \
  exit $$status )

check-replay-bound: $(BENCH_SRAMS) $(BENCH_RTL) $(BENCH_FILES) $(REPLAY_CHECKER)
	@$(call replay_bound_runs,$(BENCH_RTL),$(REPLAY_BOUND)/runs,)

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------

# The patched copy keeps a freed entry from the head for one cycle, so a
# replay that nothing else holds ends one cycle past the bound. The bench
# cannot see this at the ports, and the run that holds the bench's own
# replay case must fail on the checker's cycle count.
REPLAY_BOUND_BAD     := $(REPLAY_BOUND)/bad
REPLAY_BOUND_BAD_RUN := replay_starvation

check-replay-bound-bad: $(BENCH_SRAMS) $(BENCH_RTL) $(BENCH_FILES) $(REPLAY_CHECKER) tests/cases/replay_bound_bad.patch
	@rm -rf $(REPLAY_BOUND_BAD)
	@mkdir -p $(REPLAY_BOUND_BAD)/copy
	@cp -r rtl $(REPLAY_BOUND_BAD)/copy/
	@patch -s -p1 -d $(REPLAY_BOUND_BAD)/copy < tests/cases/replay_bound_bad.patch
	@if $(call replay_bound_runs,$(addprefix $(REPLAY_BOUND_BAD)/copy/,$(BENCH_RTL)),$(REPLAY_BOUND_BAD)/runs,$(REPLAY_BOUND_BAD_RUN)); then \
	  echo "the replay bound check passed a port that holds an entry back"; exit 1; \
	elif grep -q 'REPLAY BOUND FAIL.*cycles have counted since' $(REPLAY_BOUND_BAD)/runs/*.log; then \
	  echo "the replay bound check failed the port that holds an entry back, as it must"; \
	else echo "the replay bound check stopped without a verdict on the bound"; exit 1; fi
