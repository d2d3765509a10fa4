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
endmodule
