# ============================================================================
# Makefile : Iriomote-MMU build, flow and checks
# ============================================================================

TOP        := iriomote_mmu
BUILD      := build
FLOW       := $(BUILD)/flow
NUM_WALKERS ?= 8

.PHONY: all test model clean
all: test

# Tool commands and versions
-include tools/tools.mk

# Layout flow stages
-include flow/flow.mk

# Murphi models, run outside CI
-include model/model.mk

clean:
	rm -rf $(BUILD)/*
