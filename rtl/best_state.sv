// ============================================================================
// best_state.sv  Best state, tentative decision and survivor word
// ============================================================================

module best_state (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             restart,

  input  logic             acs_valid,
  input  logic             acs_dummy,
  input  logic [3:0][11:0] path_metric,
  input  logic [3:0]       decision_bits,
  input  logic [3:0][11:0] metric_difference,

  output logic             survivor_valid,
  output logic [28:0]      survivor_word,
  output logic [1:0]       survivor_best,
  output logic             decision_valid,
  output logic             decision
);

  // --------------------------------------------------------------------------
  // Best state
  // --------------------------------------------------------------------------

  // Every pairwise test is computed at once and the final stage only
  // selects among them, so one subtraction lies on the path.
  function automatic logic ahead(input logic [11:0] later, input logic [11:0] earlier);
    logic [11:0] gap;
    gap = later - earlier;
    return !gap[11] && (gap != 12'd0);
  endfunction

  logic       ahead_1_0;
  logic       ahead_3_2;
  logic       ahead_2_0;
  logic       ahead_2_1;
  logic       ahead_3_0;
  logic       ahead_3_1;
  logic       lower;
  logic       upper;
  logic       upper_wins;
  logic [1:0] best_next;

  assign ahead_1_0 = ahead(path_metric[1], path_metric[0]);
  assign ahead_3_2 = ahead(path_metric[3], path_metric[2]);
  assign ahead_2_0 = ahead(path_metric[2], path_metric[0]);
  assign ahead_2_1 = ahead(path_metric[2], path_metric[1]);
  assign ahead_3_0 = ahead(path_metric[3], path_metric[0]);
  assign ahead_3_1 = ahead(path_metric[3], path_metric[1]);

  assign lower = ahead_1_0;
  assign upper = ahead_3_2;

  always_comb begin
    case ({upper, lower})
      2'b00:   upper_wins = ahead_2_0;
      2'b01:   upper_wins = ahead_2_1;
      2'b10:   upper_wins = ahead_3_0;
      default: upper_wins = ahead_3_1;
    endcase
  end

  assign best_next = upper_wins ? {1'b1, upper} : {1'b0, lower};

  // --------------------------------------------------------------------------
  // Path-metric differences to 6 bits
  // --------------------------------------------------------------------------

  logic [3:0][5:0] delta;

  for (genvar state = 0; state < 4; state++) begin : g_delta
    logic [11:0] compare;
    logic [12:0] magnitude_rounded;

    // For a negative compare, |x| + 2 is ~x + 3
    assign compare           = metric_difference[state];
    assign magnitude_rounded = compare[11] ? {1'b0, ~compare} + 13'd3 : {1'b0, compare} + 13'd2;
    assign delta[state]      = (magnitude_rounded[12:8] != 5'd0) ? 6'd63 : magnitude_rounded[7:2];
  end

  // --------------------------------------------------------------------------
  // Survivor word
  // --------------------------------------------------------------------------

  logic survivor_clk;

  clock_gate u_survivor_gate (
    .clk         (clk),
    .enable      (acs_valid),
    .test_enable (scan_enable),
    .gated_clk   (survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    survivor_word <= {acs_dummy, delta[3], delta[2], delta[1], delta[0], decision_bits};
    survivor_best <= best_next;
  end

  // --------------------------------------------------------------------------
  // Tentative decision
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_valid <= 1'b0;
      decision_valid <= 1'b0;
      decision       <= 1'b0;
    end else begin
      survivor_valid <= acs_valid & ~restart;
      decision_valid <= acs_valid & ~acs_dummy;
      if (acs_valid && !acs_dummy) begin
        decision <= best_next[1];
      end
    end
  end

endmodule
