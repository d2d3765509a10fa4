// ============================================================================
// walk_cache.sv : 512-entry cache of upper-level table entries
// ============================================================================

module walk_cache
  import mmu_pkg::*;
#(
  parameter int NUM_WALKERS = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [NUM_WALKERS-1:0]        probe_valid,
  output logic [NUM_WALKERS-1:0]        probe_ready,
  input  logic [NUM_WALKERS*2-1:0]      probe_level,
  input  logic [NUM_WALKERS*CTX_W-1:0]  probe_context,
  input  logic [NUM_WALKERS*VPN_W-1:0]  probe_vpn,
  output logic [NUM_WALKERS-1:0]        probe_rsp_valid,
  output logic [NUM_WALKERS-1:0]        probe_rsp_hit,
  output logic [NUM_WALKERS*PPN_W-1:0]  probe_rsp_ppn,
  input  logic [NUM_WALKERS-1:0]        fill_valid,
  output logic [NUM_WALKERS-1:0]        fill_ready,
  input  logic [NUM_WALKERS*2-1:0]      fill_level,
  input  logic [NUM_WALKERS*CTX_W-1:0]  fill_context,
  input  logic [NUM_WALKERS*VPN_W-1:0]  fill_vpn,
  input  logic [NUM_WALKERS*PPN_W-1:0]  fill_ppn,
  output logic                          fill_pending,
  input  logic                          sweep_start,
  input  logic [CTX_W-1:0]              sweep_context,
  output logic                          sweep_busy
);

  // Entry layout, one way per SRAM word
  localparam int PREFIX_W  = 27;
  localparam int KEY_W     = 2 + CTX_W + PREFIX_W;
  localparam int ENTRY_LSB = 1;
  localparam int PPN_LSB   = ENTRY_LSB + KEY_W;
  localparam int WORD_W    = PPN_LSB + PPN_W;
  localparam int WALKER_W  = $clog2(NUM_WALKERS);

  typedef struct packed {
    logic [1:0]          level;
    logic [CTX_W-1:0]    context_id;
    logic [PREFIX_W-1:0] prefix;
  } key_t;

  // Prefix of the table entry, VA[47:39], VA[47:30] or VA[47:21]
  function automatic logic [PREFIX_W-1:0] level_prefix(input logic [1:0]          level,
                                                       input logic [PREFIX_W-1:0] upper);
    logic [PREFIX_W-1:0] prefix;
    prefix = upper;
    if (level == 2'd0) begin
      prefix[17:0] = '0;
    end
    if (level == 2'd1) begin
      prefix[8:0] = '0;
    end
    return prefix;
  endfunction

  // Set index, an XOR fold of the prefix and the level
  function automatic logic [SET_W-1:0] set_index(input logic [1:0]          level,
                                                 input logic [PREFIX_W-1:0] prefix);
    logic [SET_W-1:0] index;
    index = prefix[7:0] ^ prefix[15:8] ^ prefix[23:16];
    index = index ^ {5'b0, prefix[26:24]};
    index = index ^ {4{level}};
    return index;
  endfunction

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic                   init_busy;
  logic                   clear_busy;
  logic                   issue_valid;
  logic                   issue_fill;
  logic                   check_valid;
  logic                   check_fill;
  logic                   write_fill;
  logic [NUM_WALKERS-1:0] priority_mask;
  logic [NUM_WALKERS-1:0] request;
  logic [NUM_WALKERS-1:0] fill_allowed;
  logic [NUM_WALKERS-1:0] grant;
  logic                   arbiter_open;
  logic [1:0]             ram_enable;
  logic                   ram_write;
  logic [SET_W-1:0]       ram_addr;
  logic [63:0]            ram_wdata [2];
  logic [63:0]            ram_rdata [2];

  // A fill's write takes the SRAM cycle after its read result, so nothing is
  // granted while a fill is in the check stage. A second fill is held back
  // one more cycle so that it reads the set after the first one's write.
  assign arbiter_open = ~init_busy & ~clear_busy & ~sweep_start & ~check_fill;
  assign fill_allowed = issue_fill ? '0 : fill_valid;
  assign request      = arbiter_open ? (probe_valid | fill_allowed) : '0;

  // Round robin, starting after the last grant
  logic [NUM_WALKERS-1:0] masked_request;
  logic [NUM_WALKERS-1:0] candidates;
  logic [NUM_WALKERS-1:0] after_grant;

  assign masked_request = request & priority_mask;
  assign candidates     = (|masked_request) ? masked_request : request;
  assign grant          = candidates & ~(candidates - 1'b1);
  assign after_grant[0] = 1'b0;

  for (genvar i = 1; i < NUM_WALKERS; i++) begin : g_after_grant
    assign after_grant[i] = after_grant[i-1] | grant[i-1];
  end

  assign fill_ready  = grant & fill_allowed;
  assign probe_ready = grant & ~fill_allowed;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '0;
    end else if (|grant) begin
      priority_mask <= after_grant;
    end
  end

  // Granted request
  key_t                 grant_key;
  logic [PPN_W-1:0]     grant_ppn;
  logic                 grant_is_fill;
  logic [WALKER_W-1:0]  grant_walker;

  always_comb begin
    grant_key     = '0;
    grant_ppn     = '0;
    grant_is_fill = 1'b0;
    grant_walker  = '0;
    for (int i = 0; i < NUM_WALKERS; i++) begin
      if (grant[i] == 1'b1) begin
        grant_walker  = WALKER_W'(i);
        grant_is_fill = fill_allowed[i];
        if (fill_allowed[i] == 1'b1) begin
          grant_key.level      = fill_level[i*2 +: 2];
          grant_key.context_id = fill_context[i*CTX_W +: CTX_W];
          grant_key.prefix     = level_prefix(fill_level[i*2 +: 2], fill_vpn[i*VPN_W + VPN_W - PREFIX_W +: PREFIX_W]);
          grant_ppn            = fill_ppn[i*PPN_W +: PPN_W];
        end else begin
          grant_key.level      = probe_level[i*2 +: 2];
          grant_key.context_id = probe_context[i*CTX_W +: CTX_W];
          grant_key.prefix     = level_prefix(probe_level[i*2 +: 2], probe_vpn[i*VPN_W + VPN_W - PREFIX_W +: PREFIX_W]);
        end
      end
    end
  end

  // ==========================================================================
  // Issue and check stages
  // ==========================================================================

  key_t                issue_key;
  logic [WALKER_W-1:0] issue_walker;
  key_t                check_key;
  logic [WALKER_W-1:0] check_walker;
  logic [SET_W-1:0]    check_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_fill  <= 1'b0;
      check_valid <= 1'b0;
      check_fill  <= 1'b0;
    end else begin
      issue_valid <= |grant;
      issue_fill  <= |grant & grant_is_fill;
      check_valid <= issue_valid;
      check_fill  <= issue_fill;
    end
  end

  always_ff @(posedge clk) begin
    issue_key    <= grant_key;
    issue_walker <= grant_walker;
    check_key    <= issue_key;
    check_walker <= issue_walker;
    check_set    <= ram_addr;
  end

  // ==========================================================================
  // SRAM access
  // ==========================================================================

  logic [WORD_W-1:0] way_word  [2];
  logic [1:0]        way_match;
  logic [1:0]        way_clear;
  logic              victim_toggle;
  logic [1:0]        fill_way;

  for (genvar way = 0; way < 2; way++) begin : g_way
    walk_cache_ram u_ram (
      .clk    (clk),
      .enable (ram_enable[way]),
      .write  (ram_write),
      .addr   (ram_addr),
      .wdata  (ram_wdata[way]),
      .rdata  (ram_rdata[way])
    );

    assign way_word[way]  = ram_rdata[way][WORD_W-1:0];
    assign way_match[way] = way_word[way][0] & (way_word[way][ENTRY_LSB +: KEY_W] == check_key);
    assign way_clear[way] = way_word[way][0] & (way_word[way][ENTRY_LSB + PREFIX_W +: CTX_W] == sweep_context);
  end

  // Replace the matching way, else an invalid way, else the toggle's way
  always_comb begin
    if (way_match[0]) begin
      fill_way = 2'b01;
    end else if (way_match[1]) begin
      fill_way = 2'b10;
    end else if (~way_word[0][0]) begin
      fill_way = 2'b01;
    end else if (~way_word[1][0]) begin
      fill_way = 2'b10;
    end else begin
      fill_way = victim_toggle ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_toggle <= 1'b0;
    end else if (check_fill && (way_word[0][0] & way_word[1][0] & ~|way_match)) begin
      victim_toggle <= ~victim_toggle;
    end
  end

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  // The invalidation sweep reads two sets, then clears the matching ways of
  // both from the read data, so every set takes two cycles and no data is
  // buffered.
  logic [SET_W:0] sweep_count;
  logic           sweep_write;
  logic [SET_W-1:0] sweep_set;

  assign sweep_write = sweep_count[1];
  assign sweep_set   = {sweep_count[SET_W:2], sweep_count[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy   <= 1'b1;
      clear_busy  <= 1'b0;
      sweep_count <= '0;
    end else if (init_busy) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_count[SET_W-1:0] == '1) begin
        init_busy   <= 1'b0;
        sweep_count <= '0;
      end
    end else if (clear_busy) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_count == '1) begin
        clear_busy <= 1'b0;
      end
    end else if (sweep_start) begin
      clear_busy <= 1'b1;
    end
  end

  assign sweep_busy = init_busy | clear_busy;

  // ==========================================================================
  // SRAM input registers
  // ==========================================================================

  logic [WORD_W-1:0] grant_word;
  logic [WORD_W-1:0] write_word;

  assign grant_word = {grant_ppn, grant_key, 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= '0;
      ram_write  <= 1'b0;
      write_fill <= 1'b0;
    end else begin
      write_fill <= check_fill;
      if (init_busy) begin
        ram_enable <= 2'b11;
        ram_write  <= 1'b1;
      end else if (clear_busy && sweep_write) begin
        ram_enable <= way_clear;
        ram_write  <= 1'b1;
      end else if (clear_busy) begin
        ram_enable <= 2'b11;
        ram_write  <= 1'b0;
      end else if (check_fill) begin
        ram_enable <= fill_way;
        ram_write  <= 1'b1;
      end else begin
        ram_enable <= {2{|grant}};
        ram_write  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy || clear_busy) begin
      ram_addr <= init_busy ? sweep_count[SET_W-1:0] : sweep_set;
    end else if (check_fill) begin
      ram_addr <= check_set;
    end else begin
      ram_addr <= set_index(grant_key.level, grant_key.prefix);
    end
  end

  // Both ways share one write word. A sweep writes zero to the ways that it
  // clears and leaves the other way untouched.
  always_ff @(posedge clk) begin
    if (init_busy || clear_busy) begin
      write_word <= '0;
    end else if (|grant && grant_is_fill) begin
      write_word <= grant_word;
    end
  end

  assign ram_wdata[0] = {{(64 - WORD_W){1'b0}}, write_word};
  assign ram_wdata[1] = {{(64 - WORD_W){1'b0}}, write_word};

  assign fill_pending = issue_fill | check_fill | write_fill;

  // ==========================================================================
  // Probe responses
  // ==========================================================================

  logic             rsp_hit;
  logic [PPN_W-1:0] rsp_ppn;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_rsp_valid <= '0;
    end else begin
      for (int i = 0; i < NUM_WALKERS; i++) begin
        probe_rsp_valid[i] <= check_valid & ~check_fill & (check_walker == WALKER_W'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_hit <= |way_match;
    rsp_ppn <= way_match[0] ? way_word[0][PPN_LSB +: PPN_W] : way_word[1][PPN_LSB +: PPN_W];
  end

  assign probe_rsp_hit = {NUM_WALKERS{rsp_hit}};
  assign probe_rsp_ppn = {NUM_WALKERS{rsp_ppn}};

endmodule
