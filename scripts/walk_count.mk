# ============================================================================
# walk_count.mk : walk_count next state proved on the netlist
# ============================================================================

WALK_COUNT_NETLIST ?= $(FLOW)/1_synth/iriomote_mmu.v
WALK_COUNT_DIR     := $(BUILD)/checks/walk_count


.PHONY: check-walk-count check-walk-count-bad

#   $(call walk_count_proof,NETLIST,FOLDER)
walk_count_proof = rm -rf $(2) && mkdir -p $(2) && \
  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(1) WORK_DIR=$(2) NUM_WALKERS=$(NUM_WALKERS) TMPDIR=/tmp \
  yosys -q -l $(2)/log.txt -c scripts/walk_count_equiv.tcl

check-walk-count: $(WALK_COUNT_NETLIST)
	@$(call walk_count_proof,$<,$(WALK_COUNT_DIR)/proof)

# The proof must fail on a netlist with a wrong carry
check-walk-count-bad: $(WALK_COUNT_NETLIST) tests/cases/walk_count_bad_carry.sed
	@mkdir -p $(WALK_COUNT_DIR)/bad
	@sed -f tests/cases/walk_count_bad_carry.sed $< > $(WALK_COUNT_DIR)/bad/netlist.v
	@if cmp -s $< $(WALK_COUNT_DIR)/bad/netlist.v; then \
	  echo "the walk_count mutation matched nothing in $<"; exit 1; fi
	@if $(call walk_count_proof,$(WALK_COUNT_DIR)/bad/netlist.v,$(WALK_COUNT_DIR)/bad/run) > $(WALK_COUNT_DIR)/bad/log.txt 2>&1; then \
	  echo "the walk_count proof passed a wrong carry"; exit 1; \
	elif grep -q '^WALK COUNT FAIL: the next state' $(WALK_COUNT_DIR)/bad/log.txt; then \
	  cat $(WALK_COUNT_DIR)/bad/log.txt; echo "the walk_count proof failed the wrong carry, as it must"; \
	else tail -5 $(WALK_COUNT_DIR)/bad/log.txt; echo "the walk_count proof stopped without a verdict"; exit 1; fi
