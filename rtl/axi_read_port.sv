// ============================================================================
// axi_read_port.sv : walker read arbiter, clock crossing and AXI master
// ============================================================================

module axi_read_port
  import mmu_pkg::*;
#(
  parameter int NUM_WALKERS = 8
) (
  input  logic                        clk_core,
  input  logic                        clk_noc,
  input  logic                        core_reset,
  input  logic                        noc_reset,
  input  logic                        link_reset_core,
  input  logic                        link_reset_noc,
  input  logic [NUM_WALKERS-1:0]      mem_req_valid,
  output logic [NUM_WALKERS-1:0]      mem_req_ready,
  input  logic [NUM_WALKERS*PA_W-1:0] mem_req_addr,
  output logic [NUM_WALKERS-1:0]      mem_rsp_valid,
  output logic [NUM_WALKERS*64-1:0]   mem_rsp_data,
  output logic [NUM_WALKERS-1:0]      mem_rsp_error,
  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  output logic [PA_W-1:0]             axi_araddr,
  output logic [AXI_ID_W-1:0]         axi_arid,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [63:0]                 axi_rdata,
  input  logic [AXI_ID_W-1:0]         axi_rid,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast
);

  // Sizes
  localparam int WALKER_W     = $clog2(NUM_WALKERS);
  localparam int WORD_ADDR_W  = PA_W - 3;
  localparam int PTE_W        = 5 + PPN_W;
  localparam int AR_DEPTH_W   = 2;
  localparam int AR_DEPTH     = 1 << AR_DEPTH_W;
  localparam int R_DEPTH_W    = 2;
  localparam int R_DEPTH      = 1 << R_DEPTH_W;
  localparam int AR_W         = WALKER_W + WORD_ADDR_W;
  localparam int R_W          = WALKER_W + PTE_W + 1;

  function automatic logic [R_DEPTH_W:0] gray_to_binary(input logic [R_DEPTH_W:0] gray);
    logic [R_DEPTH_W:0] binary;
    binary[R_DEPTH_W] = gray[R_DEPTH_W];
    for (int i = R_DEPTH_W - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Link closing
  // ==========================================================================

  // The link reset reaches both sides through synchronizers, so a falling
  // pin clears each side's pointers at the third or fourth edge of its clock,
  // and the far side is closed before the cleared values pass its
  // synchronizer. A side stays closed for three cycles after its release, so
  // that it samples the far side's pointers only after they have cleared
  // too. Both hold while neither clock period is more than 1.4 times the
  // other.
  localparam int QUIET_W = 2;

  logic [QUIET_W-1:0] quiet_core;
  logic [QUIET_W-1:0] quiet_noc;
  logic               link_closed_core;
  logic               link_closed_noc;

  always_ff @(posedge clk_core) begin
    if (link_reset_core) begin
      quiet_core <= '1;
    end else if (quiet_core != '0) begin
      quiet_core <= quiet_core - 1'b1;
    end
  end

  always_ff @(posedge clk_noc) begin
    if (link_reset_noc) begin
      quiet_noc <= '1;
    end else if (quiet_noc != '0) begin
      quiet_noc <= quiet_noc - 1'b1;
    end
  end

  assign link_closed_core = link_reset_core | (quiet_core != '0);
  assign link_closed_noc  = link_reset_noc | (quiet_noc != '0);

  // ==========================================================================
  // Core side: held reads
  // ==========================================================================

  logic [NUM_WALKERS-1:0]   held;
  logic [NUM_WALKERS-1:0]   sent;
  logic [NUM_WALKERS-1:0]   request_taken;
  logic [NUM_WALKERS-1:0]   response_given;
  logic [NUM_WALKERS-1:0]   push_grant;

  assign request_taken = mem_req_valid & mem_req_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      held          <= '0;
      mem_req_ready <= '0;
    end else begin
      held          <= (held & ~response_given) | request_taken;
      mem_req_ready <= ~((held & ~response_given) | request_taken);
    end
  end

  // A link reset loses every read in flight, so each held read is sent
  // again once the link has reopened. The walker keeps its address steady
  // from the request until the response, so the address is not stored here.
  always_ff @(posedge clk_core) begin
    if (core_reset || link_closed_core) begin
      sent <= '0;
    end else begin
      sent <= (sent & ~response_given) | push_grant;
    end
  end

  // ==========================================================================
  // Core side: AR FIFO write
  // ==========================================================================

  logic [AR_W-1:0]         ar_memory [AR_DEPTH];
  logic [AR_DEPTH_W:0]     ar_write_binary;
  logic [AR_DEPTH_W:0]     ar_write_gray;
  logic [AR_DEPTH_W:0]     ar_read_gray_core;
  logic                    ar_full;
  logic [NUM_WALKERS-1:0]  push_request;
  logic [NUM_WALKERS-1:0]  push_mask;
  logic [NUM_WALKERS-1:0]  push_masked;
  logic [NUM_WALKERS-1:0]  push_candidates;
  logic [NUM_WALKERS-1:0]  push_after;
  logic                    push;
  logic [AR_W-1:0]         push_entry;

  assign ar_full = (ar_write_gray == {~ar_read_gray_core[AR_DEPTH_W -: 2], ar_read_gray_core[AR_DEPTH_W-2:0]});

  // Round robin over walkers with a read not yet sent
  assign push_request    = (link_closed_core || ar_full) ? '0 : (held & ~sent);
  assign push_masked     = push_request & push_mask;
  assign push_candidates = (|push_masked) ? push_masked : push_request;
  assign push_grant      = push_candidates & ~(push_candidates - 1'b1);
  assign push            = |push_grant;
  assign push_after[0]   = 1'b0;

  for (genvar walker = 1; walker < NUM_WALKERS; walker++) begin : g_push_after
    assign push_after[walker] = push_after[walker-1] | push_grant[walker-1];
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      push_mask <= '0;
    end else if (push) begin
      push_mask <= push_after;
    end
  end

  always_comb begin
    push_entry = '0;
    for (int walker = 0; walker < NUM_WALKERS; walker++) begin
      if (push_grant[walker]) begin
        push_entry = {WALKER_W'(walker), mem_req_addr[walker*PA_W + 3 +: WORD_ADDR_W]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (link_closed_core) begin
      ar_write_binary <= '0;
      ar_write_gray   <= '0;
    end else if (push) begin
      ar_write_binary <= ar_write_binary + 1'b1;
      ar_write_gray   <= (ar_write_binary + 1'b1) ^ ((ar_write_binary + 1'b1) >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      ar_memory[ar_write_binary[AR_DEPTH_W-1:0]] <= push_entry;
    end
  end

  // ==========================================================================
  // NoC side: AR FIFO read and ID table
  // ==========================================================================

  logic [AR_DEPTH_W:0]     ar_read_binary;
  logic [AR_DEPTH_W:0]     ar_read_gray;
  logic [AR_DEPTH_W:0]     ar_write_gray_noc;
  logic [AR_W-1:0]         ar_head;
  logic [WALKER_W-1:0]     ar_head_walker;
  logic                    ar_empty;
  logic                    ar_load;
  logic                    ar_head_ready;
  logic [NUM_WALKERS-1:0]  outstanding;
  logic [NUM_WALKERS-1:0]  stale;
  logic [NUM_WALKERS-1:0]  response_id;

  sync_cell #(
    .WIDTH (AR_DEPTH_W + 1)
  ) u_ar_write_sync (
    .clk   (clk_noc),
    .reset (link_closed_noc),
    .d     (ar_write_gray),
    .q     (ar_write_gray_noc)
  );

  sync_cell #(
    .WIDTH (AR_DEPTH_W + 1)
  ) u_ar_read_sync (
    .clk   (clk_core),
    .reset (link_closed_core),
    .d     (ar_read_gray),
    .q     (ar_read_gray_core)
  );

  assign ar_empty       = (ar_read_gray == ar_write_gray_noc);
  assign ar_head        = ar_memory[ar_read_binary[AR_DEPTH_W-1:0]];
  assign ar_head_walker = ar_head[WORD_ADDR_W +: WALKER_W];

  // A read waits while its ID still has a read of before a link reset
  // outstanding, so the old response can be told apart and dropped. The
  // table is read by comparing each walker number, since the head's walker
  // field has codes beyond the last walker.
  logic head_outstanding;
  logic ar_valid;

  always_comb begin
    head_outstanding = 1'b0;
    for (int walker = 0; walker < NUM_WALKERS; walker++) begin
      if (ar_head_walker == WALKER_W'(walker)) begin
        head_outstanding = outstanding[walker];
      end
    end
  end

  assign ar_head_ready = ~ar_valid & ~ar_empty & ~head_outstanding;
  assign ar_load       = ar_head_ready & ~link_closed_noc;

  // The pointers advance on their conditions before the link mask, which
  // the clear branch covers. Mutually exclusive branches would leave an
  // unknown default in the reference that equivalence is proved against.
  always_ff @(posedge clk_noc) begin
    if (link_closed_noc) begin
      ar_read_binary <= '0;
      ar_read_gray   <= '0;
    end else if (ar_head_ready) begin
      ar_read_binary <= ar_read_binary + 1'b1;
      ar_read_gray   <= (ar_read_binary + 1'b1) ^ ((ar_read_binary + 1'b1) >> 1);
    end
  end

  // AR registers, loaded only while idle so that axi_arready meets one gate
  logic                   r_ready;
  logic [WORD_ADDR_W-1:0] ar_addr;
  logic [WALKER_W-1:0]    ar_walker;

  always_ff @(posedge clk_noc) begin
    if (noc_reset) begin
      ar_valid <= 1'b0;
    end else begin
      ar_valid <= ar_load | (ar_valid & ~axi_arready);
    end
  end

  always_ff @(posedge clk_noc) begin
    if (ar_load) begin
      ar_addr   <= ar_head[WORD_ADDR_W-1:0];
      ar_walker <= ar_head_walker;
    end
  end

  // The reset also masks the registers, because it is asserted before the
  // first edge that clears them.
  assign axi_arvalid = ar_valid & ~noc_reset;
  assign axi_rready  = r_ready & ~noc_reset;
  assign axi_araddr  = {ar_addr, 3'b000};
  assign axi_arid   = AXI_ID_W'(ar_walker);

  // R registers
  logic                r_beat;
  logic [AXI_ID_W-1:0] r_id;
  logic [PTE_W-1:0]    r_pte;
  logic [1:0]          r_resp;
  logic                r_last;
  logic                r_current;
  logic                r_push;
  logic                r_error;

  always_ff @(posedge clk_noc) begin
    if (noc_reset) begin
      r_beat <= 1'b0;
    end else begin
      r_beat <= axi_rvalid & r_ready;
    end
  end

  always_ff @(posedge clk_noc) begin
    r_id   <= axi_rid;
    r_pte  <= {axi_rdata[PA_W-1:12], axi_rdata[PTE_CONTIG:PTE_VALID]};
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
  end

  for (genvar walker = 0; walker < NUM_WALKERS; walker++) begin : g_response_id
    assign response_id[walker] = r_beat & (r_id == AXI_ID_W'(walker));
  end

  // Outstanding from AR load to response, stale once a link reset passes
  always_ff @(posedge clk_noc) begin
    if (noc_reset) begin
      outstanding <= '0;
      stale       <= '0;
    end else begin
      for (int walker = 0; walker < NUM_WALKERS; walker++) begin
        if (ar_load && ar_head_walker == WALKER_W'(walker)) begin
          outstanding[walker] <= 1'b1;
        end else if (response_id[walker]) begin
          outstanding[walker] <= 1'b0;
        end

        if (response_id[walker]) begin
          stale[walker] <= 1'b0;
        end else if (link_closed_noc) begin
          stale[walker] <= stale[walker] | outstanding[walker];
        end
      end
    end
  end

  assign r_current = |(response_id & outstanding & ~stale);
  assign r_push    = r_current & ~link_closed_noc;
  assign r_error   = (r_resp != 2'b00) | ~r_last;

  // ==========================================================================
  // NoC side: R FIFO write
  // ==========================================================================

  logic [R_W-1:0]        r_memory [R_DEPTH];
  logic [R_DEPTH_W:0]    r_write_binary;
  logic [R_DEPTH_W:0]    r_write_gray;
  logic [R_DEPTH_W:0]    r_read_gray_noc;
  logic [R_DEPTH_W:0]    r_used;

  always_ff @(posedge clk_noc) begin
    if (link_closed_noc) begin
      r_write_binary <= '0;
      r_write_gray   <= '0;
    end else if (r_current) begin
      r_write_binary <= r_write_binary + 1'b1;
      r_write_gray   <= (r_write_binary + 1'b1) ^ ((r_write_binary + 1'b1) >> 1);
    end
  end

  always_ff @(posedge clk_noc) begin
    if (r_push) begin
      r_memory[r_write_binary[R_DEPTH_W-1:0]] <= {r_id[WALKER_W-1:0], r_error, r_pte};
    end
  end

  // The beat in the R registers and one taken at this edge may still enter
  // the FIFO, so axi_rready stays high only while both and one more fit.
  assign r_used = r_write_binary - gray_to_binary(r_read_gray_noc);

  always_ff @(posedge clk_noc) begin
    if (noc_reset) begin
      r_ready <= 1'b0;
    end else begin
      r_ready <= ((R_DEPTH_W + 2)'(r_used) + (R_DEPTH_W + 2)'(r_beat) + (R_DEPTH_W + 2)'(r_ready)) < (R_DEPTH_W + 2)'(R_DEPTH);
    end
  end

  // ==========================================================================
  // Core side: R FIFO read and responses
  // ==========================================================================

  logic [R_DEPTH_W:0]    r_read_binary;
  logic [R_DEPTH_W:0]    r_read_gray;
  logic [R_DEPTH_W:0]    r_write_gray_core;
  logic                  r_empty;
  logic                  r_pop;
  logic [R_W-1:0]        r_head;
  logic [WALKER_W-1:0]   r_head_walker;
  logic [PTE_W-1:0]      response_pte;
  logic                  response_error;

  sync_cell #(
    .WIDTH (R_DEPTH_W + 1)
  ) u_r_write_sync (
    .clk   (clk_core),
    .reset (link_closed_core),
    .d     (r_write_gray),
    .q     (r_write_gray_core)
  );

  sync_cell #(
    .WIDTH (R_DEPTH_W + 1)
  ) u_r_read_sync (
    .clk   (clk_noc),
    .reset (link_closed_noc),
    .d     (r_read_gray),
    .q     (r_read_gray_noc)
  );

  assign r_empty       = (r_read_gray == r_write_gray_core);
  assign r_pop         = ~r_empty & ~link_closed_core;
  assign r_head        = r_memory[r_read_binary[R_DEPTH_W-1:0]];
  assign r_head_walker = r_head[PTE_W + 1 +: WALKER_W];

  always_ff @(posedge clk_core) begin
    if (link_closed_core) begin
      r_read_binary <= '0;
      r_read_gray   <= '0;
    end else if (!r_empty) begin
      r_read_binary <= r_read_binary + 1'b1;
      r_read_gray   <= (r_read_binary + 1'b1) ^ ((r_read_binary + 1'b1) >> 1);
    end
  end

  for (genvar walker = 0; walker < NUM_WALKERS; walker++) begin : g_response
    assign response_given[walker] = r_pop & held[walker] & (r_head_walker == WALKER_W'(walker));
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      mem_rsp_valid <= '0;
    end else begin
      mem_rsp_valid <= response_given;
    end
  end

  always_ff @(posedge clk_core) begin
    response_pte   <= r_head[PTE_W-1:0];
    response_error <= r_head[PTE_W];
  end

  // Only the entry bits that a walk reads cross the link, the rest are zero
  for (genvar walker = 0; walker < NUM_WALKERS; walker++) begin : g_response_data
    assign mem_rsp_data[walker*64 +: 64] = {{(64 - PA_W){1'b0}}, response_pte[PTE_W-1:5], 7'b0, response_pte[4:0]};
    assign mem_rsp_error[walker]         = response_error;
  end

endmodule
