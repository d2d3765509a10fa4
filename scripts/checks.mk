# ============================================================================
# checks.mk : scan shift and reset simulations with their failing cases
# ============================================================================

CHECKS         := $(BUILD)/checks
CHECKS_NETLIST ?= $(FLOW)/3_place/iriomote_mmu.v
CELL_MODELS    := $(PLATFORM_DIR)/verilog
SEQ_MODEL      := $(wildcard $(CELL_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
GATE_MODELS    := $(wildcard $(CELL_MODELS)/stdcell/asap7sc7p5t_AO_RVT_*.v $(CELL_MODELS)/stdcell/asap7sc7p5t_INVBUF_RVT_*.v)
SRAM_MODELS    := $(CELL_MODELS)/fakeram_256x128.v $(CELL_MODELS)/fakeram_256x64.v

.PHONY: check-scan check-scan-bad check-reset check-reset-netlist check-reset-bad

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
