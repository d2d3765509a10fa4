# ============================================================================
# Makefile : Iriomote-MMU build, flow and checks
# ============================================================================

TOP         := iriomote_mmu
BUILD       := build
FLOW        := $(BUILD)/flow
NUM_WALKERS ?= 9
SIGNOFF_CFG := signoff/iriomote_mmu.toml

.PHONY: all test model clean
all: test

# Tool commands and versions
-include tools/tools.mk

# Layout flow stages
-include flow/flow.mk
-include flow/views.mk

# Narrowed-outline revision, an ECO on the routed base
-include flow/shrink.mk

# 1.0 GHz core grade of the base, built in a folder of its own
-include flow/grade.mk

# Metal-only ECO trial on a copy of the routed base
-include flow/trial.mk

# Own checks: floorplan, SLVT share, scan shift, reset simulations, link reset,
# walk count proof, testbench at both core periods, replay bound
-include tools/sim.mk
-include scripts/checks.mk
-include scripts/spares.mk
-include scripts/walk_count.mk
-include scripts/bench_period.mk
-include scripts/replay_bound.mk

# Murphi models, run outside CI
-include model/model.mk

# ----------------------------------------------------------------------------
# CI: function checks, then the flow through placement
# ----------------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: function
function:
	signoff run $(SIGNOFF_CFG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

test: function ci-flow check-floorplan-bad check-floorplan-targets-bad check-scan check-scan-bad \
      check-reset check-reset-bad check-slvt check-slvt-bad check-link-reset check-link-reset-bad \
      check-walk-count check-walk-count-bad bench-period check-replay-bound check-replay-bound-bad \
      check-spares check-spares-bad
	@echo "test: 20 passed, 0 failed"

# ----------------------------------------------------------------------------
# Sign-off: every stage to GDS and views, the sign-off command, own checks
# ----------------------------------------------------------------------------

SIGNOFF_JOBS := 8
SIGNOFF_OUT  := $(BUILD)/signoff/whole
SIGNOFF_LOG  := $(BUILD)/signoff/whole_log.txt

# make signoff RECORD=1 also writes the run's figures into runs/signoff.csv,
# which is then committed, after a change that moves them. RELEASE=1 adds the
# release runs, each started as soon as two sign-off runs at a time allow
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(RECORD),--record)

# The whole run builds release 1.0's base, the shrink from it and the 1.0 GHz
# grade, with the views of each. The grade is built beside the base, its log
# in a file. The sign-off command judges the base and the shrink in parallel,
# then the grade, each into a folder of its own with its log outside it,
# since the command empties that folder first. Three runs at once took more
# than the machine's 47 GB, and each run's own process was killed. The own
# checks of the base and the shrink run while the grade is judged, those of
# the grade after it, whatever the command gave, and only SIGNOFF PASS on all
# three counts as a pass.
GRADE_BUILD_LOG := $(BUILD)/signoff/grade_build_log.txt

.PHONY: signoff signoff-builds
signoff-builds: $(CHECKS)/cells/models.f
	@mkdir -p $(dir $(GRADE_BUILD_LOG))
	@status=0; \
	echo "== 1.0 GHz grade built alongside, log in $(GRADE_BUILD_LOG)"; \
	$(grade_make) gds views-base < /dev/null > $(GRADE_BUILD_LOG) 2>&1 & grade_job=$$!; \
	$(MAKE) --no-print-directory gds shrink views-base views-shrink || status=1; \
	if wait $$grade_job; then \
	  grep -E "^worst|overflow|^after the hold|views read back" $(GRADE_BUILD_LOG); \
	else tail -20 $(GRADE_BUILD_LOG); status=1; fi; \
	exit $$status

signoff: signoff-builds
	@mkdir -p $(dir $(SIGNOFF_LOG)) $(dir $(SHRINK_SIGNOFF_LOG)) $(dir $(GRADE_SIGNOFF_LOG))
	@status=0; \
	echo "== sign-off command on the base, log in $(SIGNOFF_LOG)"; \
	echo "== sign-off command on the shrink, log in $(SHRINK_SIGNOFF_LOG)"; \
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) < /dev/null > $(SIGNOFF_LOG) 2>&1 & base_job=$$!; \
	signoff run $(SHRINK_CFG) $(SIGNOFF_FLAGS) --out $(SHRINK_SIGNOFF_OUT) < /dev/null > $(SHRINK_SIGNOFF_LOG) 2>&1 & shrink_job=$$!; \
	wait $$base_job || status=1; \
	wait $$shrink_job || status=1; \
	echo "== sign-off command on the 1.0 GHz grade, log in $(GRADE_SIGNOFF_LOG)"; \
	signoff run $(GRADE_CFG) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT) < /dev/null > $(GRADE_SIGNOFF_LOG) 2>&1 & grade_job=$$!; \
	$(if $(RELEASE),$(MAKE) --no-print-directory release-base & release_base_job=$$!;) \
	echo "== own checks of the base"; \
	$(final_checks) || status=1; \
	echo "== own checks of the shrink"; \
	$(MAKE) --no-print-directory check-shrink || status=1; \
	$(MAKE) --no-print-directory check-shrink-bad || status=1; \
	wait $$grade_job || status=1; \
	$(if $(RELEASE),$(MAKE) --no-print-directory release-shrink & release_shrink_job=$$!;) \
	$(if $(RELEASE),wait $$release_base_job || status=1;) \
	$(if $(RELEASE),$(MAKE) --no-print-directory release-grade & release_grade_job=$$!;) \
	echo "== own checks of the 1.0 GHz grade"; \
	$(grade_make) check-final || status=1; \
	$(if $(RELEASE),wait $$release_shrink_job || status=1; wait $$release_grade_job || status=1;) \
	for log in $(SIGNOFF_LOG) $(SHRINK_SIGNOFF_LOG) $(GRADE_SIGNOFF_LOG); do \
	  grep -E '^SIGNOFF [A-Z]+' $$log | tail -1 || tail -5 $$log; \
	  grep -q '^SIGNOFF PASS' $$log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "signoff: passed"; else echo "signoff: failed"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Release bars on what make signoff built and recorded
# ----------------------------------------------------------------------------

# The release run judges the same files at the release bars, where nothing
# may be open and the figures must match runs/signoff.csv. Each
# configuration has a target of its own, so that one can run beside another
# sign-off run; make release runs the base and the shrink together, then
# the grade.
RELEASE_NAMES := base shrink grade
release_cfg_base   := $(SIGNOFF_CFG)
release_cfg_shrink := $(SHRINK_CFG)
release_cfg_grade  := $(GRADE_CFG)
release_out = $(BUILD)/signoff/release_$(1)

.PHONY: release $(addprefix release-,$(RELEASE_NAMES))
$(addprefix release-,$(RELEASE_NAMES)): release-%:
	@mkdir -p $(BUILD)/signoff
	@echo "== release run of $*, log in $(call release_out,$*)_log.txt"
	@signoff run $(release_cfg_$*) --release -j $(SIGNOFF_JOBS) --out $(call release_out,$*) < /dev/null \
	  > $(call release_out,$*)_log.txt 2>&1; \
	grep -E '^SIGNOFF [A-Z]+' $(call release_out,$*)_log.txt | tail -1 || tail -5 $(call release_out,$*)_log.txt; \
	grep -q '^SIGNOFF PASS' $(call release_out,$*)_log.txt

release:
	@status=0; \
	$(MAKE) --no-print-directory release-base & base_job=$$!; \
	$(MAKE) --no-print-directory release-shrink & shrink_job=$$!; \
	wait $$base_job || status=1; \
	wait $$shrink_job || status=1; \
	$(MAKE) --no-print-directory release-grade || status=1; \
	if [ $$status = 0 ]; then echo "release: passed"; else echo "release: failed"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
