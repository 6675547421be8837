// ============================================================================
// add_compare_select.sv  Four-state add-compare-select recursion
// ============================================================================

module add_compare_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             restart,

  input  logic             metric_valid,
  input  logic             metric_dummy,
  input  logic [7:0][8:0]  branch_metric,

  output logic             acs_valid,
  output logic             acs_dummy,
  output logic [3:0][11:0] path_metric,
  output logic [3:0]       decision_bits,
  output logic [3:0][11:0] metric_difference
);

  // --------------------------------------------------------------------------
  // Candidates and compare
  // --------------------------------------------------------------------------

  // The compare is one four-operand sum modulo 4096 rather than a difference
  // of the two candidate sums, which keeps one carry chain on the loop.
  logic [3:0][11:0] metric_next;
  logic [3:0]       decision_next;
  logic [3:0][11:0] difference_next;

  for (genvar state = 0; state < 4; state++) begin : g_state
    localparam int A = state / 2;
    localparam int B = state % 2;

    logic [11:0] metric0;
    logic [11:0] metric1;
    logic [11:0] branch0;
    logic [11:0] branch1;
    logic [11:0] candidate0;
    logic [11:0] candidate1;
    logic [11:0] compare;

    assign metric0    = path_metric[2 * B];
    assign metric1    = path_metric[2 * B + 1];
    assign branch0    = {{3{branch_metric[4 * A + 2 * B][8]}}, branch_metric[4 * A + 2 * B]};
    assign branch1    = {{3{branch_metric[4 * A + 2 * B + 1][8]}}, branch_metric[4 * A + 2 * B + 1]};
    assign candidate0 = metric0 + branch0;
    assign candidate1 = metric1 + branch1;
    assign compare    = metric0 + branch0 - metric1 - branch1;

    assign decision_next[state]   = compare[11];
    assign metric_next[state]     = compare[11] ? candidate1 : candidate0;
    assign difference_next[state] = compare;
  end

  // --------------------------------------------------------------------------
  // Path metrics
  // --------------------------------------------------------------------------

  logic metric_clk;

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_valid | restart),
    .test_enable (scan_enable),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric <= '0;
    end else if (restart) begin
      path_metric <= '0;
    end else begin
      path_metric <= metric_next;
    end
  end

  // --------------------------------------------------------------------------
  // Decisions and differences
  // --------------------------------------------------------------------------

  logic decision_clk;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (metric_valid),
    .test_enable (scan_enable),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_bits     <= decision_next;
    metric_difference <= difference_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
      acs_dummy <= 1'b0;
    end else begin
      acs_valid <= metric_valid & ~restart;
      acs_dummy <= metric_dummy;
    end
  end

endmodule
