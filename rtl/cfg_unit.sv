// ============================================================================
// cfg_unit.sv : configuration packets, context table, invalidation
// ============================================================================

module cfg_unit
  import mmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          cfg_valid,
  output logic                          cfg_ready,
  input  logic [31:0]                   cfg_data,
  output logic                          cfg_fault_irq,
  output logic [NUM_CONTEXTS*PPN_W-1:0] context_base,
  output logic [NUM_CONTEXTS-1:0]       context_enable,
  output logic                          grant_hold,
  input  logic                          walks_idle,
  output logic                          sweep_start,
  output logic [CTX_W-1:0]              sweep_context,
  input  logic [NUM_PORTS-1:0]          port_sweep_busy,
  input  logic                          cache_sweep_busy,
  input  logic [NUM_PORTS-1:0]          fault_event
);

  // ==========================================================================
  // Link acceptance
  // ==========================================================================

  logic       accept;
  logic       payload_next;
  logic       start_invalidate;
  logic [3:0] opcode;

  // The header decode runs on the incoming word, so that cfg_ready falls
  // at the edge that takes an INVALIDATE header.
  assign accept           = cfg_valid & cfg_ready;
  assign opcode           = cfg_data[31:28];
  assign start_invalidate = accept & ~payload_next & (opcode == OP_INVALIDATE);

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_next <= 1'b0;
    end else if (accept) begin
      payload_next <= ~payload_next & (opcode == OP_SET_BASE);
    end
  end

  // Accepted word, decoded in the next cycle
  logic        word_valid;
  logic        word_payload;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word_payload <= payload_next;
    word         <= cfg_data;
  end

  logic       header_valid;
  logic [3:0] word_opcode;
  logic [3:0] word_context;

  assign header_valid = word_valid & ~word_payload;
  assign word_opcode  = word[31:28];
  assign word_context = word[CTX_W-1:0];

  // ==========================================================================
  // Context table
  // ==========================================================================

  logic [CTX_W-1:0] base_context;
  logic [PPN_W-1:0] base_data;

  always_ff @(posedge clk) begin
    if (header_valid && word_opcode == OP_SET_BASE) begin
      base_context <= word_context;
    end
  end

  // Every base register loads this shared word, so its reset costs one gate
  // per bit rather than one per register bit.
  assign base_data = reset ? '0 : word[PPN_W-1:0];

  for (genvar entry = 0; entry < NUM_CONTEXTS; entry++) begin : g_context
    logic             base_write;
    logic             base_clock;
    logic [PPN_W-1:0] base;

    assign base_write = reset | (word_valid & word_payload & (base_context == CTX_W'(entry)));

    clock_gate u_base_gate (
      .clk     (clk),
      .enable  (base_write),
      .scan_en (scan_en),
      .gclk    (base_clock)
    );

    always_ff @(posedge base_clock) begin
      base <= base_data;
    end

    assign context_base[entry*PPN_W +: PPN_W] = base;

    always_ff @(posedge clk) begin
      if (reset) begin
        context_enable[entry] <= 1'b0;
      end else if (header_valid && word_opcode == OP_SET_ENABLE && word_context == CTX_W'(entry)) begin
        context_enable[entry] <= word[4];
      end
    end
  end

  // ==========================================================================
  // Fault interrupt
  // ==========================================================================

  logic fault_seen;
  logic clear_fault;

  assign clear_fault = header_valid & (word_opcode == OP_CLEAR_FAULT);

  // Faults are also taken from a registered copy, so a fault that is taken
  // in the cycle of the CLEAR_FAULT still sets the interrupt after the clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      fault_seen    <= 1'b0;
      cfg_fault_irq <= 1'b0;
    end else begin
      fault_seen    <= |fault_event;
      cfg_fault_irq <= (|fault_event) | fault_seen | (cfg_fault_irq & ~clear_fault);
    end
  end

  // ==========================================================================
  // Invalidation control
  // ==========================================================================

  typedef enum logic [5:0] {
    CONTROL_IDLE   = 6'b000001,
    CONTROL_HOLD   = 6'b000010,
    CONTROL_DRAIN  = 6'b000100,
    CONTROL_START  = 6'b001000,
    CONTROL_SETTLE = 6'b010000,
    CONTROL_SWEEP  = 6'b100000
  } control_t;

  control_t control;
  logic     sweeps_busy;

  assign sweeps_busy = (|port_sweep_busy) | cache_sweep_busy;

  // Reset enters the settle step, so cfg_ready also waits for the sweeps
  // that clear the SRAMs after reset. Each settle step gives the busy
  // flags one cycle to rise before they are trusted.
  always_ff @(posedge clk) begin
    if (reset) begin
      control <= CONTROL_SETTLE;
    end else begin
      case (control)
        CONTROL_IDLE: begin
          if (start_invalidate) begin
            control <= CONTROL_HOLD;
          end
        end

        CONTROL_HOLD: begin
          control <= CONTROL_DRAIN;
        end

        CONTROL_DRAIN: begin
          if (walks_idle) begin
            control <= CONTROL_START;
          end
        end

        CONTROL_START: begin
          control <= CONTROL_SETTLE;
        end

        CONTROL_SETTLE: begin
          control <= CONTROL_SWEEP;
        end

        CONTROL_SWEEP: begin
          if (!sweeps_busy) begin
            control <= CONTROL_IDLE;
          end
        end

        default: begin
          control <= CONTROL_SETTLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_context <= '0;
    end else if (start_invalidate) begin
      sweep_context <= cfg_data[CTX_W-1:0];
    end
  end

  assign cfg_ready   = control[0];
  assign grant_hold  = ~control[0];
  assign sweep_start = control[3];

endmodule
