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
endmodule
