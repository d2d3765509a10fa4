// ============================================================================
// walk_alloc.sv : request slots, walker allocator and both crossbars
// ============================================================================

module walk_alloc
  import mmu_pkg::*;
#(
  parameter int NUM_WALKERS = 8
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic [NUM_PORTS-1:0]            req_valid,
  input  logic [NUM_PORTS*VPN_W-1:0]      req_vpn,
  input  logic [NUM_PORTS*CTX_W-1:0]      req_context,
  input  logic [NUM_PORTS*ENTRY_W-1:0]    req_entry,
  output logic [NUM_PORTS-1:0]            req_credit,
  output logic [NUM_PORTS-1:0]            rsp_valid,
  output logic [NUM_PORTS*ENTRY_W-1:0]    rsp_entry,
  output logic [NUM_PORTS*PPN_W-1:0]      rsp_ppn,
  output logic [NUM_PORTS*ATTR_W-1:0]     rsp_attr,
  output logic [NUM_PORTS-1:0]            rsp_fault,
  input  logic [NUM_PORTS-1:0]            fill_done,
  input  logic                            grant_hold,
  output logic                            walks_idle,
  input  logic                            cache_fill_pending,
  output logic [NUM_WALKERS-1:0]          grant_valid,
  output logic [NUM_WALKERS*VPN_W-1:0]    grant_vpn,
  output logic [NUM_WALKERS*CTX_W-1:0]    grant_context,
  output logic [NUM_WALKERS*PORT_W-1:0]   grant_port,
  output logic [NUM_WALKERS*ENTRY_W-1:0]  grant_entry,
  input  logic [NUM_WALKERS-1:0]          result_valid,
  input  logic [NUM_WALKERS*PORT_W-1:0]   result_port,
  input  logic [NUM_WALKERS*ENTRY_W-1:0]  result_entry,
  input  logic [NUM_WALKERS*PPN_W-1:0]    result_ppn,
  input  logic [NUM_WALKERS*ATTR_W-1:0]   result_attr,
  input  logic [NUM_WALKERS-1:0]          result_fault,
  output logic [NUM_WALKERS-1:0]          result_taken
);

  localparam int COUNT_BITS = (NUM_WALKERS > NUM_PORTS) ? NUM_WALKERS : NUM_PORTS;
  localparam int RANK_N     = COUNT_BITS + 1;
  localparam int COUNT_W    = $clog2((NUM_PORTS << ENTRY_W) + 1);

  // Sum of two one-hot counts
  function automatic logic [RANK_N-1:0] one_hot_sum(logic [RANK_N-1:0] left, logic [RANK_N-1:0] right);
    logic [RANK_N-1:0] sum;
    sum = '0;
    for (int i = 0; i < RANK_N; i++) begin
      for (int j = 0; i + j < RANK_N; j++) begin
        sum[i+j] |= left[i] & right[j];
      end
    end
    return sum;
  endfunction

  // One-hot count of set bits, summed as a balanced tree
  function automatic logic [RANK_N-1:0] count_ones(logic [COUNT_BITS-1:0] bits);
    logic [RANK_N-1:0] partial [COUNT_BITS];
    for (int bit_index = 0; bit_index < COUNT_BITS; bit_index++) begin
      partial[bit_index] = bits[bit_index] ? RANK_N'(2) : RANK_N'(1);
    end
    for (int span = 1; span < COUNT_BITS; span *= 2) begin
      for (int bit_index = 0; bit_index + span < COUNT_BITS; bit_index += 2 * span) begin
        partial[bit_index] = one_hot_sum(partial[bit_index], partial[bit_index + span]);
      end
    end
    return partial[0];
  endfunction

  // ==========================================================================
  // Request slots
  // ==========================================================================

  logic [NUM_PORTS-1:0] slot_valid;
  logic [VPN_W-1:0]     slot_vpn     [NUM_PORTS];
  logic [CTX_W-1:0]     slot_context [NUM_PORTS];
  logic [ENTRY_W-1:0]   slot_entry   [NUM_PORTS];
  logic [NUM_PORTS-1:0] port_granted;

  // The port sends a request only while it holds the credit, so a slot is
  // always empty when req_valid arrives.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      req_credit <= '0;
    end else begin
      slot_valid <= (slot_valid & ~port_granted) | req_valid;
      req_credit <= port_granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (req_valid[port]) begin
        slot_vpn[port]     <= req_vpn[port*VPN_W +: VPN_W];
        slot_context[port] <= req_context[port*CTX_W +: CTX_W];
        slot_entry[port]   <= req_entry[port*ENTRY_W +: ENTRY_W];
      end
    end
  end

  // ==========================================================================
  // Allocator
  // ==========================================================================

  // Port priority starts at the pointer and wraps. The pointer is kept as a
  // thermometer, bit q set when port q is at or above the pointer. The last
  // port is always at or above it, so only the lower bits are stored.
  logic [NUM_PORTS-2:0]   pointer_low;
  logic [NUM_PORTS-1:0]   pointer_above;
  logic [NUM_WALKERS-1:0] walker_busy;
  logic [NUM_WALKERS-1:0] walker_free;

  assign walker_free   = ~walker_busy;
  assign pointer_above = {1'b1, pointer_low};

  // Ranks are kept one-hot, bit n set for a rank of n. A one-hot count
  // needs no carry chain, and comparing two ranks is one AND-OR, which keeps
  // the allocation inside one cycle.
  logic [RANK_N-1:0] walker_rank [NUM_WALKERS];

  always_comb begin
    for (int walker = 0; walker < NUM_WALKERS; walker++) begin
      walker_rank[walker] = count_ones(COUNT_BITS'(walker_free & (NUM_WALKERS'(1 << walker) - 1'b1)));
    end
  end

  // Port ranks among requesting slots in round-robin order
  logic [NUM_PORTS-1:0] port_ahead [NUM_PORTS];
  logic [RANK_N-1:0]    port_rank  [NUM_PORTS];

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other < port) begin
          port_ahead[port][other] = pointer_above[other] | ~pointer_above[port];
        end else if (other > port) begin
          port_ahead[port][other] = pointer_above[other] & ~pointer_above[port];
        end else begin
          port_ahead[port][other] = 1'b0;
        end
      end
      port_rank[port] = count_ones(COUNT_BITS'(slot_valid & port_ahead[port]));
    end
  end

  // Grant matrix
  // The n-th requesting port in priority order takes the n-th free walker,
  // so every grant of the cycle is found in parallel.
  logic [NUM_WALKERS-1:0] grant_match [NUM_PORTS];
  logic [NUM_WALKERS-1:0] walker_granted;
  logic [PORT_W-1:0]      walker_port [NUM_WALKERS];

  always_comb begin
    walker_granted = '0;
    for (int walker = 0; walker < NUM_WALKERS; walker++) begin
      walker_port[walker] = '0;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int walker = 0; walker < NUM_WALKERS; walker++) begin
        grant_match[port][walker] = slot_valid[port]
                                  & walker_free[walker]
                                  & ~grant_hold
                                  & |(port_rank[port] & walker_rank[walker]);
        walker_granted[walker] |= grant_match[port][walker];
        walker_port[walker]    |= grant_match[port][walker] ? PORT_W'(port) : '0;
      end
      port_granted[port] = |grant_match[port];
    end
  end

  // Next pointer one past the first port in priority order, which is
  // granted whenever a walker is free. Taking it from the request ranks
  // alone keeps the walker count off the pointer path. A port waits for at
  // most NUM_PORTS cycles that grant.
  logic [NUM_PORTS-1:0] port_first;
  logic [NUM_PORTS-2:0] pointer_next;
  logic                 pointer_move;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_first[port] = slot_valid[port] & ~|(slot_valid & port_ahead[port]);
    end
    for (int port = 0; port < NUM_PORTS - 1; port++) begin
      pointer_next[port] = |(port_first & NUM_PORTS'((1 << port) - 1)) | port_first[NUM_PORTS-1];
    end
  end

  assign pointer_move = |slot_valid & |walker_free & ~grant_hold;

  logic [PORT_W-1:0] grant_port_select [NUM_WALKERS];

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_low   <= '1;
      walker_busy   <= '0;
      grant_valid   <= '0;
    end else begin
      if (pointer_move) begin
        pointer_low <= pointer_next;
      end
      walker_busy <= (walker_busy | walker_granted) & ~result_taken;
      grant_valid <= walker_granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int walker = 0; walker < NUM_WALKERS; walker++) begin
      grant_port_select[walker] <= walker_port[walker];
    end
  end

  // ==========================================================================
  // Request crossbar
  // ==========================================================================

  always_comb begin
    for (int walker = 0; walker < NUM_WALKERS; walker++) begin
      grant_vpn[walker*VPN_W +: VPN_W]       = slot_vpn[grant_port_select[walker]];
      grant_context[walker*CTX_W +: CTX_W]   = slot_context[grant_port_select[walker]];
      grant_entry[walker*ENTRY_W +: ENTRY_W] = slot_entry[grant_port_select[walker]];
      grant_port[walker*PORT_W +: PORT_W]    = grant_port_select[walker];
    end
  end

  // ==========================================================================
  // Return crossbar
  // ==========================================================================

  // Each port takes one result per cycle, round robin over walkers. The mask
  // marks walkers after the last one taken for that port.
  logic [NUM_WALKERS-1:0] return_request [NUM_PORTS];
  logic [NUM_WALKERS-1:0] return_masked  [NUM_PORTS];
  logic [NUM_WALKERS-1:0] return_choice  [NUM_PORTS];
  logic [NUM_WALKERS-1:0] return_pick    [NUM_PORTS];
  logic [NUM_WALKERS-1:0] return_after   [NUM_PORTS];
  logic [NUM_WALKERS-1:0] return_mask    [NUM_PORTS];

  always_comb begin
    result_taken = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int walker = 0; walker < NUM_WALKERS; walker++) begin
        return_request[port][walker] = result_valid[walker]
                                     & (result_port[walker*PORT_W +: PORT_W] == PORT_W'(port));
      end
      return_masked[port] = return_request[port] & return_mask[port];
      return_choice[port] = (|return_masked[port]) ? return_masked[port] : return_request[port];
      for (int walker = 0; walker < NUM_WALKERS; walker++) begin
        return_after[port][walker] = |(return_choice[port] & NUM_WALKERS'((1 << walker) - 1));
      end
      return_pick[port] = return_choice[port] & ~return_after[port];
      result_taken |= return_pick[port];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        return_mask[port] <= '0;
      end
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        rsp_valid[port] <= |return_request[port];
        if (|return_request[port]) begin
          return_mask[port] <= return_after[port];
        end
      end
    end
  end

  // Result registers toward the ports
  logic [ENTRY_W-1:0] return_entry [NUM_PORTS];
  logic [PPN_W-1:0]   return_ppn   [NUM_PORTS];
  logic [ATTR_W-1:0]  return_attr  [NUM_PORTS];
  logic               return_fault [NUM_PORTS];

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      return_entry[port] = '0;
      return_ppn[port]   = '0;
      return_attr[port]  = '0;
      return_fault[port] = 1'b0;
      for (int walker = 0; walker < NUM_WALKERS; walker++) begin
        if (return_pick[port][walker]) begin
          return_entry[port] |= result_entry[walker*ENTRY_W +: ENTRY_W];
          return_ppn[port]   |= result_ppn[walker*PPN_W +: PPN_W];
          return_attr[port]  |= result_attr[walker*ATTR_W +: ATTR_W];
          return_fault[port] |= result_fault[walker];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      rsp_entry[port*ENTRY_W +: ENTRY_W] <= return_entry[port];
      rsp_ppn[port*PPN_W +: PPN_W]       <= return_ppn[port];
      rsp_attr[port*ATTR_W +: ATTR_W]    <= return_attr[port];
      rsp_fault[port]                    <= return_fault[port];
    end
  end

  // ==========================================================================
  // Outstanding walks
  // ==========================================================================

  // A walk is counted from the cycle its grant reaches the walker until its
  // port reports the fill written or dropped. The grant cycle itself is
  // covered by grant_valid, so the count is exact in every cycle.
  logic [COUNT_W-1:0] walk_count;
  logic [COUNT_W-1:0] grant_count;
  logic [COUNT_W-1:0] done_count;

  always_comb begin
    grant_count = '0;
    for (int walker = 0; walker < NUM_WALKERS; walker++) begin
      grant_count += COUNT_W'(grant_valid[walker]);
    end
    done_count = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      done_count += COUNT_W'(fill_done[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_count <= '0;
    end else begin
      walk_count <= walk_count + grant_count - done_count;
    end
  end

  assign walks_idle = (walk_count == '0) & ~|grant_valid & ~cache_fill_pending;

endmodule
