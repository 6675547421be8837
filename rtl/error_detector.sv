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
  logic signed [11:0] tentative_carrier;
  logic signed [11:0] tentative_timing;

  assign tentative_carrier = decision ? negate(w0_q_delay[3]) : w0_q_delay[3];
  assign tentative_timing  = decision ? wd_i_delay[3] : negate(wd_i_delay[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        w0_q_delay[stage] <= '0;
        wd_i_delay[stage] <= '0;
      end
    end else begin
      w0_q_delay[1] <= w0_q;
      wd_i_delay[1] <= wd_i;
      for (int stage = 2; stage <= 3; stage++) begin
        w0_q_delay[stage] <= w0_q_delay[stage - 1];
        wd_i_delay[stage] <= wd_i_delay[stage - 1];
      end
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

  logic signed [11:0] code_aided_carrier;
  logic signed [11:0] code_aided_timing;
  logic [24:0]        code_aided_age_gain;

  assign code_aided_carrier  = round_product(carrier_product);
  assign code_aided_timing   = round_product(-timing_product);
  assign code_aided_age_gain = {age_gain_high, 8'd0} + {8'd0, age_gain_low};

  // --------------------------------------------------------------------------
  // Source selection
  // --------------------------------------------------------------------------

  // An error whose source differs from the mode is dropped. The mode input
  // is the mode register's next value, so that each output register holds
  // the error of the mode that the loop filters see in the cycle after: the
  // select sits ahead of the register and not between it and the gain
  // products.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid   <= 1'b0;
      carrier_error <= '0;
      timing_error  <= '0;
      age_gain      <= '0;
    end else begin
      error_valid   <= code_aided_mode ? product_valid : decision_valid;
      carrier_error <= code_aided_mode ? code_aided_carrier : tentative_carrier;
      timing_error  <= code_aided_mode ? code_aided_timing : tentative_timing;
      age_gain      <= code_aided_mode ? code_aided_age_gain : 25'd0;
    end
  end

endmodule
