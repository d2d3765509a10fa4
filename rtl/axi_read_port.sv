// ============================================================================
// axi_read_port.sv : walker read arbiter, clock crossing and AXI master
// ============================================================================

module axi_read_port
  import mmu_pkg::*;
#(
  parameter int NUM_WALKERS = 8
) (
  input  logic                        clk_core,
  input  logic                        clk_noc,
  input  logic                        core_reset,
  input  logic                        noc_reset,
  input  logic                        link_reset_core,
  input  logic                        link_reset_noc,
  input  logic [NUM_WALKERS-1:0]      mem_req_valid,
  output logic [NUM_WALKERS-1:0]      mem_req_ready,
  input  logic [NUM_WALKERS*PA_W-1:0] mem_req_addr,
  output logic [NUM_WALKERS-1:0]      mem_rsp_valid,
  output logic [NUM_WALKERS*64-1:0]   mem_rsp_data,
  output logic [NUM_WALKERS-1:0]      mem_rsp_error,
  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  output logic [PA_W-1:0]             axi_araddr,
  output logic [AXI_ID_W-1:0]         axi_arid,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [63:0]                 axi_rdata,
  input  logic [AXI_ID_W-1:0]         axi_rid,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast
);
endmodule
