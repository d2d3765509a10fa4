// ============================================================================
// xl_port.sv : one translation port with its private TLB
// ============================================================================

module xl_port
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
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
endmodule
