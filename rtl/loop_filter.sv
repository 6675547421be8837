// ============================================================================
// loop_filter.sv  Proportional-integral loop filter with two gain sets
// ============================================================================

module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               error_valid,
  input  logic               code_aided,
  input  logic               code_aided_next,
  input  logic signed [11:0] error,
  input  logic [24:0]        age_gain,
  input  logic [31:0]        tentative_gains,
  input  logic [31:0]        code_aided_gains,
  input  logic [31:0]        shifts,
  output logic               correction_valid,
  output logic [31:0]        correction,
  output logic signed [31:0] frequency
);

  // --------------------------------------------------------------------------
  // Gain products, first half
  // --------------------------------------------------------------------------

  logic [31:0]        gains;
  logic signed [8:0]  kp_low;
  logic signed [8:0]  kp_high;
  logic signed [8:0]  ki_low;
  logic signed [8:0]  ki_high;
  logic signed [13:0] age_low;
  logic signed [12:0] age_high;

  // The gain set is registered from the mode register's next value, so the
  // register equals the set of the mode that code_aided shows, and the
  // products start at local registers. A new gain value in the
  // configuration therefore applies one cycle later than its port shows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gains <= '0;
    end else begin
      gains <= code_aided_next ? code_aided_gains : tentative_gains;
    end
  end

  assign kp_low   = {1'b0, gains[7:0]};
  assign kp_high  = {1'b0, gains[15:8]};
  assign ki_low   = {1'b0, gains[23:16]};
  assign ki_high  = {1'b0, gains[31:24]};
  assign age_low  = {1'b0, age_gain[12:0]};
  assign age_high = {1'b0, age_gain[24:13]};

  logic               valid_1;
  logic               code_aided_1;
  logic signed [19:0] proportional_low;
  logic signed [19:0] proportional_high;
  logic signed [19:0] integral_low;
  logic signed [19:0] integral_high;
  logic signed [24:0] age_term_low;
  logic [18:0]        age_term_high;
  logic signed [23:0] age_term_high_full;

  // Only the low 19 bits of the high age product survive the shift by 13
  assign age_term_high_full = error * age_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1           <= 1'b0;
      code_aided_1      <= 1'b0;
      proportional_low  <= '0;
      proportional_high <= '0;
      integral_low      <= '0;
      integral_high     <= '0;
      age_term_low      <= '0;
      age_term_high     <= '0;
    end else begin
      valid_1           <= error_valid;
      code_aided_1      <= code_aided;
      proportional_low  <= error * kp_low;
      proportional_high <= error * kp_high;
      integral_low      <= error * ki_low;
      integral_high     <= error * ki_high;
      age_term_low      <= error * age_low;
      age_term_high     <= age_term_high_full[18:0];
    end
  end

  // --------------------------------------------------------------------------
  // Gain products, second half
  // --------------------------------------------------------------------------

  logic signed [27:0] proportional_high_part;
  logic signed [27:0] integral_high_part;
  logic               valid_2;
  logic signed [27:0] proportional;
  logic signed [27:0] integral;
  logic [31:0]        age_term;
  logic [4:0]         kp_shift;
  logic [4:0]         ki_shift;

  assign proportional_high_part = {proportional_high, 8'd0};
  assign integral_high_part     = {integral_high, 8'd0};

  // The shifts of the set are selected here, a stage ahead of their use, so
  // that the shift and add of the correction start at local registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2      <= 1'b0;
      proportional <= '0;
      integral     <= '0;
      age_term     <= '0;
      kp_shift     <= '0;
      ki_shift     <= '0;
    end else begin
      valid_2      <= valid_1;
      proportional <= proportional_high_part + 28'(proportional_low);
      integral     <= integral_high_part + 28'(integral_low);
      age_term     <= {age_term_high, 13'd0} + 32'(age_term_low);
      kp_shift     <= code_aided_1 ? shifts[20:16] : shifts[4:0];
      ki_shift     <= code_aided_1 ? shifts[28:24] : shifts[12:8];
    end
  end

  // --------------------------------------------------------------------------
  // Shifts and correction
  // --------------------------------------------------------------------------

  logic [31:0]        proportional_wide;
  logic [31:0]        integral_wide;
  logic signed [31:0] integral_term;
  logic               stage_3_clk;

  logic [31:0]        correction_sum;

  assign proportional_wide = 32'(proportional);
  assign integral_wide     = 32'(integral);

  prefix_adder #(
    .WIDTH    (32),
    .OPERANDS (2)
  ) u_correction_adder (
    .a   (proportional_wide << kp_shift),
    .b   (age_term << ki_shift),
    .c   (32'd0),
    .sum (correction_sum)
  );

  // Correction and integral term load on a valid error only, so the
  // correction port holds between errors
  clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_enable),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= valid_2;
    end
  end

  always_ff @(posedge stage_3_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction    <= '0;
      integral_term <= '0;
    end else begin
      correction    <= correction_sum;
      integral_term <= integral_wide << ki_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Integrator
  // --------------------------------------------------------------------------

  logic signed [32:0] frequency_sum;
  logic               integrator_clk;

  prefix_adder #(
    .WIDTH    (33),
    .OPERANDS (2)
  ) u_frequency_adder (
    .a   (33'(frequency)),
    .b   (33'(integral_term)),
    .c   (33'd0),
    .sum (frequency_sum)
  );

  clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (correction_valid),
    .test_enable (scan_enable),
    .gated_clk   (integrator_clk)
  );

  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else if (frequency_sum[32] != frequency_sum[31]) begin
      frequency <= frequency_sum[32] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
    end else begin
      frequency <= frequency_sum[31:0];
    end
  end

endmodule
