# ============================================================================
# shrink.mk : narrowed-outline revision, an ECO on the routed base
# ============================================================================

SHRINK         := $(BUILD)/shrink
SHRINK_START   ?= $(FLOW)/6_final/iriomote_mmu.odb
SHRINK_BASE    ?= $(FLOW)/6_final/iriomote_mmu.def
SHRINK_NETLIST := $(FLOW)/1_synth/iriomote_mmu.v
SHRINK_CFG     := signoff/iriomote_mmu_shrink.toml
SHRINK_FINAL   := $(SHRINK)/6_final/iriomote_mmu

# The base's stage scripts run on the shrink's own folder
SHRINK_ENV := FLOW_DIR=$(SHRINK) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(SDC_FUNC) SDC_FLOW=$(SDC_FLOW)

.PHONY: shrink check-shrink check-shrink-bad signoff-shrink

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Outline, rows, grid and pins cut back, cells of the strip and of the new
# row ends legalized, their nets and the strip's routed again globally
$(SHRINK)/5_route/eco.sha: $(SHRINK_START) $(SHRINK_NETLIST) $(CLOSING_TCL) flow/pdn.tcl flow/shrink/eco.tcl FORCE
	$(call write_stamp,SHRINK_START=$(SHRINK_START))

$(SHRINK)/5_route/5_1_global_route.odb: $(SHRINK)/5_route/eco.sha
	$(SHRINK_ENV) SHRINK_START=$(SHRINK_START) SHRINK_NETLIST=$(SHRINK_NETLIST) $(PNR) flow/shrink/eco.tcl \
	  > $(@D)/5_1_log.txt 2>&1 || { tail -20 $(@D)/5_1_log.txt; exit 1; }
	@grep -i "overflow" $(@D)/5_1_log.txt | tail -2
	@cat $(@D)/shrink.rpt

$(SHRINK)/5_route/detail_route.sha: $(SHRINK)/5_route/5_1_global_route.odb $(COMMON_TCL) flow/detail_route.tcl FORCE
	$(call write_stamp)

$(SHRINK)/5_route/5_2_detail_route.odb: $(SHRINK)/5_route/detail_route.sha
	$(SHRINK_ENV) $(PNR) flow/detail_route.tcl > $(@D)/5_2_log.txt 2>&1 || { tail -20 $(@D)/5_2_log.txt; exit 1; }
	@grep "antenna violations" $(@D)/5_2_log.txt

# SRAM taps, hold and slew on the shrink's extraction, as on the base
$(SHRINK)/5_route/hold_eco.sha: $(SHRINK)/5_route/5_2_detail_route.odb $(CLOSING_TCL) flow/closing_settings.tcl \
                                 flow/hold_padding.tcl flow/sram_clock_wires.tcl flow/netlist_queries.tcl flow/sram_taps.tcl \
                                 flow/hold_eco.tcl FORCE
	$(call write_stamp)

$(SHRINK)/5_route/5_3_hold_eco.odb: $(SHRINK)/5_route/hold_eco.sha
	$(SHRINK_ENV) $(PNR) flow/hold_eco.tcl > $(@D)/5_3_log.txt 2>&1 || { tail -20 $(@D)/5_3_log.txt; exit 1; }
	@grep -v '^ ' $(@D)/hold_eco.rpt
	@sed -n '/^after the hold rounds/,$$p' $(@D)/sram_taps.rpt

$(SHRINK)/6_final/final.sha: $(SHRINK)/5_route/5_3_hold_eco.odb $(FINAL_TCL) FORCE
	$(call write_stamp)

$(SHRINK_FINAL).odb: $(SHRINK)/6_final/final.sha
	$(SHRINK_ENV) $(PNR) flow/final.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@$(call final_timing,$(SHRINK_ENV))
	@cat $(@D)/final.rpt

$(SHRINK_FINAL).def $(SHRINK_FINAL).v $(SHRINK_FINAL).spef: $(SHRINK_FINAL).odb

$(SHRINK_FINAL).gds: $(SHRINK_FINAL).def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd platform=$(PLATFORM_DIR) -rd def_file=$< -rd gds_file=$@ \
	  > $(SHRINK)/6_final/gds_log.txt 2>&1 || { tail -20 $(SHRINK)/6_final/gds_log.txt; exit 1; }

$(SHRINK)/6_final/gds_check.pass: $(SHRINK_FINAL).gds flow/gds_check.py
	klayout -zz -r flow/gds_check.py -rd def_file=$(SHRINK_FINAL).def -rd gds_file=$< \
	  -rd report=$(SHRINK)/6_final/gds_check.rpt > $(SHRINK)/6_final/gds_check_log.txt 2>&1 \
	  || { cat $(SHRINK)/6_final/gds_check.rpt; exit 1; }
	@tail -1 $(SHRINK)/6_final/gds_check.rpt
	@touch $@

# The own checks of a final design read its synthesized netlist beside it
$(SHRINK)/1_synth/iriomote_mmu.v: $(SHRINK_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

shrink: $(SHRINK)/6_final/gds_check.pass $(SHRINK)/1_synth/iriomote_mmu.v

# Picture of the routed shrink, beside the base's
image: $(SHRINK_FINAL).png

$(SHRINK_FINAL).png: $(SHRINK_FINAL).def flow/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$< IMAGE_PNG=$@ $(OPENROAD) flow/image.tcl > $(SHRINK)/6_final/image_log.txt 2>&1

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The final design's checks run on the shrink. The floorplan check reads the
# base's routed DEF, which turns it to the shrink's targets. The checks are
# included after this file, so their folder is named here in full.
check-shrink: FINAL_FLOW    = $(SHRINK)
check-shrink: FINAL_DEF     = $(SHRINK_FINAL).def
check-shrink: FINAL_NETLIST = $(SHRINK_FINAL).v
check-shrink: FINAL_SPEF    = $(SHRINK_FINAL).spef
check-shrink: FINAL_CHECKS  = $(CHECKS)/shrink
check-shrink: export CHECK_BASE_DEF = $(SHRINK_BASE)

check-shrink: $(BUILD)/checks/cells/models.f $(SHRINK_FINAL).def $(SHRINK_FINAL).v $(SHRINK)/1_synth/iriomote_mmu.v \
              $(SHRINK_BASE) $(RTL_FILES)
	@$(final_checks)

# The floorplan check must fail each shrink target that the broken case breaks
SHRINK_BAD_VERDICTS := utilization outline 'empty strip' 'SRAM places' 'north and south pins' 'east pin order'

check-shrink-bad: $(SHRINK_FINAL).def $(SHRINK)/1_synth/iriomote_mmu.v $(SHRINK_BASE) tests/cases/shrink_bad_edits.tcl
	@mkdir -p $(CHECKS)/shrink_bad
	@if $(STAGE_ENV) CHECK_DEF=$(SHRINK_FINAL).def CHECK_NETLIST=$(SHRINK)/1_synth/iriomote_mmu.v \
	  CHECK_BASE_DEF=$(SHRINK_BASE) CHECK_EDITS=tests/cases/shrink_bad_edits.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/shrink_bad/log.txt 2>&1; then \
	  echo "the floorplan check passed a broken shrink"; exit 1; \
	fi; \
	status=0; \
	for verdict in $(SHRINK_BAD_VERDICTS); do \
	  grep "^FAIL $$verdict" $(CHECKS)/shrink_bad/log.txt || { echo "the floorplan check missed the broken $$verdict"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "the floorplan check failed every broken shrink target, as it must"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of the shrink
# ----------------------------------------------------------------------------

SHRINK_SIGNOFF_OUT := $(BUILD)/signoff/shrink
SHRINK_SIGNOFF_LOG := $(BUILD)/signoff/shrink_log.txt

signoff-shrink: shrink $(SHRINK_BASE)
	@mkdir -p $(dir $(SHRINK_SIGNOFF_LOG))
	@status=0; \
	echo "== sign-off command on the shrink, log in $(SHRINK_SIGNOFF_LOG)"; \
	signoff run $(SHRINK_CFG) -j $(SIGNOFF_JOBS) --out $(SHRINK_SIGNOFF_OUT) < /dev/null > $(SHRINK_SIGNOFF_LOG) 2>&1 || status=1; \
	grep -E '^SIGNOFF [A-Z]+' $(SHRINK_SIGNOFF_LOG) | tail -1 || tail -5 $(SHRINK_SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(SHRINK_SIGNOFF_LOG) || status=1; \
	if [ $$status = 0 ]; then echo "signoff-shrink: passed"; else echo "signoff-shrink: failed"; fi; \
	exit $$status
