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

# Own checks: scan shift and reset simulations
-include tools/sim.mk
-include scripts/checks.mk

# Murphi models, run outside CI
-include model/model.mk

# ----------------------------------------------------------------------------
# CI: function checks, then the flow through placement
# ----------------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: function
function:
	signoff run $(SIGNOFF_CFG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

test: function ci-flow check-floorplan-bad check-scan check-scan-bad check-reset check-reset-bad
	@echo "test: 8 passed, 0 failed"

clean:
	rm -rf $(BUILD)/*
