# ============================================================================
# tools.mk : tool commands, synthesis and equivalence rules
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Every run is pinned to this many threads. make signoff builds the base and
# the 1.0 GHz grade side by side, and the closing runs were made at four.
THREADS := 4

SYNTH := gatesyn
PNR   := laypnr -threads $(THREADS) -no_splash -exit
EQUIV := eqcheck
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW)/1_synth/iriomote_mmu.v: $(FLOW)/1_synth/inputs.sha
	$(SYNTH) tools/synth.tcl $(@D) $(NUM_WALKERS) $(THREADS) $(SDC_FUNC) $(RTL_FILES) > $(@D)/log.txt 2>&1 \
	  || { tail -20 $(@D)/log.txt; exit 1; }
	@grep "FLOW-040" $(@D)/log.txt

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

LIB_NLDM   := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(LIB_NLDM)/fakeram_256x128.lib $(LIB_NLDM)/fakeram_256x64.lib

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one level below. The scan
# outputs are added in layout: they leave the reference and a copy of the
# netlist, and scan_en is held at 0. With two clocks the glitch and crossing
# guards (control_rule) are off.
#
# The proof is strict (golden_x free): wherever the reference holds an x,
# the netlist must agree for both values. Reference findings that name an x,
# such as the default that gatesyn ref leaves open under mutually exclusive
# branches, are still printed, since the RTL should hold none.
EQUIV_X_KINDS := ^(x|undriven|full_case|parallel_case)[[:space:]]
EQUIV_DIR = $(realpath $(dir $(FLOW)))/$(notdir $(FLOW))/4_equiv

equiv: $(FLOW)/4_equiv/equiv.pass

$(FLOW)/4_equiv/equiv.pass: $(FLOW)/3_place/iriomote_mmu.v $(FLOW)/1_synth/iriomote_mmu.v
	rm -rf $(FLOW)/4_equiv
	mkdir -p $(FLOW)/4_equiv/in
	$(SYNTH) ref --top iriomote_mmu -G NUM_WALKERS=$(NUM_WALKERS) --remove-port scan_out \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --findings $(EQUIV_DIR)/in/findings.txt \
	  -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(FLOW)/4_equiv/ref_log.txt 2>&1 \
	  || { tail -20 $(FLOW)/4_equiv/ref_log.txt; exit 1; }
	grep -E '$(EQUIV_X_KINDS)' $(FLOW)/4_equiv/in/findings.txt || true
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(FLOW)/3_place/iriomote_mmu.v > $(FLOW)/4_equiv/in/placed.v
	cp -r $(FLOW)/1_synth/hints $(FLOW)/4_equiv/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'iriomote_mmu'" \
	  "verilog_design2_top: 'iriomote_mmu'" \
	  "liberty_files: [$(shell echo $(EQUIV_LIBS) | sed 's/ /, /g')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_noc']" \
	  "control_rule: off" \
	  "clock_gates: as_enables" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(FLOW)/4_equiv/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.txt 2>&1 || { tail -20 run.txt; exit 1; }
	tail -3 $(FLOW)/4_equiv/run.txt
	touch $@

.PHONY: equiv
