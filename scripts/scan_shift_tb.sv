// ============================================================================
// scan_shift_tb.sv : random bits shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, polarities and clocks traced from the netlist
  `include "chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int SHIFT_COUNT = longest_chain() + 200;

  // Both clocks at the shift period, the NoC clock 3 ns behind
  localparam real HALF_PERIOD = 5.0;

  logic clk_core = 1'b0;
  logic clk_noc  = 1'b0;

  always #(HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #3.0;
    forever #(HALF_PERIOD) clk_noc = ~clk_noc;
  end

  // Design in shift mode
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  iriomote_mmu dut (
    .clk_core       (clk_core),
    .clk_noc        (clk_noc),
    .rst_core_n     (1'b1),
    .rst_noc_n      (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .xl_req_valid   ('0),
    .xl_req_vaddr   ('0),
    .xl_req_context ('0),
    .xl_req_tag     ('0),
    .xl_req_ready   (),
    .xl_rsp_valid   (),
    .xl_rsp_ready   ('0),
    .xl_rsp_ppn     (),
    .xl_rsp_attr    (),
    .xl_rsp_fault   (),
    .xl_rsp_tag     (),
    .axi_arvalid    (),
    .axi_arready    (1'b0),
    .axi_araddr     (),
    .axi_arid       (),
    .axi_rvalid     (1'b0),
    .axi_rready     (),
    .axi_rdata      ('0),
    .axi_rid        ('0),
    .axi_rresp      ('0),
    .axi_rlast      (1'b0),
    .cfg_valid      (1'b0),
    .cfg_ready      (),
    .cfg_data       ('0),
    .cfg_fault_irq  ()
  );

  // Random bits for every chain
  bit pattern [CHAIN_COUNT][SHIFT_COUNT];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int step = 0; step < SHIFT_COUNT; step++) begin
        pattern[chain][step] = $urandom_range(1, 0);
      end
      scan_in[chain] = pattern[chain][0];
    end
  end

  // ----------------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------------

  // Shifts taken, the first shift at which the output was known, and the
  // mismatches of each chain
  int shifts [CHAIN_COUNT];
  int first_known [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int compared [CHAIN_COUNT];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      shifts[chain] = 0;
      first_known[chain] = -1;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
  end

  // The flip-flops start unknown, so the output stays unknown until the
  // first input bit has passed every stage. It must then repeat the input
  // exactly one chain length later.
  task automatic shift_step(input int chain);
    logic expected;
    logic observed;
    int   length;
    shifts[chain]++;
    length = CHAIN_LENGTH[chain];
    observed = scan_out[chain];
    if (first_known[chain] < 0 && !$isunknown(observed)) begin
      first_known[chain] = shifts[chain];
    end
    if (shifts[chain] >= length && length > 0) begin
      expected = pattern[chain][shifts[chain] - length] ^ CHAIN_INVERTED[chain];
      compared[chain]++;
      if (observed !== expected) begin
        if (mismatches[chain] < 3) begin
          $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shifts[chain], observed, expected);
        end
        mismatches[chain]++;
      end
    end
    if (shifts[chain] < SHIFT_COUNT) begin
      scan_in[chain] = pattern[chain][shifts[chain]];
    end
  endtask

  always @(negedge clk_core) begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!CHAIN_ON_NOC[chain]) begin
        shift_step(chain);
      end
    end
  end

  always @(negedge clk_noc) begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_ON_NOC[chain]) begin
        shift_step(chain);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  initial begin
    int failed;
    failed = 0;
    #(2.0 * HALF_PERIOD * (SHIFT_COUNT + 2));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      string verdict;
      verdict = "pass";
      if (first_known[chain] != CHAIN_LENGTH[chain] || mismatches[chain] > 0 || compared[chain] == 0) begin
        verdict = "FAIL";
        failed++;
      end
      $display("chain %2d  %s  length %4d  %s  first known after %4d shifts  %4d bits compared  %4d mismatches  %s",
               chain, CHAIN_ON_NOC[chain] ? "clk_noc " : "clk_core", CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? "inverted" : "true    ", first_known[chain], compared[chain],
               mismatches[chain], verdict);
    end
    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
