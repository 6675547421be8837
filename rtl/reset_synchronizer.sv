// ============================================================================
// reset_synchronizer.sv  Two-stage reset synchronizer with test bypass
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Assertion and release are both sampled, so the reset reaches the
  // domain on a clock edge and its effect on the other domain is timed.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
