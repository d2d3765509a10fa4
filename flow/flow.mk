# ============================================================================
# flow.mk : layout stages, from the netlist to the routed design
# ============================================================================

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC  := constraints/iriomote_mmu_func.sdc
SDC_SHIFT := constraints/iriomote_mmu_shift.sdc
SDC_FLOW  := constraints/iriomote_mmu_flow.sdc

# The 1.0 GHz grade sets CORE_PERIOD_PS = 1000, which the functional
# constraints read from the environment; release 1.0's revisions leave it
# unset (1111 ps). Every stamp names it, so a folder built at one period is
# redone at another.
ifdef CORE_PERIOD_PS
export CORE_PERIOD_PS
endif
PERIOD_TAG := $(if $(CORE_PERIOD_PS),CORE_PERIOD_PS=$(CORE_PERIOD_PS))

# Variables that every layout script reads
STAGE_ENV := FLOW_DIR=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(SDC_FUNC) SDC_FLOW=$(SDC_FLOW)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the stamp of its inputs, which is rewritten only when
# their content or the stage's settings change. A stage is then redone after
# a real change alone, and a rebuilt input with the same content stops there.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1) $(PERIOD_TAG))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

.PHONY: FORCE synth floorplan place cts route eco final gds views flow ci-flow image check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

COMMON_TCL := flow/common.tcl flow/settings.tcl

$(FLOW)/1_synth/inputs.sha: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call write_stamp,NUM_WALKERS=$(NUM_WALKERS))

$(FLOW)/2_floorplan/inputs.sha: $(FLOW)/1_synth/iriomote_mmu.v $(COMMON_TCL) flow/floorplan.tcl flow/pdn.tcl FORCE
	$(call write_stamp)

$(FLOW)/2_floorplan/iriomote_mmu.odb: $(FLOW)/2_floorplan/inputs.sha
	$(STAGE_ENV) $(PNR) flow/floorplan.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/floorplan.rpt

$(FLOW)/3_place/scan_swap.sha: $(FLOW)/2_floorplan/iriomote_mmu.odb $(COMMON_TCL) flow/scan_swap.tcl FORCE
	$(call write_stamp)

$(FLOW)/3_place/3_1_scan_swap.odb: $(FLOW)/3_place/scan_swap.sha
	$(STAGE_ENV) $(PNR) flow/scan_swap.tcl > $(@D)/3_1_log.txt 2>&1 || { tail -20 $(@D)/3_1_log.txt; exit 1; }

$(FLOW)/3_place/global_place.sha: $(FLOW)/3_place/3_1_scan_swap.odb $(COMMON_TCL) flow/global_place.tcl FORCE
	$(call write_stamp)

$(FLOW)/3_place/3_2_global_place.odb: $(FLOW)/3_place/global_place.sha
	$(STAGE_ENV) $(PNR) flow/global_place.tcl > $(@D)/3_2_log.txt 2>&1 || { tail -20 $(@D)/3_2_log.txt; exit 1; }

$(FLOW)/3_place/scan_stitch.sha: $(FLOW)/3_place/3_2_global_place.odb $(COMMON_TCL) flow/netlist_queries.tcl flow/spares.tcl \
                                   flow/scan_stitch.tcl FORCE
	$(call write_stamp)

$(FLOW)/3_place/3_3_scan_stitch.odb: $(FLOW)/3_place/scan_stitch.sha
	$(STAGE_ENV) $(PNR) flow/scan_stitch.tcl > $(@D)/3_3_log.txt 2>&1 || { tail -20 $(@D)/3_3_log.txt; exit 1; }
	@cat $(@D)/scan_chains.rpt

$(FLOW)/3_place/detail_place.sha: $(FLOW)/3_place/3_3_scan_stitch.odb $(COMMON_TCL) flow/detail_place.tcl flow/timing_report.tcl FORCE
	$(call write_stamp)

$(FLOW)/3_place/iriomote_mmu.odb: $(FLOW)/3_place/detail_place.sha
	$(STAGE_ENV) $(PNR) flow/detail_place.tcl > $(@D)/3_4_log.txt 2>&1 || { tail -20 $(@D)/3_4_log.txt; exit 1; }
	@head -3 $(@D)/timing.rpt

$(FLOW)/3_place/iriomote_mmu.def $(FLOW)/3_place/iriomote_mmu.v: $(FLOW)/3_place/iriomote_mmu.odb

# Clock trees, then setup and hold repair against both corners
CLOSING_TCL := $(COMMON_TCL) $(SDC_FUNC) $(SDC_FLOW) flow/timing_report.tcl

$(FLOW)/4_cts/cts.sha: $(FLOW)/3_place/iriomote_mmu.odb $(CLOSING_TCL) flow/sram_clock_wires.tcl flow/netlist_queries.tcl flow/cts.tcl FORCE
	$(call write_stamp)

$(FLOW)/4_cts/4_1_cts.odb: $(FLOW)/4_cts/cts.sha
	$(STAGE_ENV) $(PNR) flow/cts.tcl > $(@D)/4_1_log.txt 2>&1 || { tail -20 $(@D)/4_1_log.txt; exit 1; }
	@cat $(@D)/sram_clocks.rpt

$(FLOW)/4_cts/repair.sha: $(FLOW)/4_cts/4_1_cts.odb $(CLOSING_TCL) flow/closing_settings.tcl flow/sram_clock_wires.tcl \
                           flow/hold_padding.tcl flow/cts_repair.tcl FORCE
	$(call write_stamp)

$(FLOW)/4_cts/iriomote_mmu.odb: $(FLOW)/4_cts/repair.sha
	$(STAGE_ENV) $(PNR) flow/cts_repair.tcl > $(@D)/4_2_log.txt 2>&1 || { tail -20 $(@D)/4_2_log.txt; exit 1; }
	@head -3 $(@D)/timing.rpt

# Global routes with repair, then detailed routes. Global routing stops with
# an error where overflow is left.
$(FLOW)/5_route/global_route.sha: $(FLOW)/4_cts/iriomote_mmu.odb $(CLOSING_TCL) flow/closing_settings.tcl \
                                   flow/sram_clock_wires.tcl flow/hold_padding.tcl flow/global_route.tcl FORCE
	$(call write_stamp)

$(FLOW)/5_route/5_1_global_route.odb: $(FLOW)/5_route/global_route.sha
	$(STAGE_ENV) $(PNR) flow/global_route.tcl > $(@D)/5_1_log.txt 2>&1 || { tail -20 $(@D)/5_1_log.txt; exit 1; }
	@grep -i "overflow" $(@D)/5_1_log.txt | tail -2
	@head -3 $(@D)/timing.rpt

$(FLOW)/5_route/detail_route.sha: $(FLOW)/5_route/5_1_global_route.odb $(COMMON_TCL) flow/detail_route.tcl FORCE
	$(call write_stamp)

$(FLOW)/5_route/5_2_detail_route.odb: $(FLOW)/5_route/detail_route.sha
	$(STAGE_ENV) $(PNR) flow/detail_route.tcl > $(@D)/5_2_log.txt 2>&1 || { tail -20 $(@D)/5_2_log.txt; exit 1; }
	@grep "antenna violations" $(@D)/5_2_log.txt

# ECO on the routed database: SRAM taps tuned and endpoints that extraction
# puts below the hold target given delay cells, the touched nets routed again
$(FLOW)/5_route/hold_eco.sha: $(FLOW)/5_route/5_2_detail_route.odb $(CLOSING_TCL) flow/closing_settings.tcl \
                               flow/hold_padding.tcl flow/sram_clock_wires.tcl flow/netlist_queries.tcl flow/sram_taps.tcl \
                               flow/hold_eco.tcl FORCE
	$(call write_stamp)

$(FLOW)/5_route/5_3_hold_eco.odb: $(FLOW)/5_route/hold_eco.sha
	$(STAGE_ENV) $(PNR) flow/hold_eco.tcl > $(@D)/5_3_log.txt 2>&1 || { tail -20 $(@D)/5_3_log.txt; exit 1; }
	@grep -v '^ ' $(@D)/hold_eco.rpt
	@sed -n '/^after the hold rounds/,$$p' $(@D)/sram_taps.rpt

# Fill, final database and extraction, then the final timing of each corner
# in a session of its own
FINAL_TCL := $(CLOSING_TCL) flow/final.tcl flow/final_timing.tcl

define final_timing
	for corner in slow fast; do \
	  $(1) CORNER=$$corner $(PNR) flow/final_timing.tcl > $(@D)/timing_$${corner}_log.txt 2>&1 \
	    || { tail -20 $(@D)/timing_$${corner}_log.txt; exit 1; }; \
	done
endef

$(FLOW)/6_final/final.sha: $(FLOW)/5_route/5_3_hold_eco.odb $(FINAL_TCL) FORCE
	$(call write_stamp)

$(FLOW)/6_final/iriomote_mmu.odb: $(FLOW)/6_final/final.sha
	$(STAGE_ENV) $(PNR) flow/final.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@$(call final_timing,$(STAGE_ENV))
	@cat $(@D)/final.rpt

$(FLOW)/6_final/iriomote_mmu.def $(FLOW)/6_final/iriomote_mmu.v $(FLOW)/6_final/iriomote_mmu.spef: $(FLOW)/6_final/iriomote_mmu.odb

# GDS: the routed DEF with the cells' drawn layouts, held against the DEF
$(FLOW)/6_final/iriomote_mmu.gds: $(FLOW)/6_final/iriomote_mmu.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd platform=$(PLATFORM_DIR) -rd def_file=$< -rd gds_file=$@ \
	  > $(FLOW)/6_final/gds_log.txt 2>&1 || { tail -20 $(FLOW)/6_final/gds_log.txt; exit 1; }

$(FLOW)/6_final/gds_check.pass: $(FLOW)/6_final/iriomote_mmu.gds flow/gds_check.py
	klayout -zz -r flow/gds_check.py -rd def_file=$(FLOW)/6_final/iriomote_mmu.def -rd gds_file=$< \
	  -rd report=$(FLOW)/6_final/gds_check.rpt > $(FLOW)/6_final/gds_check_log.txt 2>&1 \
	  || { cat $(FLOW)/6_final/gds_check.rpt; exit 1; }
	@tail -1 $(FLOW)/6_final/gds_check.rpt
	@touch $@

synth:     $(FLOW)/1_synth/iriomote_mmu.v
floorplan: $(FLOW)/2_floorplan/iriomote_mmu.odb
place:     $(FLOW)/3_place/iriomote_mmu.odb
cts:       $(FLOW)/4_cts/iriomote_mmu.odb
route:     $(FLOW)/5_route/5_2_detail_route.odb
eco:       $(FLOW)/5_route/5_3_hold_eco.odb
final:     $(FLOW)/6_final/iriomote_mmu.odb
gds:       $(FLOW)/6_final/gds_check.pass

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

# Constraints that match nothing, unconstrained endpoints, macros and supplies
$(FLOW)/3_place/checks.pass: $(FLOW)/3_place/iriomote_mmu.odb flow/ci_checks.tcl
	$(STAGE_ENV) $(PNR) flow/ci_checks.tcl > $(FLOW)/3_place/checks_log.txt 2>&1 \
	  || { tail -30 $(FLOW)/3_place/checks_log.txt; exit 1; }
	@tail -8 $(FLOW)/3_place/checks_log.txt
	@touch $@

# Floorplan and scan targets
check-floorplan: $(FLOW)/3_place/iriomote_mmu.odb
	$(STAGE_ENV) CHECK_DEF=$(FLOW)/3_place/iriomote_mmu.def CHECK_NETLIST=$(FLOW)/1_synth/iriomote_mmu.v \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placement that breaks the targets
check-floorplan-bad: $(FLOW)/3_place/iriomote_mmu.odb
	@mkdir -p $(FLOW)/bad_case
	@if $(STAGE_ENV) CHECK_DEF=$(FLOW)/3_place/iriomote_mmu.def CHECK_NETLIST=$(FLOW)/1_synth/iriomote_mmu.v \
	  CHECK_EDITS=tests/cases/floorplan_bad_edits.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/bad_case/log.txt 2>&1; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; \
	elif grep "^FAIL" $(FLOW)/bad_case/log.txt; then echo "check_floorplan failed the broken floorplan, as it must"; \
	else tail -5 $(FLOW)/bad_case/log.txt; echo "check_floorplan stopped without a verdict"; exit 1; fi

# Power of the spare cells at TT, for the run records
.PHONY: spare-power
spare-power: $(FLOW)/6_final/spare_power.rpt

$(FLOW)/6_final/spare_power.rpt: $(FLOW)/6_final/iriomote_mmu.def $(FLOW)/6_final/iriomote_mmu.spef flow/spare_power.tcl
	$(STAGE_ENV) POWER_DEF=$< POWER_SPEF=$(FLOW)/6_final/iriomote_mmu.spef POWER_REPORT=$@ \
	  $(OPENROAD) flow/spare_power.tcl > $(@D)/spare_power_log.txt 2>&1 || { tail -20 $(@D)/spare_power_log.txt; exit 1; }
	@tail -1 $@

# Pictures of the placed and the routed design
image: $(FLOW)/3_place/iriomote_mmu.png $(FLOW)/6_final/iriomote_mmu.png

$(FLOW)/3_place/iriomote_mmu.png $(FLOW)/6_final/iriomote_mmu.png: %.png: %.def flow/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$< IMAGE_PNG=$@ $(OPENROAD) flow/image.tcl > $(@D)/image_log.txt 2>&1

# Picture of the spare cell groups of the routed design
.PHONY: spare-image
spare-image: $(FLOW)/6_final/iriomote_mmu_spares.png

$(FLOW)/6_final/iriomote_mmu_spares.png: $(FLOW)/6_final/iriomote_mmu.def flow/spare_image.py
	klayout -zz -r flow/spare_image.py -rd platform=$(PLATFORM_DIR) -rd def_file=$< -rd png_file=$@ \
	  > $(@D)/spare_image_log.txt 2>&1 || { tail -20 $(@D)/spare_image_log.txt; exit 1; }
	@tail -1 $(@D)/spare_image_log.txt

# ----------------------------------------------------------------------------
# CI flow: synthesis to placement, its checks, equivalence, early sign-off
# ----------------------------------------------------------------------------

flow: $(FLOW)/3_place/iriomote_mmu.odb

ci-flow: $(FLOW)/3_place/checks.pass check-floorplan equiv
	signoff run signoff/iriomote_mmu.toml --early $(FLOW)/3_place/iriomote_mmu.def
