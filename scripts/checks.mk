# ============================================================================
# checks.mk : own checks of the netlists and layouts, with failing cases
# ============================================================================

CHECKS         := $(BUILD)/checks
CHECKS_NETLIST ?= $(FLOW)/3_place/iriomote_mmu.v
CELL_MODELS    := $(PLATFORM_DIR)/verilog
SEQ_MODEL      := $(wildcard $(CELL_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
GATE_MODELS    := $(wildcard $(CELL_MODELS)/stdcell/asap7sc7p5t_AO_RVT_*.v $(CELL_MODELS)/stdcell/asap7sc7p5t_INVBUF_RVT_*.v)
SRAM_MODELS    := $(CELL_MODELS)/fakeram_256x128.v $(CELL_MODELS)/fakeram_256x64.v

.PHONY: check-scan check-scan-bad check-reset check-reset-netlist check-reset-bad
.PHONY: check-slvt check-slvt-bad check-floorplan-targets-bad check-final
.PHONY: check-link-reset check-link-reset-bad check-clocks check-clocks-bad

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit has models of its RVT cells only. The LVT and SLVT cells behave
# alike, so copies under their names are made in the build folder.
$(CHECKS)/cells/models.f:
	@mkdir -p $(@D)
	@for vt in L SL; do \
	  for model in $(CELL_MODELS)/stdcell/asap7sc7p5t_*.v $(CELL_MODELS)/stdcell/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@ls $(CELL_MODELS)/stdcell/asap7sc7p5t_*.v $(CELL_MODELS)/stdcell/empty.v $(@D)/*_L.v $(@D)/*_SL.v $(SRAM_MODELS) > $@

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# The chains are traced from scan_out back to scan_in, which gives each
# chain's length, polarity and clock. The bench then shifts random bits
# through all chains at once and compares each output with its input one
# chain length earlier. A fault of the trace fails the check, and the
# simulation still runs so that it shows the fault too.
#   $(call scan_shift,NETLIST,FOLDER)
scan_shift = rm -rf $(2) && mkdir -p $(2) && ( status=0; \
  tclsh scripts/scan_chains.tcl $(1) $(CELL_MODELS) $(2)/chains.svh $(2)/chains.rpt > $(2)/trace_log.txt 2>&1 || status=1; \
  grep -h FAIL $(2)/chains.rpt $(2)/trace_log.txt; \
  $(call sim_run,scan_shift_tb,$(call sim_file_list,$(CHECKS)/cells/models.f) $(1) scripts/scan_shift_tb.sv $(call sim_include,$(2))) \
    > $(2)/sim_log.txt 2>&1 || status=1; \
  grep -E '^chain|SCAN SHIFT' $(2)/sim_log.txt || tail -5 $(2)/sim_log.txt; \
  grep -q '^SCAN SHIFT PASS' $(2)/sim_log.txt || status=1; \
  exit $$status )

check-scan: $(CHECKS)/cells/models.f $(CHECKS_NETLIST)
	@$(call scan_shift,$(CHECKS_NETLIST),$(CHECKS)/scan)

# The check must fail on a netlist with a cut chain
check-scan-bad: $(CHECKS)/cells/models.f $(CHECKS_NETLIST)
	@mkdir -p $(CHECKS)/scan_bad
	@sed -f tests/cases/scan_bad_cut.sed $(CHECKS_NETLIST) > $(CHECKS)/scan_bad/netlist.v
	@if cmp -s $(CHECKS_NETLIST) $(CHECKS)/scan_bad/netlist.v; then \
	  echo "scan_bad_cut.sed matched nothing in $(CHECKS_NETLIST)"; exit 1; fi
	@if $(call scan_shift,$(CHECKS)/scan_bad/netlist.v,$(CHECKS)/scan_bad/run); then \
	  echo "the scan shift check passed a cut chain"; exit 1; \
	elif grep -q '^FAIL' $(CHECKS)/scan_bad/run/chains.rpt && grep -q 'SCAN SHIFT FAIL' $(CHECKS)/scan_bad/run/sim_log.txt; then \
	  echo "the scan shift check failed the cut chain, as it must"; \
	else echo "the scan shift check stopped without a verdict"; exit 1; fi

# ----------------------------------------------------------------------------
# Control outputs known after each reset
# ----------------------------------------------------------------------------

# Each run starts from an unknown state and applies the resets in its order
RESET_ORDERS := both,core,noc core,noc,both noc,core,both

# The RTL runs with the kit's models of the cells that it instantiates (clock
# gates, the reset bypass multiplexers) and of the SRAMs
#   $(call reset_runs,SOURCES AND OPTIONS,FOLDER)
reset_runs = rm -rf $(2) && mkdir -p $(2) && ( status=0; \
  for order in $(RESET_ORDERS); do \
    $(call sim_run,reset_x_tb,$(1) scripts/reset_x_tb.sv +order=$$order) > $(2)/log_$$order.txt 2>&1 || status=1; \
    grep -E '^[0-9.]+ ns|^step|RESET X' $(2)/log_$$order.txt || tail -5 $(2)/log_$$order.txt; \
    grep -q '^RESET X PASS' $(2)/log_$$order.txt || status=1; \
  done; \
  exit $$status )

reset_rtl_sources = $(foreach model,$(SEQ_MODEL) $(GATE_MODELS),$(call sim_library,$(model))) $(SRAM_MODELS) $(call sim_define,NUM_WALKERS=$(NUM_WALKERS))

check-reset: $(RTL_FILES)
	@$(call reset_runs,$(RTL_FILES) $(reset_rtl_sources),$(CHECKS)/reset)

check-reset-netlist: $(CHECKS)/cells/models.f $(CHECKS_NETLIST)
	@$(call reset_runs,$(call sim_file_list,$(CHECKS)/cells/models.f) $(CHECKS_NETLIST),$(CHECKS)/reset_netlist)

# The check must fail on a copy of the RTL whose interrupt register has no reset
check-reset-bad: $(RTL_FILES) tests/cases/reset_bad_fault_irq.patch
	@rm -rf $(CHECKS)/reset_bad
	@mkdir -p $(CHECKS)/reset_bad/copy
	@cp -r rtl $(CHECKS)/reset_bad/copy/
	@patch -s -p1 -d $(CHECKS)/reset_bad/copy < tests/cases/reset_bad_fault_irq.patch
	@if $(call reset_runs,$(addprefix $(CHECKS)/reset_bad/copy/,$(RTL_FILES)) $(reset_rtl_sources),$(CHECKS)/reset_bad/run); then \
	  echo "the reset check passed an interrupt register without reset"; exit 1; \
	elif grep -q 'RESET X FAIL' $(CHECKS)/reset_bad/run/log_*.txt; then \
	  echo "the reset check failed the register without reset, as it must"; \
	else echo "the reset check stopped without a verdict"; exit 1; fi

# ----------------------------------------------------------------------------
# Threshold voltages and floorplan targets of the placed design
# ----------------------------------------------------------------------------

CHECK_PLACED_DEF ?= $(FLOW)/3_place/iriomote_mmu.def

#   $(call slvt_share,DEF,LOG)
slvt_share = ( status=0; \
  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(1) $(OPENROAD) scripts/check_slvt.tcl > $(2) 2>&1 || status=1; \
  grep -E '^  |^(PASS|FAIL)' $(2) || tail -5 $(2); \
  grep -q '^PASS SLVT share' $(2) || status=1; \
  exit $$status )

#   $(call floorplan_targets,DEF,SYNTHESIZED NETLIST,LOG)
floorplan_targets = ( status=0; \
  $(STAGE_ENV) CHECK_DEF=$(1) CHECK_NETLIST=$(2) $(OPENROAD) scripts/check_floorplan.tcl > $(3) 2>&1 || status=1; \
  grep -E '^(PASS|FAIL)|utilization' $(3) || tail -5 $(3); \
  grep -q '^every floorplan check passed' $(3) || status=1; \
  exit $$status )

check-slvt: $(CHECK_PLACED_DEF)
	@mkdir -p $(CHECKS)/slvt
	@$(call slvt_share,$(CHECK_PLACED_DEF),$(CHECKS)/slvt/log.txt)

# The check must fail on a design whose ports were swapped to SLVT cells
check-slvt-bad: $(CHECK_PLACED_DEF) tests/cases/slvt_bad_edits.tcl
	@mkdir -p $(CHECKS)/slvt_bad
	@if PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_EDITS=tests/cases/slvt_bad_edits.tcl \
	  $(OPENROAD) scripts/check_slvt.tcl > $(CHECKS)/slvt_bad/log.txt 2>&1; then \
	  echo "the SLVT check passed ports swapped to SLVT"; exit 1; \
	elif grep '^FAIL SLVT share' $(CHECKS)/slvt_bad/log.txt; then \
	  echo "the SLVT check failed the ports swapped to SLVT, as it must"; \
	else tail -5 $(CHECKS)/slvt_bad/log.txt; echo "the SLVT check stopped without a verdict"; exit 1; fi

# The floorplan check must fail each target that the broken case breaks
FLOORPLAN_BAD_VERDICTS := utilization outline 'pin sides' orientations

check-floorplan-targets-bad: $(CHECK_PLACED_DEF) tests/cases/floorplan_bad_edits.tcl
	@mkdir -p $(CHECKS)/floorplan_targets_bad
	@if $(STAGE_ENV) CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_NETLIST=$(FLOW)/1_synth/iriomote_mmu.v \
	  CHECK_EDITS=tests/cases/floorplan_bad_edits.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/floorplan_targets_bad/log.txt 2>&1; then \
	  echo "the floorplan check passed a broken floorplan"; exit 1; \
	fi; \
	status=0; \
	for verdict in $(FLOORPLAN_BAD_VERDICTS); do \
	  grep "^FAIL $$verdict" $(CHECKS)/floorplan_targets_bad/log.txt || { echo "the floorplan check missed the broken $$verdict"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "the floorplan check failed the broken utilization, outline, pin sides and orientation, as it must"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Reset pins into the other clock
# ----------------------------------------------------------------------------

# Each reset pin is traced through logic and the synchronizers' clear arcs
# with test_mode at 0. In the other clock it may reach only the first stage of
# that clock's link reset synchronizer.
LINK_RESET_NETLIST ?= $(FLOW)/1_synth/iriomote_mmu.v
LINK_RESET_BAD     := $(CHECKS)/link_reset_bad

#   $(call link_reset_trace,NETLIST,LOG)
link_reset_trace = ( status=0; \
  $(STAGE_ENV) CHECK_NETLIST=$(1) $(OPENROAD) scripts/check_link_reset.tcl > $(2) 2>&1 || status=1; \
  grep -E '^(rst_core_n|rst_noc_n|PASS|FAIL)|^  rst_(core|noc)_n reaches' $(2) || tail -5 $(2); \
  grep -q '^PASS link reset' $(2) || status=1; \
  exit $$status )

check-link-reset: $(LINK_RESET_NETLIST)
	@mkdir -p $(CHECKS)/link_reset
	@$(call link_reset_trace,$(LINK_RESET_NETLIST),$(CHECKS)/link_reset/log.txt)

# The check must fail on a synthesized copy of the RTL whose link resets come
# straight from the reset synchronizers, for each pin
check-link-reset-bad: $(RTL_FILES) tests/cases/link_reset_bad_direct.patch
	@rm -rf $(LINK_RESET_BAD)/copy
	@mkdir -p $(LINK_RESET_BAD)/copy
	@cp -r rtl $(LINK_RESET_BAD)/copy/
	@patch -s -p1 -d $(LINK_RESET_BAD)/copy < tests/cases/link_reset_bad_direct.patch
	@$(MAKE) --no-print-directory FLOW=$(LINK_RESET_BAD)/flow RTL_FILES="$(addprefix $(LINK_RESET_BAD)/copy/,$(RTL_FILES))" \
	  $(LINK_RESET_BAD)/flow/1_synth/iriomote_mmu.v > $(LINK_RESET_BAD)/synth_log.txt 2>&1 \
	  || { tail -20 $(LINK_RESET_BAD)/synth_log.txt; exit 1; }
	@if $(call link_reset_trace,$(LINK_RESET_BAD)/flow/1_synth/iriomote_mmu.v,$(LINK_RESET_BAD)/log.txt) > $(LINK_RESET_BAD)/summary.txt; then \
	  cat $(LINK_RESET_BAD)/summary.txt; echo "the link reset check passed link resets taken straight from the reset synchronizers"; exit 1; \
	fi; \
	grep -v '^  ' $(LINK_RESET_BAD)/summary.txt; \
	status=0; \
	for pair in rst_core_n,clk_noc rst_noc_n,clk_core; do \
	  port=$${pair%,*}; clock=$${pair#*,}; \
	  grep "^  $$port reaches .* of $$clock$$" $(LINK_RESET_BAD)/summary.txt > $(LINK_RESET_BAD)/$$port.txt || status=1; \
	  echo "$$port into $$clock, $$(wc -l < $(LINK_RESET_BAD)/$$port.txt) pins of" \
	    $$(sed -e 's/.* reaches //' -e 's/[[$$].*//' $(LINK_RESET_BAD)/$$port.txt | sort -u); \
	done; \
	if [ $$status = 0 ] && grep -q '^FAIL link reset' $(LINK_RESET_BAD)/summary.txt; then \
	  echo "the link reset check failed each pin's direct link reset, as it must"; \
	else echo "the link reset check missed a pin or stopped without a verdict"; exit 1; fi

# ----------------------------------------------------------------------------
# Own checks of the final design
# ----------------------------------------------------------------------------

# Every check runs, whatever the ones before it gave, and each prints its
# verdict lines. FINAL_FLOW points them at another flow's results.
FINAL_FLOW    ?= $(FLOW)
FINAL_DEF     := $(FINAL_FLOW)/6_final/iriomote_mmu.def
FINAL_NETLIST := $(FINAL_FLOW)/6_final/iriomote_mmu.v
FINAL_SPEF    := $(FINAL_FLOW)/6_final/iriomote_mmu.spef
FINAL_CHECKS  := $(CHECKS)/final

#   $(call final_check,NAME,COMMANDS)
final_check = echo; echo "== $(1)"; \
  if $(2); then passed="$$passed $(1)"; else failed="$$failed $(1)"; fi

final_checks = rm -rf $(FINAL_CHECKS) && mkdir -p $(FINAL_CHECKS) && ( passed=""; failed=""; \
  $(call final_check,floorplan,$(call floorplan_targets,$(FINAL_DEF),$(FINAL_FLOW)/1_synth/iriomote_mmu.v,$(FINAL_CHECKS)/floorplan_log.txt)); \
  $(call final_check,slvt,$(call slvt_share,$(FINAL_DEF),$(FINAL_CHECKS)/slvt_log.txt)); \
  $(call final_check,scan,$(call scan_shift,$(FINAL_NETLIST),$(FINAL_CHECKS)/scan)); \
  $(call final_check,reset-rtl,$(call reset_runs,$(RTL_FILES) $(reset_rtl_sources),$(FINAL_CHECKS)/reset_rtl)); \
  $(call final_check,reset-netlist,$(call reset_runs,$(call sim_file_list,$(CHECKS)/cells/models.f) $(FINAL_NETLIST),$(FINAL_CHECKS)/reset_netlist)); \
  $(call final_check,link-reset,$(call link_reset_trace,$(FINAL_NETLIST),$(FINAL_CHECKS)/link_reset_log.txt)); \
  $(call final_check,walk-count,$(call walk_count_proof,$(FINAL_NETLIST),$(FINAL_CHECKS)/walk_count)); \
  $(call final_check,spares,$(spare_final)); \
  $(call final_check,clocks,$(call clock_report,$(FINAL_DEF),$(call final_parasitics,SS),$(call final_parasitics,FF),$(FINAL_CHECKS)/clocks.rpt,$(FINAL_CHECKS)/clocks_log.txt)); \
  echo; echo "own checks of $(FINAL_FLOW)/6_final, passed:$${passed:- none}, failed:$${failed:- none}"; \
  test -z "$$failed" )

check-final: $(CHECKS)/cells/models.f $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(RTL_FILES)
	@$(final_checks)

# ----------------------------------------------------------------------------
# Clock trees and SRAM clock leads of the final design
# ----------------------------------------------------------------------------

# Each SRAM must be clocked ahead of the mean of the registers that drive its
# inputs by this window at FF, and at SS by the window times the tree's own
# ratio of SS to FF insertion, which the report measures (Iriomote-MMU
# design plan, section 4)
SRAM_LEAD_MIN_PS := 30
SRAM_LEAD_MAX_PS := 40

# The sign-off command's extraction is read where its run of this flow is
# newer than the final layout, as in make signoff, because sign-off times
# with it and its own via resistances, and the flow's extraction, read
# otherwise, can place an SRAM lead a few picoseconds apart from it. Both use
# one set of rules for every corner.
#   $(call final_parasitics,CORNER)
final_parasitics = $$(if [ "$(FINAL_FLOW)" = "$(FLOW)" ] && [ $(SIGNOFF_OUT)/parasitics/$(1).spef -nt $(FINAL_DEF) ]; \
  then echo $(SIGNOFF_OUT)/parasitics/$(1).spef; else echo $(FINAL_SPEF); fi)

#   $(call clock_report,DEF,SS PARASITICS,FF PARASITICS,REPORT,LOG,ENVIRONMENT)
clock_report = ( status=0; \
  $(STAGE_ENV) $(6) CHECK_DEF=$(1) CHECK_SPEF_SLOW=$(2) CHECK_SPEF_FAST=$(3) CHECK_REPORT=$(4) \
    SRAM_LEAD_MIN_PS=$(SRAM_LEAD_MIN_PS) SRAM_LEAD_MAX_PS=$(SRAM_LEAD_MAX_PS) \
    $(OPENROAD) scripts/check_clocks.tcl > $(5) 2>&1 || status=1; \
  if grep -q '^Insertion delay' $(5); then sed -n '/^Insertion delay/,$$p' $(5); else tail -5 $(5); fi; \
  grep -q '^PASS clock report' $(5) || status=1; \
  exit $$status )

check-clocks: $(FINAL_DEF) $(FINAL_SPEF) scripts/check_clocks.tcl flow/netlist_queries.tcl
	@mkdir -p $(CHECKS)/clocks
	@$(call clock_report,$(FINAL_DEF),$(call final_parasitics,SS),$(call final_parasitics,FF),$(CHECKS)/clocks/clocks.rpt,$(CHECKS)/clocks/log.txt)

# The check must fail on two broken designs. In the first, the port 5 SRAM
# is clocked from the leaf net of one of its port's flip-flops, with every
# lead of that SRAM below the window at FF. In the second, its clock driver
# takes the RVT twin of its cell, whose lead falls at SS by far more than
# the tree scales it.
CLOCKS_BAD := $(CHECKS)/clocks_bad

check-clocks-bad: $(FINAL_DEF) $(FINAL_SPEF) scripts/check_clocks.tcl flow/netlist_queries.tcl tests/cases/clocks_bad_edits.tcl tests/cases/clocks_untracked_edits.tcl
	@mkdir -p $(CLOCKS_BAD)/leaf $(CLOCKS_BAD)/untracked
	@if $(call clock_report,$(FINAL_DEF),$(call final_parasitics,SS),$(call final_parasitics,FF),$(CLOCKS_BAD)/leaf/clocks.rpt,$(CLOCKS_BAD)/leaf/log.txt,CHECK_EDITS=tests/cases/clocks_bad_edits.tcl); then \
	  echo "the clock report passed an SRAM clocked from a leaf net"; exit 1; \
	elif grep 'clk moved to' $(CLOCKS_BAD)/leaf/log.txt && grep '^FAIL g_port\[5\]\..*: mean lead .* at FF' $(CLOCKS_BAD)/leaf/log.txt \
	  | awk '$$5 < $(SRAM_LEAD_MIN_PS) { below = 1 } END { exit !below }'; then \
	  echo "the clock report failed the SRAM clocked from a leaf net, as it must"; \
	else echo "the clock report stopped without a verdict on the moved SRAM"; exit 1; fi
	@if $(call clock_report,$(FINAL_DEF),$(call final_parasitics,SS),$(call final_parasitics,FF),$(CLOCKS_BAD)/untracked/clocks.rpt,$(CLOCKS_BAD)/untracked/log.txt,CHECK_EDITS=tests/cases/clocks_untracked_edits.tcl); then \
	  echo "the clock report passed an SRAM whose lead does not track the tree"; exit 1; \
	elif grep 'swapped from' $(CLOCKS_BAD)/untracked/log.txt && grep -q '^FAIL g_port\[5\]\..*at SS .* does not track' $(CLOCKS_BAD)/untracked/log.txt; then \
	  echo "the clock report failed the SRAM whose lead does not track the tree, as it must"; \
	else echo "the clock report stopped without a tracking verdict on the SRAM with the RVT driver"; exit 1; fi
