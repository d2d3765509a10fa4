// ============================================================================
// reset_sync.sv : reset asserted asynchronously, released synchronously
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // These two are the only flip-flops with an asynchronous reset, and the
  // only ones left out of the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan controls the reset directly from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
