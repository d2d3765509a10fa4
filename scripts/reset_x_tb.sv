// ============================================================================
// reset_x_tb.sv : control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int NUM_PORTS = 8;

  // Cycles of each step, counted in clk_core edges
  localparam int HOLD_CYCLES   = 16;
  localparam int AFTER_CYCLES  = 400;
  localparam int SETTLE_CYCLES = 3;

  // The ports' clear sweep holds ready low for 256 cycles, and the
  // specification's limit for ready to rise is 270 edges after release.
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_LIMIT  = 270;

  // ----------------------------------------------------------------------------
  // Clocks, resets and idle inputs
  // ----------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_noc  = 1'b0;

  always #0.5555 clk_core = ~clk_core;

  initial begin
    #0.25;
    forever #0.5 clk_noc = ~clk_noc;
  end

  // The pins start released over an unknown state
  logic rst_core_n = 1'b1;
  logic rst_noc_n  = 1'b1;

  logic [NUM_PORTS-1:0] xl_req_ready;
  logic [NUM_PORTS-1:0] xl_rsp_valid;
  logic                 cfg_ready;
  logic                 cfg_fault_irq;
  logic                 axi_arvalid;
  logic                 axi_rready;

  // The RTL takes the walker count of the build, a netlist has its own
`ifdef NUM_WALKERS
  iriomote_mmu #(.NUM_WALKERS(`NUM_WALKERS)) dut (
`else
  iriomote_mmu dut (
`endif
    .clk_core       (clk_core),
    .clk_noc        (clk_noc),
    .rst_core_n     (rst_core_n),
    .rst_noc_n      (rst_noc_n),
    .xl_req_valid   ('0),
    .xl_req_ready   (xl_req_ready),
    .xl_req_vaddr   ('0),
    .xl_req_context ('0),
    .xl_req_tag     ('0),
    .xl_rsp_valid   (xl_rsp_valid),
    .xl_rsp_ready   ('1),
    .xl_rsp_ppn     (),
    .xl_rsp_attr    (),
    .xl_rsp_fault   (),
    .xl_rsp_tag     (),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_araddr     (),
    .axi_arid       (),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      ('0),
    .axi_rid        ('0),
    .axi_rresp      ('0),
    .axi_rlast      (1'b0),
    .cfg_valid      (1'b0),
    .cfg_ready      (cfg_ready),
    .cfg_data       ('0),
    .cfg_fault_irq  (cfg_fault_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  // A domain's outputs are checked from a few of its edges after its first
  // reset is applied, and from then on to the end of the run.
  bit core_checked = 1'b0;
  bit noc_checked  = 1'b0;
  int failures     = 0;

  task automatic report_failure(input string text);
    if (failures < 10) begin
      $display("%0.3f ns  %s", $realtime, text);
    end
    failures++;
  endtask

  always @(negedge clk_core) begin
    if (core_checked) begin
      if ($isunknown({xl_req_ready, xl_rsp_valid, cfg_ready, cfg_fault_irq})) begin
        report_failure($sformatf("core outputs unknown: xl_req_ready %b xl_rsp_valid %b cfg_ready %b cfg_fault_irq %b",
                                 xl_req_ready, xl_rsp_valid, cfg_ready, cfg_fault_irq));
      end else if (!rst_core_n && (|{xl_req_ready, xl_rsp_valid, cfg_ready, cfg_fault_irq})) begin
        report_failure($sformatf("core outputs high in reset: xl_req_ready %b xl_rsp_valid %b cfg_ready %b cfg_fault_irq %b",
                                 xl_req_ready, xl_rsp_valid, cfg_ready, cfg_fault_irq));
      end
    end
  end

  // The AXI outputs carry the core side's held reads once the link reopens,
  // so after the NoC reset they are checked only once the core domain has
  // been reset as well.
  always @(negedge clk_noc) begin
    if (noc_checked && (core_checked || !rst_noc_n)) begin
      if ($isunknown({axi_arvalid, axi_rready})) begin
        report_failure($sformatf("AXI outputs unknown: axi_arvalid %b axi_rready %b", axi_arvalid, axi_rready));
      end else if (!rst_noc_n && (axi_arvalid || axi_rready)) begin
        report_failure($sformatf("AXI outputs high in reset: axi_arvalid %b axi_rready %b", axi_arvalid, axi_rready));
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Reset steps
  // ----------------------------------------------------------------------------

  // One step holds the named reset pins low, releases them and runs on.
  // After a core reset, xl_req_ready and cfg_ready must stay low through the
  // sweep and be high by the limit.
  task automatic reset_step(input string name);
    bit   hold_core;
    bit   hold_noc;
    int   ready_edge;
    hold_core = (name == "core" || name == "both");
    hold_noc  = (name == "noc" || name == "both");

    @(posedge clk_core);
    #0.2;
    if (hold_core) begin
      rst_core_n = 1'b0;
    end
    if (hold_noc) begin
      rst_noc_n = 1'b0;
    end
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        if (hold_core) begin
          core_checked = 1'b1;
        end
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_noc);
        if (hold_noc) begin
          noc_checked = 1'b1;
        end
      end
    join
    repeat (HOLD_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    rst_noc_n  = 1'b1;

    ready_edge = 0;
    for (int edge_count = 1; edge_count <= AFTER_CYCLES; edge_count++) begin
      @(posedge clk_core);
      #0.1;
      if (hold_core && ready_edge == 0 && xl_req_ready === '1 && cfg_ready === 1'b1) begin
        ready_edge = edge_count;
      end
      if (hold_core && edge_count <= SWEEP_CYCLES && (xl_req_ready !== '0 || cfg_ready !== 1'b0)) begin
        report_failure($sformatf("%s reset: ready before the sweep ended, %0d edges after release", name, edge_count));
      end
    end

    if (hold_core && (ready_edge == 0 || ready_edge > READY_LIMIT)) begin
      report_failure($sformatf("%s reset: xl_req_ready %b cfg_ready %b not high by %0d edges after release",
                               name, xl_req_ready, cfg_ready, READY_LIMIT));
    end
    if (hold_core) begin
      $display("step %s: held %0d clk_core cycles, ran %0d more, xl_req_ready and cfg_ready high %0d edges after release",
               name, HOLD_CYCLES, AFTER_CYCLES, ready_edge);
    end else begin
      $display("step %s: held %0d clk_core cycles, ran %0d more", name, HOLD_CYCLES, AFTER_CYCLES);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    string order;
    string steps [$];
    if (!$value$plusargs("order=%s", order)) begin
      order = "both,core,noc";
    end
    foreach (order[i]) begin
      if (order[i] == ",") begin
        continue;
      end
      if (i == 0 || order[i-1] == ",") begin
        steps.push_back("");
      end
      steps[$] = {steps[$], string'(order[i])};
    end
    $display("reset order %s, from an unknown state", order);

    repeat (4) @(posedge clk_core);
    foreach (steps[i]) begin
      if (!(steps[i] inside {"core", "noc", "both"})) begin
        $fatal(1, "unknown reset step %s", steps[i]);
      end
      reset_step(steps[i]);
    end

    if (!core_checked || !noc_checked) begin
      report_failure("a domain was never reset, so its outputs went unchecked");
    end
    if (failures > 0) begin
      $error("RESET X FAIL: %0d faults, order %s", failures, order);
    end else begin
      $display("RESET X PASS: order %s", order);
    end
    $finish;
  end

endmodule
