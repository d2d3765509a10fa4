# ============================================================================
# trial.mk : metal-only ECO trial on a copy of the routed base
# ============================================================================

TRIAL        := $(BUILD)/trial
TRIAL_START  ?= $(FLOW)/6_final/iriomote_mmu.odb
TRIAL_SPEF   ?= $(FLOW)/6_final/iriomote_mmu.spef
TRIAL_EDITS  := $(TRIAL)/edits.txt
TRIAL_FINAL  := $(TRIAL)/6_final/iriomote_mmu
TRIAL_CFG    := signoff/iriomote_mmu_trial.toml

TRIAL_CHECKS := frozen,routing,drc,slack,electrical,clocks,equiv
TRIAL_OUT    := $(BUILD)/signoff/trial
TRIAL_LOG    := $(BUILD)/signoff/trial_log.txt

.PHONY: trial signoff-trial

# ----------------------------------------------------------------------------
# Edit list from the routed base
# ----------------------------------------------------------------------------

$(TRIAL)/edits.sha: $(TRIAL_START) $(TRIAL_SPEF) $(COMMON_TCL) $(SDC_FUNC) $(SDC_FLOW) flow/trial_edits.tcl FORCE
	$(call write_stamp,TRIAL_START=$(TRIAL_START))

$(TRIAL_EDITS): $(TRIAL)/edits.sha
	$(STAGE_ENV) TRIAL_START=$(TRIAL_START) TRIAL_SPEF=$(TRIAL_SPEF) TRIAL_EDITS=$@ TRIAL_REPORT=$(TRIAL)/edits.rpt \
	  $(PNR) flow/trial_edits.tcl > $(TRIAL)/edits_log.txt 2>&1 || { tail -20 $(TRIAL)/edits_log.txt; exit 1; }
	@cat $(TRIAL)/edits.rpt

# ----------------------------------------------------------------------------
# Metal-only ECO stage
# ----------------------------------------------------------------------------

$(TRIAL)/6_final/eco.sha: $(TRIAL_START) $(TRIAL_EDITS) $(COMMON_TCL) $(SDC_FUNC) $(SDC_FLOW) flow/timing_report.tcl \
                          flow/metal_eco.tcl FORCE
	$(call write_stamp,TRIAL_START=$(TRIAL_START))

$(TRIAL_FINAL).odb: $(TRIAL)/6_final/eco.sha
	FLOW_DIR=$(TRIAL) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(SDC_FUNC) SDC_FLOW=$(SDC_FLOW) \
	  ECO_START=$(TRIAL_START) ECO_EDITS=$(TRIAL_EDITS) $(PNR) flow/metal_eco.tcl \
	  > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/metal_eco.rpt

$(TRIAL_FINAL).def $(TRIAL_FINAL).v $(TRIAL_FINAL).spef: $(TRIAL_FINAL).odb

# GDS by the release's merge and check
$(TRIAL_FINAL).gds: $(TRIAL_FINAL).def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd platform=$(PLATFORM_DIR) -rd def_file=$< -rd gds_file=$@ \
	  > $(TRIAL)/6_final/gds_log.txt 2>&1 || { tail -20 $(TRIAL)/6_final/gds_log.txt; exit 1; }

$(TRIAL)/6_final/gds_check.pass: $(TRIAL_FINAL).gds flow/gds_check.py
	klayout -zz -r flow/gds_check.py -rd def_file=$(TRIAL_FINAL).def -rd gds_file=$< \
	  -rd report=$(TRIAL)/6_final/gds_check.rpt > $(TRIAL)/6_final/gds_check_log.txt 2>&1 \
	  || { cat $(TRIAL)/6_final/gds_check.rpt; exit 1; }
	@tail -1 $(TRIAL)/6_final/gds_check.rpt
	@touch $@

trial: $(TRIAL)/6_final/gds_check.pass

# ----------------------------------------------------------------------------
# Sign-off of the trial
# ----------------------------------------------------------------------------

# The trial is judged on the checks that a metal-only change can move, in a
# folder of its own. The DRC part alone takes about 35 minutes.
signoff-trial: trial
	@mkdir -p $(dir $(TRIAL_LOG))
	@echo "== sign-off command on the trial, log in $(TRIAL_LOG)"
	@signoff run $(TRIAL_CFG) --only $(TRIAL_CHECKS) --out $(TRIAL_OUT) < /dev/null > $(TRIAL_LOG) 2>&1; \
	status=$$?; \
	grep -E '^SIGNOFF [A-Z]+' $(TRIAL_LOG) | tail -1 || tail -5 $(TRIAL_LOG); \
	exit $$status
