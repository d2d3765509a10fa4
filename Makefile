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

# Own checks: floorplan, SLVT share, scan shift, reset simulations, link reset
-include tools/sim.mk
-include scripts/checks.mk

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
      check-reset check-reset-bad check-slvt check-slvt-bad check-link-reset check-link-reset-bad
	@echo "test: 13 passed, 0 failed"

# ----------------------------------------------------------------------------
# Sign-off: every stage to GDS and views, the sign-off command, own checks
# ----------------------------------------------------------------------------

SIGNOFF_JOBS := 8
SIGNOFF_OUT  := $(BUILD)/signoff/whole
SIGNOFF_LOG  := $(BUILD)/signoff/whole_log.txt

# make signoff RECORD=1 also writes the run's figures into runs/signoff.csv,
# which is then committed, after a change that moves them
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(RECORD),--record)

# The whole run builds the base and the shrink from it, with the views of
# both. The sign-off command judges the two in parallel, each into a folder
# of its own with its log outside it, since the command empties that folder
# first. The own checks run on both final designs whatever the command gave,
# and only SIGNOFF PASS on both counts as a pass.
.PHONY: signoff
signoff: gds shrink views $(CHECKS)/cells/models.f $(SHRINK_BASE)
	@mkdir -p $(dir $(SIGNOFF_LOG)) $(dir $(SHRINK_SIGNOFF_LOG))
	@status=0; \
	echo "== sign-off command on the base, log in $(SIGNOFF_LOG)"; \
	echo "== sign-off command on the shrink, log in $(SHRINK_SIGNOFF_LOG)"; \
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) < /dev/null > $(SIGNOFF_LOG) 2>&1 & base_job=$$!; \
	signoff run $(SHRINK_CFG) $(SIGNOFF_FLAGS) --out $(SHRINK_SIGNOFF_OUT) < /dev/null > $(SHRINK_SIGNOFF_LOG) 2>&1 & shrink_job=$$!; \
	wait $$base_job || status=1; \
	wait $$shrink_job || status=1; \
	for log in $(SIGNOFF_LOG) $(SHRINK_SIGNOFF_LOG); do \
	  grep -E '^SIGNOFF [A-Z]+' $$log | tail -1 || tail -5 $$log; \
	  grep -q '^SIGNOFF PASS' $$log || status=1; \
	done; \
	echo "== own checks of the base"; \
	$(final_checks) || status=1; \
	echo "== own checks of the shrink"; \
	$(MAKE) --no-print-directory check-shrink || status=1; \
	$(MAKE) --no-print-directory check-shrink-bad || status=1; \
	if [ $$status = 0 ]; then echo "signoff: passed"; else echo "signoff: failed"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
