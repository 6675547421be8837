// ============================================================================
// interpolant_window.sv  Delay line of interpolants for the filter bank
// ============================================================================

module interpolant_window #(
  parameter int ENTRIES = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,

  input  logic                      interpolant_valid,
  input  logic signed [11:0]        r0_i,
  input  logic signed [11:0]        r0_q,
  input  logic signed [11:0]        r1_i,
  input  logic signed [11:0]        r1_q,

  output logic [ENTRIES-1:0][11:0]  entry_i,
  output logic [ENTRIES-1:0][11:0]  entry_q
);

  localparam int HELD = ENTRIES - 2;

  logic [HELD-1:0][11:0] held_i;
  logic [HELD-1:0][11:0] held_q;
  logic                  window_clk;

  // Entry 0 is the newest (r1 of the entering symbol)
  assign entry_i = {held_i, r0_i, r1_i};
  assign entry_q = {held_q, r0_q, r1_q};

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (interpolant_valid),
    .test_enable (scan_enable),
    .gated_clk   (window_clk)
  );

  // Cleared so that entries before the first symbols read as zero
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= '0;
      held_q <= '0;
    end else begin
      held_i <= entry_i[HELD-1:0];
      held_q <= entry_q[HELD-1:0];
    end
  end

endmodule
