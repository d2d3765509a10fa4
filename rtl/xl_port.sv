// ============================================================================
// xl_port.sv : one translation port with its private TLB
// ============================================================================

module xl_port
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [VA_W-1:0]         req_vaddr,
  input  logic [CTX_W-1:0]        req_context,
  input  logic [TAG_W-1:0]        req_tag,
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [PPN_W-1:0]        rsp_ppn,
  output logic [ATTR_W-1:0]       rsp_attr,
  output logic                    rsp_fault,
  output logic [TAG_W-1:0]        rsp_tag,
  input  logic [NUM_CONTEXTS-1:0] context_enable,
  output logic                    walk_req_valid,
  output logic [VPN_W-1:0]        walk_req_vpn,
  output logic [CTX_W-1:0]        walk_req_context,
  output logic [ENTRY_W-1:0]      walk_req_entry,
  input  logic                    walk_req_credit,
  input  logic                    walk_rsp_valid,
  input  logic [ENTRY_W-1:0]      walk_rsp_entry,
  input  logic [PPN_W-1:0]        walk_rsp_ppn,
  input  logic [ATTR_W-1:0]       walk_rsp_attr,
  input  logic                    walk_rsp_fault,
  output logic                    fill_done,
  input  logic                    sweep_start,
  input  logic [CTX_W-1:0]        sweep_context,
  output logic                    sweep_busy,
  output logic                    fault_event
);

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int TLB_TAG_W     = VPN_W - SET_W;
  localparam int WAY_W         = 64;
  localparam int ROW_W         = 2 * WAY_W;
  localparam int ENTRY_VALID   = 63;
  localparam int ENTRY_LARGE   = 62;
  localparam int ENTRY_CTX_LSB = 58;
  localparam int ENTRY_TAG_LSB = 30;
  localparam int ENTRY_PPN_LSB = 2;
  localparam int ENTRY_WRITE   = 1;
  localparam int ENTRY_READ    = 0;

  localparam int MQ_DEPTH       = 1 << ENTRY_W;

  // Three replay places for waiting misses and three held for the lookups
  // that the registered ready admits before their compare.
  localparam int REPLAY_DEPTH   = 6;
  localparam int REPLAY_INDEX_W = $clog2(REPLAY_DEPTH);
  localparam int OUT_DEPTH      = 4;
  localparam int RESULT_W       = 1 + ATTR_W + PPN_W;
  localparam int ANSWER_W       = TAG_W + RESULT_W;
  localparam int COUNT_W        = 4;

  // SRAM claims
  localparam logic [2:0] CLAIM_NONE        = 3'd0;
  localparam logic [2:0] CLAIM_FILL_READ   = 3'd1;
  localparam logic [2:0] CLAIM_FILL_WRITE  = 3'd2;
  localparam logic [2:0] CLAIM_SWEEP_READ  = 3'd3;
  localparam logic [2:0] CLAIM_SWEEP_WRITE = 3'd4;
  localparam logic [2:0] CLAIM_REPLAY      = 3'd5;
  localparam logic [2:0] CLAIM_GAP         = 3'd6;

  // Lookup stage contents
  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_LOOKUP = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;
  localparam logic [1:0] KIND_FILL   = 2'd3;

  localparam logic [2:0] GAP_SPACING = 3'd4;

  // Cycles that a miss answer waits before the port stops accepting lookups
  // until it enters the answer queue
  localparam logic [3:0] ANSWER_PATIENCE = 4'd12;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Sweeps
  logic                    init_active;
  logic [SET_W-1:0]        init_set;
  logic                    inval_pending;
  logic                    inval_claiming;
  logic                    inval_active;
  logic [CTX_W-1:0]        inval_context;
  logic [SET_W:0]          inval_claims;
  logic [SET_W-1:0]        inval_set;

  // SRAM claims
  logic [2:0]              claim_next;
  logic [2:0]              claim_q1;
  logic [2:0]              claim_q2;
  logic [2:0]              gap_hold;
  logic                    fill_request;
  logic                    replay_request;
  logic                    gap_request;
  logic                    fill_start;
  logic                    replay_start;

  // Request register
  logic                    request_valid;
  logic [VPN_W-1:0]        request_vpn;
  logic [CTX_W-1:0]        request_context;
  logic [TAG_W-1:0]        request_tag;
  logic                    accept;
  logic                    issue_enable;
  logic                    issue_enable_next;
  logic                    issue_request;
  logic                    issue_replay;
  logic                    issue_fill;

  // SRAM port
  logic                    ram_enable;
  logic                    ram_write;
  logic [SET_W-1:0]        ram_addr;
  logic [ROW_W-1:0]        ram_wdata;
  logic [ROW_W-1:0]        ram_rdata;
  logic [ROW_W-1:0]        sweep_wdata;
  logic [ROW_W-1:0]        fill_wdata;
  logic [WAY_W-1:0]        fill_entry;

  // Compare stage
  logic                    read_gclk;
  logic                    read_load;
  logic [1:0]              read_kind;
  logic [VPN_W-1:0]        read_vpn;
  logic [CTX_W-1:0]        read_context;
  logic [TAG_W-1:0]        read_tag;
  logic [WAY_W-1:0]        way          [2];
  logic [1:0]              way_match;
  logic                    read_enabled;
  logic                    read_is_lookup;
  logic                    miss_now;

  // Match stage
  logic [1:0]              match_kind;
  logic                    match_out;
  logic                    match_miss;
  logic                    match_fault;
  logic [PPN_W-1:0]        match_ppn;
  logic [ATTR_W-1:0]       match_attr;
  logic [VPN_W-1:0]        match_vpn;
  logic [CTX_W-1:0]        match_context;
  logic [TAG_W-1:0]        match_tag;
  logic                    match_lookup_miss;

  // Fill engine
  logic                    fill_busy;
  logic [ENTRY_W-1:0]      fill_index;
  logic [SET_W-1:0]        fill_set;
  logic                    fill_gclk;
  logic                    fill_way;
  logic                    fill_uses_toggle;
  logic [WAY_W-1:0]        fill_keep;
  logic                    fill_toggle;
  logic                    fill_choice;
  logic [MQ_DEPTH-1:0]     fill_pending;
  logic [ENTRY_W-1:0]      fill_pick;
  logic                    fill_drop;
  logic                    fill_write_now;
  logic [ENTRY_W-1:0]      fill_last;

  // Miss queue
  logic [MQ_DEPTH-1:0]     mq_valid;
  logic [MQ_DEPTH-1:0]     mq_leader;
  logic [MQ_DEPTH-1:0]     mq_open;
  logic [MQ_DEPTH-1:0]     mq_sent;
  logic [MQ_DEPTH-1:0]     mq_has_result;
  logic [MQ_DEPTH-1:0]     mq_answered;
  logic [MQ_DEPTH-1:0]     mq_filled;
  logic [ENTRY_W-1:0]      mq_link      [MQ_DEPTH];
  logic [VPN_W-1:0]        mq_vpn       [MQ_DEPTH];
  logic [CTX_W-1:0]        mq_context   [MQ_DEPTH];
  logic [TAG_W-1:0]        mq_tag       [MQ_DEPTH];
  logic [PPN_W-1:0]        mq_ppn       [MQ_DEPTH];
  logic [ATTR_W-1:0]       mq_attr      [MQ_DEPTH];
  logic [MQ_DEPTH-1:0]     mq_fault;
  logic [MQ_DEPTH-1:0]     mq_fault_arriving;
  logic [MQ_DEPTH-1:0]     mq_merge;
  logic                    merge_any;
  logic [ENTRY_W-1:0]      merge_index;
  logic                    mq_has_free;
  logic [ENTRY_W-1:0]      mq_free_index;
  logic                    queue_alloc;
  logic                    join_stored;
  logic                    join_arriving;
  logic [MQ_DEPTH-1:0]     take_result;
  logic [MQ_DEPTH-1:0]     load_result;
  logic [RESULT_W-1:0]     arriving_result;
  logic [RESULT_W-1:0]     stored_result;

  // Replay buffer
  logic [REPLAY_INDEX_W-1:0] replay_head;
  logic [REPLAY_INDEX_W-1:0] replay_tail;
  logic [REPLAY_INDEX_W-1:0] replay_count;
  logic [REPLAY_INDEX_W-1:0] replay_count_next;
  logic                    replay_waiting;
  logic [VPN_W-1:0]        replay_vpn     [REPLAY_DEPTH];
  logic [CTX_W-1:0]        replay_context [REPLAY_DEPTH];
  logic [TAG_W-1:0]        replay_tag     [REPLAY_DEPTH];
  logic [VPN_W-1:0]        replay_head_vpn;
  logic [CTX_W-1:0]        replay_head_context;
  logic [TAG_W-1:0]        replay_head_tag;
  logic                    replay_busy;
  logic                    replay_alloc;
  logic                    replay_done;

  // Answers and output queue
  logic [MQ_DEPTH-1:0]     answer_ready;
  logic                    answer_any;
  logic [ENTRY_W-1:0]      answer_index;
  logic                    answer_insert;
  logic [OUT_DEPTH-1:0]    out_valid;
  logic [ANSWER_W-1:0]     out_data     [OUT_DEPTH];
  logic [OUT_DEPTH-1:0]    out_shifted;
  logic [OUT_DEPTH-1:0]    out_load;
  logic                    out_pop;
  logic                    out_enter;
  logic [ANSWER_W-1:0]     enter_data;
  logic                    out_drained;
  logic [ENTRY_W-1:0]      answer_last;
  logic [3:0]              answer_wait;
  logic                    answer_overdue;

  // Walk request link
  logic                    walk_credit;
  logic                    walk_credit_now;
  logic [MQ_DEPTH-1:0]     send_ready;
  logic                    walk_send;
  logic [ENTRY_W-1:0]      send_index;
  logic                    walk_gclk;
  logic [ENTRY_W-1:0]      send_last;

  // Acceptance
  logic [COUNT_W-1:0]      out_count;
  logic [COUNT_W-1:0]      slots_free;
  logic [COUNT_W-1:0]      slots_needed;
  logic                    slot_ok;
  logic                    ready_basic;
  logic [1:0]              issue_outcome;
  logic [1:0]              ready_outcome;
  logic                    ready_next;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [1:0] first_set(input logic [3:0] bits);
    first_set = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i])
        first_set = 2'(i);
    end
  endfunction

  // First set bit after place last, in the order last + 1, last + 2, last + 3
  // and last, so that an entry passed over is picked before the last one again
  function automatic logic [1:0] first_after(input logic [3:0] bits, input logic [1:0] last);
    first_after = last;
    for (int k = 4; k >= 1; k--) begin
      if (bits[2'(last + 2'(k))])
        first_after = 2'(last + 2'(k));
    end
  endfunction

  function automatic logic [REPLAY_INDEX_W-1:0] next_place(input logic [REPLAY_INDEX_W-1:0] place);
    if (place == REPLAY_INDEX_W'(REPLAY_DEPTH - 1))
      next_place = '0;
    else
      next_place = place + REPLAY_INDEX_W'(1);
  endfunction

  function automatic logic [WAY_W-1:0] swept(input logic [WAY_W-1:0] entry,
                                             input logic [CTX_W-1:0] context_id);
    swept = entry;
    if (entry[ENTRY_CTX_LSB +: CTX_W] == context_id)
      swept[ENTRY_VALID] = 1'b0;
  endfunction

  // ==========================================================================
  // Power-on clear and invalidation sweep
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_set    <= '0;
    end else if (init_active) begin
      init_set <= init_set + SET_W'(1);
      if (&init_set)
        init_active <= 1'b0;
    end
  end

  // The sweep waits for a fill in progress, then claims every SRAM cycle
  // as read and write pairs of one set.
  always_ff @(posedge clk) begin
    if (reset) begin
      inval_pending  <= 1'b0;
      inval_claiming <= 1'b0;
      inval_active   <= 1'b0;
      inval_claims   <= '0;
      inval_set      <= '0;
    end else begin
      if (sweep_start) begin
        inval_pending <= 1'b1;
      end else if (inval_pending && !fill_busy) begin
        inval_pending  <= 1'b0;
        inval_claiming <= 1'b1;
        inval_active   <= 1'b1;
      end

      if (inval_claiming) begin
        inval_claims <= inval_claims + (SET_W + 1)'(1);
        if (&inval_claims)
          inval_claiming <= 1'b0;
      end

      if (claim_q2 == CLAIM_SWEEP_WRITE) begin
        inval_set <= inval_set + SET_W'(1);
        if (&inval_set)
          inval_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start)
      inval_context <= sweep_context;
  end

  assign sweep_busy = init_active | inval_pending | inval_active;

  // ==========================================================================
  // SRAM claims
  // ==========================================================================

  // Claims are decided two cycles ahead, so the registered ready can keep
  // a new lookup out of the claimed cycle.
  assign fill_request   = !fill_busy && (fill_pending != '0) && !mq_fault[fill_pick]
                          && !inval_pending && !inval_active && !sweep_start;
  assign replay_request = !replay_busy && replay_waiting && mq_has_free;
  assign gap_request    = answer_any && (gap_hold == '0);

  always_comb begin
    claim_next = CLAIM_NONE;
    if (init_active)
      claim_next = CLAIM_NONE;
    else if (claim_q2 == CLAIM_FILL_READ)
      claim_next = CLAIM_FILL_WRITE;
    else if (inval_claiming)
      claim_next = inval_claims[0] ? CLAIM_SWEEP_WRITE : CLAIM_SWEEP_READ;
    else if (fill_request)
      claim_next = CLAIM_FILL_READ;
    else if (replay_request)
      claim_next = CLAIM_REPLAY;
    else if (gap_request)
      claim_next = CLAIM_GAP;
  end

  assign fill_start   = claim_next == CLAIM_FILL_READ;
  assign replay_start = claim_next == CLAIM_REPLAY;

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_q1 <= CLAIM_NONE;
      claim_q2 <= CLAIM_NONE;
      gap_hold <= '0;
    end else begin
      claim_q1 <= claim_next;
      claim_q2 <= claim_q1;
      if (claim_next == CLAIM_GAP)
        gap_hold <= GAP_SPACING;
      else if (gap_hold != '0)
        gap_hold <= gap_hold - 3'd1;
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  // One entry is enough because a lookup is accepted only when it will issue
  // in the next cycle, or wait there for the core alone.
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= accept | (request_valid & !issue_request);
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_vpn     <= req_vaddr[VA_W-1:VA_W-VPN_W];
      request_context <= req_context;
      request_tag     <= req_tag;
    end
  end

  // ==========================================================================
  // SRAM operation
  // ==========================================================================

  assign issue_request     = request_valid & issue_enable & (claim_q2 == CLAIM_NONE) & !init_active;
  assign issue_replay   = issue_enable & (claim_q2 == CLAIM_REPLAY) & !init_active;
  assign issue_fill     = claim_q2 == CLAIM_FILL_READ;
  assign fill_write_now = claim_q2 == CLAIM_FILL_WRITE;

  always_comb begin
    fill_entry                                = '0;
    fill_entry[ENTRY_VALID]                   = 1'b1;
    fill_entry[ENTRY_LARGE]                   = mq_attr[fill_index][ATTR_64K];
    fill_entry[ENTRY_CTX_LSB +: CTX_W]        = mq_context[fill_index];
    fill_entry[ENTRY_TAG_LSB +: TLB_TAG_W]    = mq_vpn[fill_index][VPN_W-1:SET_W];
    fill_entry[ENTRY_PPN_LSB +: PPN_W]        = mq_ppn[fill_index];
    fill_entry[ENTRY_WRITE]                   = mq_attr[fill_index][ATTR_WRITE];
    fill_entry[ENTRY_READ]                    = mq_attr[fill_index][ATTR_READ];
  end

  assign fill_wdata  = fill_way ? {fill_entry, fill_keep} : {fill_keep, fill_entry};

  // The sweep writes the row it read in the cycle before, so its write data
  // comes straight from the SRAM output through one context compare.
  assign sweep_wdata = {swept(ram_rdata[ROW_W-1:WAY_W], inval_context),
                        swept(ram_rdata[WAY_W-1:0], inval_context)};

  always_comb begin
    ram_enable = 1'b0;
    ram_write  = 1'b0;
    ram_addr   = request_vpn[SET_W-1:0];
    ram_wdata  = fill_write_now ? fill_wdata : sweep_wdata;
    if (init_active) begin
      ram_enable = 1'b1;
      ram_write  = 1'b1;
      ram_addr   = init_set;
      ram_wdata  = '0;
    end else begin
      case (claim_q2)
        CLAIM_FILL_READ: begin
          ram_enable = 1'b1;
          ram_addr   = fill_set;
        end
        CLAIM_FILL_WRITE: begin
          ram_enable = 1'b1;
          ram_write  = 1'b1;
          ram_addr   = fill_set;
        end
        CLAIM_SWEEP_READ: begin
          ram_enable = 1'b1;
          ram_addr   = inval_set;
        end
        CLAIM_SWEEP_WRITE: begin
          ram_enable = 1'b1;
          ram_write  = 1'b1;
          ram_addr   = inval_set;
        end
        CLAIM_REPLAY: begin
          ram_enable = issue_replay;
          ram_addr   = replay_head_vpn[SET_W-1:0];
        end
        CLAIM_NONE: begin
          ram_enable = issue_request;
        end
        default: begin
          ram_enable = 1'b0;
        end
      endcase
    end
  end

  tlb_ram u_ram (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  assign read_load = issue_request | issue_replay | issue_fill;

  clock_gate u_read_gate (
    .clk    (clk),
    .enable (read_load),
    .scan_en(scan_en),
    .gclk   (read_gclk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      read_kind <= KIND_NONE;
    else if (issue_request)
      read_kind <= KIND_LOOKUP;
    else if (issue_replay)
      read_kind <= KIND_REPLAY;
    else if (issue_fill)
      read_kind <= KIND_FILL;
    else
      read_kind <= KIND_NONE;
  end

  always_ff @(posedge read_gclk) begin
    if (issue_replay) begin
      read_vpn     <= replay_head_vpn;
      read_context <= replay_head_context;
      read_tag     <= replay_head_tag;
    end else if (issue_fill) begin
      read_vpn     <= mq_vpn[fill_index];
      read_context <= mq_context[fill_index];
      read_tag     <= mq_tag[fill_index];
    end else begin
      read_vpn     <= request_vpn;
      read_context <= request_context;
      read_tag     <= request_tag;
    end
  end

  // Way compare
  assign way[0] = ram_rdata[WAY_W-1:0];
  assign way[1] = ram_rdata[ROW_W-1:WAY_W];

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_match[w] = way[w][ENTRY_VALID]
                          && (way[w][ENTRY_CTX_LSB +: CTX_W] == read_context)
                          && (way[w][ENTRY_TAG_LSB +: TLB_TAG_W] == read_vpn[VPN_W-1:SET_W]);
  end

  assign read_enabled   = context_enable[read_context];
  assign read_is_lookup = (read_kind == KIND_LOOKUP) || (read_kind == KIND_REPLAY);
  assign miss_now       = (read_kind == KIND_LOOKUP) && read_enabled && (way_match == 2'b00);

  // ==========================================================================
  // Match stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      match_kind <= KIND_NONE;
      match_out  <= 1'b0;
      match_miss <= 1'b0;
    end else begin
      match_kind <= read_kind;
      match_out  <= read_is_lookup && (!read_enabled || (way_match != 2'b00));
      match_miss <= read_is_lookup && read_enabled && (way_match == 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    match_vpn     <= read_vpn;
    match_context <= read_context;
    match_tag     <= read_tag;
    match_fault   <= !read_enabled;
    if (!read_enabled) begin
      match_ppn  <= '0;
      match_attr <= '0;
    end else if (way_match[0]) begin
      match_ppn  <= way[0][ENTRY_PPN_LSB +: PPN_W];
      match_attr <= {way[0][ENTRY_LARGE], way[0][ENTRY_WRITE], way[0][ENTRY_READ]};
    end else begin
      match_ppn  <= way[1][ENTRY_PPN_LSB +: PPN_W];
      match_attr <= {way[1][ENTRY_LARGE], way[1][ENTRY_WRITE], way[1][ENTRY_READ]};
    end
  end

  assign match_lookup_miss = match_miss && (match_kind == KIND_LOOKUP);

  // ==========================================================================
  // Fill engine
  // ==========================================================================

  // A fill reads its set, registers the way to replace and the way to keep,
  // and writes both back two cycles after the read.
  for (genvar i = 0; i < MQ_DEPTH; i++) begin : g_fill_pending
    assign fill_pending[i] = mq_valid[i] & mq_leader[i] & mq_has_result[i] & !mq_filled[i];
  end

  // Fills are picked round robin over the entries, so none waits without bound
  assign fill_pick = first_after(fill_pending, fill_last);
  assign fill_drop = !fill_busy && (fill_pending != '0) && mq_fault[fill_pick];

  always_ff @(posedge clk) begin
    if (reset)
      fill_last <= 2'(MQ_DEPTH - 1);
    else if (fill_start || fill_drop)
      fill_last <= fill_pick;
  end

  always_comb begin
    if (way_match[0])
      fill_choice = 1'b0;
    else if (way_match[1])
      fill_choice = 1'b1;
    else if (!way[0][ENTRY_VALID])
      fill_choice = 1'b0;
    else if (!way[1][ENTRY_VALID])
      fill_choice = 1'b1;
    else
      fill_choice = fill_toggle;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_busy   <= 1'b0;
      fill_toggle <= 1'b0;
      fill_done   <= 1'b0;
    end else begin
      fill_done <= fill_drop | fill_write_now;
      if (fill_start)
        fill_busy <= 1'b1;
      else if (fill_write_now)
        fill_busy <= 1'b0;
      if (fill_write_now && fill_uses_toggle)
        fill_toggle <= !fill_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_index <= fill_pick;
      fill_set   <= mq_vpn[fill_pick][SET_W-1:0];
    end
  end

  clock_gate u_fill_gate (
    .clk    (clk),
    .enable (read_kind == KIND_FILL),
    .scan_en(scan_en),
    .gclk   (fill_gclk)
  );

  always_ff @(posedge fill_gclk) begin
    fill_way         <= fill_choice;
    fill_uses_toggle <= (way_match == 2'b00) & way[0][ENTRY_VALID] & way[1][ENTRY_VALID];
    fill_keep        <= fill_choice ? way[0] : way[1];
  end

  // ==========================================================================
  // Miss queue
  // ==========================================================================

  // Merge compare against registered entries
  // An entry that holds or is taking a fault result takes no followers. A
  // fault is never written, so a retry that followed it would take the old
  // fault again after the page is mapped, and it starts its own walk instead.
  for (genvar i = 0; i < MQ_DEPTH; i++) begin : g_merge
    assign mq_fault_arriving[i] = walk_rsp_valid && walk_rsp_fault && (walk_rsp_entry == ENTRY_W'(i));
    assign mq_merge[i]          = mq_valid[i] && mq_leader[i] && mq_open[i] && !mq_fault_arriving[i]
                                  && (mq_context[i] == match_context) && (mq_vpn[i] == match_vpn);
  end

  assign merge_any     = mq_merge != '0;
  assign merge_index   = first_set(mq_merge);
  assign mq_has_free   = mq_valid != '1;
  assign mq_free_index = first_set(~mq_valid);
  // While a miss waits, only the replayed head may take an entry, so an entry
  // that frees is kept for it and no later miss can pass it.
  assign queue_alloc   = match_miss & mq_has_free & ((match_kind == KIND_REPLAY) | !replay_waiting);

  // A result arriving in this cycle is bypassed to a miss joining its leader
  assign arriving_result = walk_rsp_fault ? {1'b1, {(ATTR_W + PPN_W){1'b0}}}
                                          : {1'b0, walk_rsp_attr, walk_rsp_ppn};
  assign stored_result   = {1'b0, mq_attr[merge_index], mq_ppn[merge_index]};
  assign join_stored     = merge_any & mq_has_result[merge_index];
  assign join_arriving   = merge_any & walk_rsp_valid & (walk_rsp_entry == merge_index);

  for (genvar i = 0; i < MQ_DEPTH; i++) begin : g_entry
    logic                request_gclk;
    logic                result_gclk;
    logic                alloc_here;
    logic [VPN_W-1:0]    vpn_q;
    logic [CTX_W-1:0]    context_q;
    logic [TAG_W-1:0]    tag_q;
    logic [RESULT_W-1:0] result_q;

    assign alloc_here     = queue_alloc && (mq_free_index == ENTRY_W'(i));
    assign take_result[i] = mq_valid[i] && !mq_has_result[i] && walk_rsp_valid
                            && (walk_rsp_entry == (mq_leader[i] ? ENTRY_W'(i) : mq_link[i]));
    assign load_result[i] = take_result[i] | (alloc_here & (join_stored | join_arriving));

    always_ff @(posedge clk) begin
      if (reset) begin
        mq_valid[i]      <= 1'b0;
        mq_leader[i]     <= 1'b0;
        mq_open[i]       <= 1'b0;
        mq_sent[i]       <= 1'b0;
        mq_has_result[i] <= 1'b0;
        mq_answered[i]   <= 1'b0;
        mq_filled[i]     <= 1'b0;
        mq_link[i]       <= '0;
      end else if (alloc_here) begin
        mq_valid[i]      <= 1'b1;
        mq_leader[i]     <= !merge_any;
        mq_open[i]       <= !merge_any;
        mq_sent[i]       <= merge_any;
        mq_has_result[i] <= join_stored | join_arriving;
        mq_answered[i]   <= 1'b0;
        mq_filled[i]     <= merge_any;
        mq_link[i]       <= merge_index;
      end else begin
        // Freed one cycle after the fill write, since a lookup that read the
        // set between the fill's read and write reaches the merge only then.
        if (mq_answered[i] && mq_filled[i])
          mq_valid[i] <= 1'b0;
        if (take_result[i])
          mq_has_result[i] <= 1'b1;
        if (take_result[i] && walk_rsp_fault)
          mq_open[i] <= 1'b0;
        if (answer_insert && (answer_index == ENTRY_W'(i)))
          mq_answered[i] <= 1'b1;
        if ((fill_write_now && (fill_index == ENTRY_W'(i)))
            || (fill_drop && (fill_pick == ENTRY_W'(i))))
          mq_filled[i] <= 1'b1;
        if (walk_send && (send_index == ENTRY_W'(i)))
          mq_sent[i] <= 1'b1;
        if (sweep_start)
          mq_open[i] <= 1'b0;
      end
    end

    // Entry contents
    clock_gate u_request_gate (
      .clk    (clk),
      .enable (alloc_here),
      .scan_en(scan_en),
      .gclk   (request_gclk)
    );

    always_ff @(posedge request_gclk) begin
      vpn_q     <= match_vpn;
      context_q <= match_context;
      tag_q     <= match_tag;
    end

    assign mq_vpn[i]     = vpn_q;
    assign mq_context[i] = context_q;
    assign mq_tag[i]     = tag_q;

    clock_gate u_result_gate (
      .clk    (clk),
      .enable (load_result[i]),
      .scan_en(scan_en),
      .gclk   (result_gclk)
    );

    always_ff @(posedge result_gclk) begin
      if (alloc_here && join_stored)
        result_q <= stored_result;
      else
        result_q <= arriving_result;
    end

    assign {mq_fault[i], mq_attr[i], mq_ppn[i]} = result_q;
  end

  // ==========================================================================
  // Replay buffer
  // ==========================================================================

  // The buffer is a queue in acceptance order. A lookup that misses joins its
  // tail while it holds a miss, even with an entry free or an open entry to
  // follow, and only its head is replayed, one replay at a time.
  assign replay_waiting = replay_count != '0;
  assign replay_alloc   = match_lookup_miss & (replay_waiting | !mq_has_free);
  assign replay_done    = (match_kind == KIND_REPLAY) & (match_out | queue_alloc);

  always_comb begin
    replay_count_next = replay_count;
    if (replay_alloc)
      replay_count_next = replay_count + REPLAY_INDEX_W'(1);
    else if (replay_done)
      replay_count_next = replay_count - REPLAY_INDEX_W'(1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_head  <= '0;
      replay_tail  <= '0;
      replay_count <= '0;
      replay_busy  <= 1'b0;
    end else begin
      if (replay_start) begin
        replay_busy <= 1'b1;
      end else if ((claim_q2 == CLAIM_REPLAY) && !issue_replay) begin
        replay_busy <= 1'b0;
      end else if (match_kind == KIND_REPLAY) begin
        replay_busy <= 1'b0;
      end

      replay_count <= replay_count_next;
      if (replay_alloc)
        replay_tail <= next_place(replay_tail);
      if (replay_done)
        replay_head <= next_place(replay_head);
    end
  end

  // Head in flight
  always_comb begin
    replay_head_vpn     = replay_vpn[0];
    replay_head_context = replay_context[0];
    replay_head_tag     = replay_tag[0];
    for (int j = 1; j < REPLAY_DEPTH; j++) begin
      if (replay_head == REPLAY_INDEX_W'(j)) begin
        replay_head_vpn     = replay_vpn[j];
        replay_head_context = replay_context[j];
        replay_head_tag     = replay_tag[j];
      end
    end
  end

  for (genvar j = 0; j < REPLAY_DEPTH; j++) begin : g_replay
    logic             replay_gclk;
    logic [VPN_W-1:0] vpn_q;
    logic [CTX_W-1:0] context_q;
    logic [TAG_W-1:0] tag_q;

    clock_gate u_replay_gate (
      .clk    (clk),
      .enable (replay_alloc && (replay_tail == REPLAY_INDEX_W'(j))),
      .scan_en(scan_en),
      .gclk   (replay_gclk)
    );

    always_ff @(posedge replay_gclk) begin
      vpn_q     <= match_vpn;
      context_q <= match_context;
      tag_q     <= match_tag;
    end

    assign replay_vpn[j]     = vpn_q;
    assign replay_context[j] = context_q;
    assign replay_tag[j]     = tag_q;
  end

  // ==========================================================================
  // Answers and output queue
  // ==========================================================================

  // An answer enters only where no hit does and nothing waits ahead of it,
  // so it never delays a hit. Answers are picked round robin over the
  // entries, and one that has waited ANSWER_PATIENCE cycles holds acceptance
  // until it enters, so that responses leaving at a slow, steady rate cannot
  // keep the queue from draining.
  for (genvar i = 0; i < MQ_DEPTH; i++) begin : g_answer
    assign answer_ready[i] = mq_valid[i] & mq_has_result[i] & !mq_answered[i];
  end

  assign answer_any    = answer_ready != '0;
  assign answer_index  = first_after(answer_ready, answer_last);
  assign out_pop       = out_valid[0] & rsp_ready;
  assign out_drained   = !out_valid[1] & (!out_valid[0] | rsp_ready);
  assign answer_insert = answer_any & !match_out & out_drained;
  assign out_enter     = match_out | answer_insert;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_last <= 2'(MQ_DEPTH - 1);
      answer_wait <= '0;
    end else begin
      if (answer_insert)
        answer_last <= answer_index;
      if (!answer_any || answer_insert)
        answer_wait <= '0;
      else if (!answer_overdue)
        answer_wait <= answer_wait + 4'd1;
    end
  end

  assign answer_overdue = answer_wait == ANSWER_PATIENCE;
  assign enter_data    = match_out ? {match_tag, match_fault, match_attr, match_ppn}
                                   : {mq_tag[answer_index], mq_fault[answer_index],
                                      mq_attr[answer_index], mq_ppn[answer_index]};

  always_comb begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_pop)
        out_shifted[i] = (i < OUT_DEPTH - 1) ? out_valid[(i + 1) % OUT_DEPTH] : 1'b0;
      else
        out_shifted[i] = out_valid[i];
    end
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (i == 0)
        out_load[i] = out_enter & !out_shifted[0];
      else
        out_load[i] = out_enter & !out_shifted[i] & out_shifted[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= '0;
    else
      out_valid <= out_shifted | out_load;
  end

  // Each entry is loaded from its two candidates, one for either value of
  // rsp_ready, so the input only steers the last multiplexer.
  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out
    logic [ANSWER_W-1:0] if_taken;
    logic [ANSWER_W-1:0] if_held;

    if (i == OUT_DEPTH - 1) begin : g_last
      assign if_taken = enter_data;
    end else begin : g_inner
      assign if_taken = out_valid[i + 1] ? out_data[i + 1] : enter_data;
    end
    assign if_held = out_valid[i] ? out_data[i] : enter_data;

    if (i == 0) begin : g_head
      logic [ANSWER_W-1:0] head_q;

      always_ff @(posedge clk) begin
        head_q <= rsp_ready ? if_taken : if_held;
      end

      assign out_data[i] = head_q;
    end else begin : g_tail
      logic                out_gclk;
      logic [ANSWER_W-1:0] data_q;

      clock_gate u_out_gate (
        .clk    (clk),
        .enable (out_valid[i - 1]),
        .scan_en(scan_en),
        .gclk   (out_gclk)
      );

      always_ff @(posedge out_gclk) begin
        data_q <= rsp_ready ? if_taken : if_held;
      end

      assign out_data[i] = data_q;
    end
  end

  assign rsp_valid                      = out_valid[0];
  assign {rsp_tag, rsp_fault, rsp_attr, rsp_ppn} = out_data[0];

  always_ff @(posedge clk) begin
    if (reset)
      fault_event <= 1'b0;
    else
      fault_event <= out_pop & rsp_fault;
  end

  // ==========================================================================
  // Walk request link
  // ==========================================================================

  for (genvar i = 0; i < MQ_DEPTH; i++) begin : g_send
    assign send_ready[i] = mq_valid[i] & mq_leader[i] & !mq_sent[i];
  end

  assign walk_credit_now = walk_credit | walk_req_credit;
  assign walk_send       = walk_credit_now && (send_ready != '0);
  // Leaders are sent round robin over the entries, so a leader waits for at
  // most three others of its port
  assign send_index      = first_after(send_ready, send_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_req_valid <= 1'b0;
      walk_credit    <= 1'b1;
      send_last      <= 2'(MQ_DEPTH - 1);
    end else begin
      walk_req_valid <= walk_send;
      walk_credit    <= walk_credit_now & !walk_send;
      if (walk_send)
        send_last <= send_index;
    end
  end

  clock_gate u_walk_gate (
    .clk    (clk),
    .enable (walk_send),
    .scan_en(scan_en),
    .gclk   (walk_gclk)
  );

  always_ff @(posedge walk_gclk) begin
    walk_req_vpn     <= mq_vpn[send_index];
    walk_req_context <= mq_context[send_index];
    walk_req_entry   <= send_index;
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  // A lookup is accepted only if it will issue in the cycle after it is
  // taken, will find its output cycle free when the core keeps taking
  // responses, and will find a replay place should it miss. Only replay
  // places count, since a miss joins a queue that holds a miss whatever the
  // miss queue holds. A miss now in the compare stage is counted from the
  // compare itself, so a port with a full miss queue keeps its full rate.
  always_comb begin
    out_count = '0;
    for (int i = 0; i < OUT_DEPTH; i++)
      out_count = out_count + COUNT_W'(out_valid[i]);

    slots_free   = COUNT_W'(REPLAY_DEPTH) - COUNT_W'(replay_count_next);
    slots_needed = COUNT_W'(miss_now) + COUNT_W'(request_valid) + COUNT_W'(req_ready) + COUNT_W'(1);
  end

  assign slot_ok     = slots_needed <= slots_free;
  assign ready_basic = !init_active && !inval_pending && !inval_active && !sweep_start
                       && (claim_next == CLAIM_NONE) && slot_ok && !answer_overdue;

  // Both outcomes of rsp_ready are prepared, so the input only selects
  for (genvar taken = 0; taken < 2; taken++) begin : g_outcome
    logic               drained;
    logic               inserted;
    logic [COUNT_W-1:0] count_next;
    logic [1:0]         request_after;

    assign drained    = !out_valid[1] && (!out_valid[0] || (taken == 1));
    assign inserted   = answer_any && !match_out && drained;
    assign count_next = out_count - COUNT_W'(out_valid[0] && (taken == 1)) + COUNT_W'(match_out || inserted);
    assign request_after = 2'(request_valid && !issue_request) + 2'(req_ready);

    assign issue_outcome[taken] = (count_next + COUNT_W'(read_is_lookup) + COUNT_W'(issue_request | issue_replay)
                                   + COUNT_W'(1)) <= COUNT_W'(OUT_DEPTH);
    assign ready_outcome[taken] = (count_next <= COUNT_W'(1))
                                  && ((request_after == '0)
                                      || ((request_after == 2'd1) && issue_outcome[taken]
                                          && (claim_q1 == CLAIM_NONE)));
  end

  assign issue_enable_next = rsp_ready ? issue_outcome[1] : issue_outcome[0];
  assign ready_next        = ready_basic && (rsp_ready ? ready_outcome[1] : ready_outcome[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready    <= 1'b0;
      issue_enable <= 1'b0;
    end else begin
      req_ready    <= ready_next;
      issue_enable <= issue_enable_next;
    end
  end

endmodule
