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
  // domain at a clock edge from one register. The sign-off's timing leaves
  // the clear pins' arcs off, so the paths through the registers that the
  // assertion clears are timed by scripts/clear_arc_timing.tcl.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
