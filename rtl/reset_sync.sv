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
  logic test_mode_n;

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

  // Scan takes the reset straight from the pin. The multiplexer is built
  // from kept kit cells, because an inferred one gained the consensus term
  // rst_in_n & stage2_n, which passed the pin around the flip-flops while
  // test_mode was 0.
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stage2_n),
    .Y  (rst_out_n)
  );

endmodule
