// ============================================================================
// cfg_unit.sv : configuration packets, context table, invalidation
// ============================================================================

module cfg_unit
  import mmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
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
endmodule
