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

# The whole run writes to a folder of its own, since CI's runs and runs by
# hand use the default one, and its log lies outside it because the command
# empties that folder first. The own checks run on the final design whatever
# the command gave, and only SIGNOFF PASS counts as a pass.
.PHONY: signoff
signoff: gds views $(CHECKS)/cells/models.f
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@status=0; \
	echo "== sign-off command, log in $(SIGNOFF_LOG)"; \
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) < /dev/null > $(SIGNOFF_LOG) 2>&1 || status=1; \
	grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOG) | tail -1 || tail -5 $(SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) || status=1; \
	$(final_checks) || status=1; \
	if [ $$status = 0 ]; then echo "signoff: passed"; else echo "signoff: failed"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
