// ============================================================================
// error_detector.sv  Tentative and code-aided phase and timing errors
// ============================================================================

module error_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] w0_q,
  input  logic signed [11:0] wd_i,
  input  logic               decision_valid,
  input  logic               decision,
  input  logic               product_valid,
  input  logic signed [19:0] carrier_product,
  input  logic signed [19:0] timing_product,
  input  logic [16:0]        age_gain_low,
  input  logic [16:0]        age_gain_high,
  input  logic               code_aided_mode,
  input  logic               carrier_mode,
  input  logic               timing_mode,
  output logic               error_valid,
  output logic signed [11:0] carrier_error,
  output logic signed [11:0] timing_error,
  output logic [24:0]        age_gain
);

  // --------------------------------------------------------------------------
  // Tentative errors
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] negate(input logic signed [11:0] value);
    if (value == -12'sd2048) begin
      negate = 12'sd2047;
    end else begin
      negate = -value;
    end
  endfunction

  // Align the derotator outputs with the decision, three cycles behind.
  // The timing error is negated because the derivative filter correlates
  // with C0' and so returns minus the slope of z0.
  logic signed [11:0] w0_q_delay [1:3];
  logic signed [11:0] wd_i_delay [1:3];
  logic               tentative_valid;
  logic signed [11:0] tentative_carrier;
  logic signed [11:0] tentative_timing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        w0_q_delay[stage] <= '0;
        wd_i_delay[stage] <= '0;
      end
      tentative_valid   <= 1'b0;
      tentative_carrier <= '0;
      tentative_timing  <= '0;
    end else begin
      w0_q_delay[1] <= w0_q;
      wd_i_delay[1] <= wd_i;
      for (int stage = 2; stage <= 3; stage++) begin
        w0_q_delay[stage] <= w0_q_delay[stage - 1];
        wd_i_delay[stage] <= wd_i_delay[stage - 1];
      end
      tentative_valid   <= decision_valid;
      tentative_carrier <= decision ? negate(w0_q_delay[3]) : w0_q_delay[3];
      tentative_timing  <= decision ? wd_i_delay[3] : negate(wd_i_delay[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Code-aided errors
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] round_product(input logic signed [19:0] value);
    logic signed [19:0] rounded;
    rounded = value + 20'sd64;
    if (rounded[19] != rounded[18]) begin
      round_product = rounded[19] ? -12'sd2048 : 12'sd2047;
    end else begin
      round_product = rounded[18:7];
    end
  endfunction

  logic               code_aided_valid;
  logic signed [11:0] code_aided_carrier;
  logic signed [11:0] code_aided_timing;
  logic [24:0]        code_aided_age_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_aided_valid    <= 1'b0;
      code_aided_carrier  <= '0;
      code_aided_timing   <= '0;
      code_aided_age_gain <= '0;
    end else begin
      code_aided_valid    <= product_valid;
      code_aided_carrier  <= round_product(carrier_product);
      code_aided_timing   <= round_product(-timing_product);
      code_aided_age_gain <= {age_gain_high, 8'd0} + {8'd0, age_gain_low};
    end
  end

  // --------------------------------------------------------------------------
  // Source selection
  // --------------------------------------------------------------------------

  // An error whose source differs from the mode in this cycle is dropped.
  // Each error is selected by the mode copy of the loop filter that takes
  // it, so that no select spans both filters. The copies are always equal.
  assign error_valid   = code_aided_mode ? code_aided_valid : tentative_valid;
  assign carrier_error = carrier_mode ? code_aided_carrier : tentative_carrier;
  assign timing_error  = timing_mode ? code_aided_timing : tentative_timing;
  assign age_gain      = carrier_mode ? code_aided_age_gain : 25'd0;

endmodule
