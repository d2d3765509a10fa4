# ============================================================================
# spares.mk : spare-cell check of the placed and final designs
# ============================================================================

SPARES_CHECK := $(CHECKS)/spares
SPARES_BAD   := $(SPARES_CHECK)/bad
SPARE_LEFS   := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)
SPARES_PLACED := $(FLOW)/3_place/iriomote_mmu.def

# The shrink's strip starts at its die width, in the base's coordinates, as
# the base's floorplan derived it from the frozen netlist. A missing report
# leaves the option without a value, which stops the check.
SPARE_STRIP_X = $(shell awk '/^shrink strip starts at/ { print $$5 }' $(FLOW)/2_floorplan/floorplan.rpt 2>/dev/null)

.PHONY: check-spares check-spares-bad check-spares-final check-spares-base check-spares-shrink check-spares-grade

#   $(call spare_check,DEF,REFERENCE DEF,REPORT,OPTIONS)
spare_check = ( rm -f $(3); mkdir -p $(dir $(3)); \
  python3 scripts/check_spares.py $(1) --reference $(2) --report $(3) --lef $(SPARE_LEFS) $(4); \
  test "$$(tail -1 $(3) 2>/dev/null)" = PASS )

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

check-spares: $(SPARES_PLACED) scripts/check_spares.py
	@$(call spare_check,$(SPARES_PLACED),$(SPARES_PLACED),$(SPARES_CHECK)/place.rpt)

# The check must fail a placed design that lost group 5, and one whose
# group 7 NAND2 has its B input off the tie net. A stop of the check is no
# verdict.
#   $(call spare_check_bad,CASE,FINDING,WHAT)
spare_check_bad = \
  if $(call spare_check,$(SPARES_BAD)/$(1).def,$(SPARES_PLACED),$(SPARES_BAD)/$(1).rpt) > $(SPARES_BAD)/$(1)_log.txt; then \
    cat $(SPARES_BAD)/$(1)_log.txt; echo "the spare check passed $(3)"; exit 1; \
  elif grep '^FAIL the check stopped' $(SPARES_BAD)/$(1).rpt; then \
    echo "the spare check stopped without a verdict on $(3)"; exit 1; \
  elif grep -E '$(2)' $(SPARES_BAD)/$(1).rpt; then \
    echo "the spare check failed $(3), as it must"; \
  else tail -5 $(SPARES_BAD)/$(1)_log.txt; echo "the spare check missed $(3)"; exit 1; fi

check-spares-bad: $(SPARES_PLACED) scripts/check_spares.py tests/cases/spares_bad_group.py tests/cases/spares_bad_open_input.sed
	@rm -rf $(SPARES_BAD)
	@mkdir -p $(SPARES_BAD)
	@python3 tests/cases/spares_bad_group.py $(SPARES_PLACED) $(SPARES_BAD)/group.def
	@sed -f tests/cases/spares_bad_open_input.sed $(SPARES_PLACED) > $(SPARES_BAD)/open_input.def
	@if cmp -s $(SPARES_PLACED) $(SPARES_BAD)/open_input.def; then \
	  echo "spares_bad_open_input.sed matched nothing in $(SPARES_PLACED)"; exit 1; fi
	@$(call spare_check_bad,group,^FAIL group spare_g0*5 missing,a removed group)
	@$(call spare_check_bad,open_input,^FAIL tie spare_g07_nand2 B open,an open spare input)

# ----------------------------------------------------------------------------
# Final designs
# ----------------------------------------------------------------------------

# Each final DEF is held against the placed DEF of its own build. The
# shrink's strip spares may have moved west. These targets build nothing,
# because the grade must be built by its own make call, and a missing DEF
# fails the check.
spare_final_def_base       = $(FLOW)/6_final/iriomote_mmu.def
spare_final_def_shrink     = $(SHRINK_FINAL).def
spare_final_def_grade      = $(GRADE)/6_final/iriomote_mmu.def
spare_reference_base       = $(FLOW)/3_place/iriomote_mmu.def
spare_reference_shrink     = $(FLOW)/3_place/iriomote_mmu.def
spare_reference_grade      = $(GRADE)/3_place/iriomote_mmu.def
spare_options_shrink       = --moved-strip $(SPARE_STRIP_X)

check-spares-base check-spares-shrink check-spares-grade: check-spares-%:
	@echo "== spare check of the $*"
	@$(call spare_check,$(spare_final_def_$*),$(spare_reference_$*),$(SPARES_CHECK)/final_$*.rpt,$(spare_options_$*))

check-spares-final:
	@status=0; \
	for design in base shrink grade; do \
	  $(MAKE) --no-print-directory check-spares-$$design || status=1; \
	done; \
	exit $$status

# The same check as one of the final checks: FINAL_DEF against the placed
# DEF of FLOW, which the grade's make call sets to its own folder
SPARE_OPTIONS =
check-shrink: SPARE_OPTIONS = --moved-strip $(SPARE_STRIP_X)
spare_final = $(call spare_check,$(FINAL_DEF),$(FLOW)/3_place/iriomote_mmu.def,$(FINAL_CHECKS)/spares.rpt,$(SPARE_OPTIONS))
