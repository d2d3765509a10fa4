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
endmodule
