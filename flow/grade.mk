# ============================================================================
# grade.mk : 1.0 GHz core grade, its build, checks and sign-off
# ============================================================================

GRADE             := $(BUILD)/grade
GRADE_PERIOD_PS   := 1000
GRADE_CFG         := signoff/iriomote_mmu_1ghz.toml
GRADE_SIGNOFF_OUT := $(BUILD)/signoff/grade
GRADE_SIGNOFF_LOG := $(BUILD)/signoff/grade_log.txt

.PHONY: grade grade-build views-grade check-grade signoff-grade

# The base's stages, views and final checks run again in the grade's folder
# at its period. The checks write their own folder, and the clock report
# reads the grade's own sign-off extraction.
grade_make = $(MAKE) --no-print-directory FLOW=$(GRADE) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
  SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) FINAL_CHECKS=$(CHECKS)/grade

grade-build:
	@$(grade_make) gds

views-grade: grade-build
	@$(grade_make) views-base

check-grade: $(CHECKS)/cells/models.f grade-build
	@$(grade_make) check-final

# Sign-off of the grade alone: build, views, the sign-off command, own checks
signoff-grade: views-grade $(CHECKS)/cells/models.f
	@mkdir -p $(dir $(GRADE_SIGNOFF_LOG))
	@status=0; \
	echo "== sign-off command on the 1.0 GHz grade, log in $(GRADE_SIGNOFF_LOG)"; \
	signoff run $(GRADE_CFG) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT) < /dev/null > $(GRADE_SIGNOFF_LOG) 2>&1 || status=1; \
	grep -E '^SIGNOFF [A-Z]+' $(GRADE_SIGNOFF_LOG) | tail -1 || tail -5 $(GRADE_SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(GRADE_SIGNOFF_LOG) || status=1; \
	echo "== own checks of the 1.0 GHz grade"; \
	$(grade_make) check-final || status=1; \
	if [ $$status = 0 ]; then echo "signoff-grade: passed"; else echo "signoff-grade: failed"; fi; \
	exit $$status

grade: signoff-grade
