// ============================================================================
// tlb_ram.sv : 256 x 128 single-port TLB array
// ============================================================================

module tlb_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The array has no write mask, so every write carries both ways of the
  // set. Read data is valid only in the cycle after a read.
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
