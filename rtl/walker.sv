// ============================================================================
// walker.sv : four-level page-table walker
// ============================================================================

module walker
  import mmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          grant_valid,
  input  logic [VPN_W-1:0]              grant_vpn,
  input  logic [CTX_W-1:0]              grant_context,
  input  logic [PORT_W-1:0]             grant_port,
  input  logic [ENTRY_W-1:0]            grant_entry,
  input  logic [NUM_CONTEXTS*PPN_W-1:0] context_base,
  input  logic [NUM_CONTEXTS-1:0]       context_enable,
  output logic                          probe_valid,
  input  logic                          probe_ready,
  output logic [1:0]                    probe_level,
  output logic [CTX_W-1:0]              probe_context,
  output logic [VPN_W-1:0]              probe_vpn,
  input  logic                          probe_rsp_valid,
  input  logic                          probe_rsp_hit,
  input  logic [PPN_W-1:0]              probe_rsp_ppn,
  output logic                          cache_fill_valid,
  input  logic                          cache_fill_ready,
  output logic [1:0]                    cache_fill_level,
  output logic [CTX_W-1:0]              cache_fill_context,
  output logic [VPN_W-1:0]              cache_fill_vpn,
  output logic [PPN_W-1:0]              cache_fill_ppn,
  output logic                          mem_req_valid,
  input  logic                          mem_req_ready,
  output logic [PA_W-1:0]               mem_req_addr,
  input  logic                          mem_rsp_valid,
  input  logic [63:0]                   mem_rsp_data,
  input  logic                          mem_rsp_error,
  output logic                          result_valid,
  output logic [PORT_W-1:0]             result_port,
  output logic [ENTRY_W-1:0]            result_entry,
  output logic [PPN_W-1:0]              result_ppn,
  output logic [ATTR_W-1:0]             result_attr,
  output logic                          result_fault,
  input  logic                          result_taken
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_PROBE,
    STATE_PROBE_WAIT,
    STATE_READ,
    STATE_READ_WAIT,
    STATE_FILL_WAIT,
    STATE_DONE
  } state_t;

  // table_ppn holds the next table during the walk and the leaf page, or 0
  // after a fault, once the walk is done.
  state_t             state;
  logic [1:0]         level;
  logic [VPN_W-1:0]   walk_vpn;
  logic [CTX_W-1:0]   walk_context;
  logic [PORT_W-1:0]  walk_port;
  logic [ENTRY_W-1:0] walk_entry;
  logic [PPN_W-1:0]   table_ppn;
  logic [ATTR_W-1:0]  leaf_attr;
  logic               walk_fault;
  logic               fill_valid;
  logic [1:0]         fill_level;
  logic [PPN_W-1:0]   fill_ppn;

  // ==========================================================================
  // Entry checks
  // ==========================================================================

  logic [PPN_W-1:0] entry_ppn;
  logic             entry_valid;
  logic             entry_table;
  logic             entry_fault;
  logic             entry_contiguous;
  logic             at_leaf;
  logic             context_enabled;
  logic             fill_free;

  assign entry_ppn        = mem_rsp_data[PA_W-1:12];
  assign entry_valid      = mem_rsp_data[PTE_VALID];
  assign entry_table      = mem_rsp_data[PTE_TABLE];
  assign entry_contiguous = mem_rsp_data[PTE_CONTIG];
  assign at_leaf          = (level == 2'd3);
  assign entry_fault      = mem_rsp_error | ~entry_valid | (~at_leaf & ~entry_table);
  assign context_enabled  = context_enable[walk_context];
  assign fill_free        = ~fill_valid | cache_fill_ready;

  // State decodes
  logic walk_start;
  logic probe_hit;
  logic entry_read;

  assign walk_start = (state == STATE_START);
  assign probe_hit  = (state == STATE_PROBE_WAIT) & probe_rsp_valid & probe_rsp_hit;
  assign entry_read = (state == STATE_READ_WAIT) & mem_rsp_valid;

  // ==========================================================================
  // Walk sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= STATE_IDLE;
      fill_valid <= 1'b0;
    end else begin
      if (cache_fill_ready) begin
        fill_valid <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (grant_valid) begin
            state <= STATE_START;
          end
        end

        // Base and enable are sampled once, from the registered context
        STATE_START: begin
          if (context_enabled) begin
            state <= STATE_PROBE;
          end else begin
            state <= STATE_DONE;
          end
        end

        STATE_PROBE: begin
          if (probe_ready) begin
            state <= STATE_PROBE_WAIT;
          end
        end

        // Probe levels 2, 1, 0 and read memory below the first hit
        STATE_PROBE_WAIT: begin
          if (probe_rsp_valid) begin
            if (probe_rsp_hit || (level == 2'd0)) begin
              state <= STATE_READ;
            end else begin
              state <= STATE_PROBE;
            end
          end
        end

        STATE_READ: begin
          if (mem_req_ready) begin
            state <= STATE_READ_WAIT;
          end
        end

        STATE_READ_WAIT: begin
          if (mem_rsp_valid) begin
            if (entry_fault || at_leaf) begin
              state <= STATE_DONE;
            end else if (fill_free) begin
              fill_valid <= 1'b1;
              state      <= STATE_READ;
            end else begin
              state <= STATE_FILL_WAIT;
            end
          end
        end

        // Only one fill is buffered, so a second table entry waits here
        STATE_FILL_WAIT: begin
          if (fill_free) begin
            fill_valid <= 1'b1;
            state      <= STATE_READ;
          end
        end

        STATE_DONE: begin
          if (result_taken) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Level 2 at the start, one down after a walk-cache miss above level 0,
  // one up after a walk-cache hit and after each table entry is taken. The
  // level is loaded with one value chosen ahead of it, as the walk data are.
  logic       level_up;
  logic       level_down;
  logic [1:0] level_next;

  assign level_up   = probe_hit | (fill_free & ((entry_read & ~entry_fault & ~at_leaf) | (state == STATE_FILL_WAIT)));
  assign level_down = (state == STATE_PROBE_WAIT) & probe_rsp_valid & ~probe_rsp_hit & (level != 2'd0);

  always_comb begin
    if (walk_start) begin
      level_next = 2'd2;
    end else if (level_down) begin
      level_next = level - 2'd1;
    end else begin
      level_next = level + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      level <= '0;
    end else if (walk_start || level_up || level_down) begin
      level <= level_next;
    end
  end

  // ==========================================================================
  // Walk data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      walk_vpn     <= grant_vpn;
      walk_context <= grant_context;
      walk_port    <= grant_port;
      walk_entry   <= grant_entry;
    end
  end

  // Each register loads one value chosen ahead of it. Loads written as
  // branches of exclusive states would leave an unknown default in the
  // reference that equivalence is proved against.
  logic             table_load;
  logic             attr_load;
  logic             fault_load;
  logic             fill_load;
  logic [PPN_W-1:0] entry_next;
  logic [PPN_W-1:0] table_next;

  assign table_load = walk_start | probe_hit | entry_read;
  assign attr_load  = walk_start | (entry_read & ~entry_fault & at_leaf);
  assign fault_load = walk_start | (entry_read & entry_fault);

  assign entry_next = (at_leaf && entry_contiguous) ? {entry_ppn[PPN_W-1:4], walk_vpn[3:0]} : entry_ppn;
  assign table_next = ({PPN_W{walk_start & context_enabled}} & context_base[walk_context*PPN_W +: PPN_W])
                      | ({PPN_W{probe_hit}} & probe_rsp_ppn)
                      | ({PPN_W{entry_read & ~entry_fault}} & entry_next);

  always_ff @(posedge clk) begin
    if (table_load) begin
      table_ppn <= table_next;
    end
    if (attr_load) begin
      leaf_attr <= walk_start ? '0 : mem_rsp_data[PTE_CONTIG:PTE_READ];
    end
    if (fault_load) begin
      walk_fault <= walk_start ? ~context_enabled : 1'b1;
    end
  end

  // Walk-cache fill buffer
  assign fill_load = fill_free & (entry_read | (state == STATE_FILL_WAIT));

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_level <= level;
      fill_ppn   <= (state == STATE_FILL_WAIT) ? table_ppn : entry_ppn;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The address stays steady from the request until the response, because
  // the read port sends it again after a NoC reset without storing it.
  always_comb begin
    case (level)
      2'd0:    mem_req_addr = {table_ppn, walk_vpn[35:27], 3'b000};
      2'd1:    mem_req_addr = {table_ppn, walk_vpn[26:18], 3'b000};
      2'd2:    mem_req_addr = {table_ppn, walk_vpn[17:9], 3'b000};
      default: mem_req_addr = {table_ppn, walk_vpn[8:0], 3'b000};
    endcase
  end

  assign mem_req_valid      = (state == STATE_READ);
  assign probe_valid        = (state == STATE_PROBE);
  assign probe_level        = level;
  assign probe_context      = walk_context;
  assign probe_vpn          = walk_vpn;
  assign cache_fill_valid   = fill_valid;
  assign cache_fill_level   = fill_level;
  assign cache_fill_context = walk_context;
  assign cache_fill_vpn     = walk_vpn;
  assign cache_fill_ppn     = fill_ppn;

  // The result waits for the last walk-cache fill, so an idle allocator
  // also means that every fill has reached the walk cache.
  assign result_valid = (state == STATE_DONE) & ~fill_valid;
  assign result_port  = walk_port;
  assign result_entry = walk_entry;
  assign result_ppn   = table_ppn;
  assign result_attr  = leaf_attr;
  assign result_fault = walk_fault;

endmodule
