// ============================================================================
// code_aided_derotator.sv  Delayed pair derotation and soft-symbol products
// ============================================================================

module code_aided_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pair_valid,
  input  logic signed [7:0]  pair_soft,
  input  logic [9:0]         pair_age,
  input  logic [1:0]         pair_quarter,
  input  logic signed [11:0] pair_z0_i,
  input  logic signed [11:0] pair_z0_q,
  input  logic signed [11:0] pair_zd_i,
  input  logic signed [11:0] pair_zd_q,
  input  logic [31:0]        phase,
  input  logic [31:0]        frequency,
  input  logic [15:0]        integral_gain,
  output logic               product_valid,
  output logic signed [19:0] carrier_product,
  output logic signed [19:0] timing_product,
  output logic [16:0]        age_gain_low,
  output logic [16:0]        age_gain_high
);

  // --------------------------------------------------------------------------
  // Pair pipeline
  // --------------------------------------------------------------------------

  logic [7:1]        valid_delay;
  logic signed [7:0] soft_delay [1:7];
  logic [9:0]        age_delay [1:7];
  logic [47:0]       data_delay [1:5];
  logic [1:0]        quarter_1;
  logic [1:0]        quarter_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      quarter_1   <= '0;
      quarter_2   <= '0;
      for (int stage = 1; stage <= 7; stage++) begin
        soft_delay[stage] <= '0;
        age_delay[stage]  <= '0;
      end
      for (int stage = 1; stage <= 5; stage++) begin
        data_delay[stage] <= '0;
      end
    end else begin
      valid_delay   <= {valid_delay[6:1], pair_valid};
      quarter_1     <= pair_quarter;
      quarter_2     <= quarter_1;
      soft_delay[1] <= pair_soft;
      age_delay[1]  <= pair_age;
      data_delay[1] <= {pair_zd_q, pair_zd_i, pair_z0_q, pair_z0_i};
      for (int stage = 2; stage <= 7; stage++) begin
        soft_delay[stage] <= soft_delay[stage - 1];
        age_delay[stage]  <= age_delay[stage - 1];
      end
      for (int stage = 2; stage <= 5; stage++) begin
        data_delay[stage] <= data_delay[stage - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase at the entry's own symbol
  // --------------------------------------------------------------------------

  // theta - D * f_c from four partial products, f_c split in 16-bit and D
  // in 5-bit halves. Only the bits below 2**32 are kept.
  logic [20:0] low_low;
  logic [20:0] low_high;
  logic [15:0] high_low;
  logic [10:0] high_high;
  logic [31:0] phase_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_1   <= '0;
      low_low   <= '0;
      low_high  <= '0;
      high_low  <= '0;
      high_high <= '0;
    end else begin
      phase_1   <= phase;
      low_low   <= frequency[15:0] * {11'd0, pair_age[4:0]};
      low_high  <= frequency[15:0] * {11'd0, pair_age[9:5]};
      high_low  <= 16'(frequency[31:16] * {11'd0, pair_age[4:0]});
      high_high <= frequency[26:16] * {6'd0, pair_age[9:5]};
    end
  end

  // Halves of the phase
  // The lower half is kept only as its carry into the upper half, which
  // lies between -2 and 0, so that no stage holds a 32-bit carry chain.
  logic signed [17:0] lower_half;
  logic [15:0]        upper_half;
  logic signed [1:0]  lower_carry;
  logic [15:0]        upper_half_2;
  logic [15:0]        entry_phase;
  logic [9:0]         table_address;

  assign lower_half = 18'(phase_1[15:0]) - 18'(low_low[15:0]) - 18'({low_high[10:0], 5'b00000});
  assign upper_half = phase_1[31:16] - 16'(low_low[20:16]) - 16'(low_high[20:11])
                    - high_low - {high_high, 5'b00000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_carry  <= '0;
      upper_half_2 <= '0;
    end else begin
      lower_carry  <= lower_half[17:16];
      upper_half_2 <= upper_half;
    end
  end

  // The entry's quarter turn is a step of the table quadrant
  assign entry_phase = upper_half_2 + 16'(lower_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_address <= '0;
    end else begin
      table_address <= entry_phase[15:6] + {quarter_2, 8'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Table and rotation
  // --------------------------------------------------------------------------

  logic signed [9:0]  c;
  logic signed [9:0]  s;
  logic signed [9:0]  s_negated;
  logic signed [11:0] z0_i;
  logic signed [11:0] z0_q;
  logic signed [11:0] zd_i;
  logic signed [11:0] zd_q;
  logic signed [12:0] w0_q_sum;
  logic signed [12:0] wd_i_sum;

  sine_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .address      (table_address),
    .sine         (s),
    .sine_negated (s_negated),
    .cosine       (c)
  );

  assign z0_i = data_delay[5][11:0];
  assign z0_q = data_delay[5][23:12];
  assign zd_i = data_delay[5][35:24];
  assign zd_q = data_delay[5][47:36];

  rotation_term u_w0_q (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (z0_q),
    .b     (z0_i),
    .x     (c),
    .y     (s_negated),
    .sum   (w0_q_sum)
  );

  rotation_term u_wd_i (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (zd_i),
    .b     (zd_q),
    .x     (c),
    .y     (s),
    .sum   (wd_i_sum)
  );

  // --------------------------------------------------------------------------
  // Soft-symbol and age products
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] saturate(input logic signed [12:0] value);
    if (value[12] != value[11]) begin
      saturate = value[12] ? -12'sd2048 : 12'sd2047;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  logic signed [11:0] w0_q;
  logic signed [11:0] wd_i;

  assign w0_q = saturate(w0_q_sum);
  assign wd_i = saturate(wd_i_sum);

  logic signed [19:0] carrier_next;
  logic signed [19:0] timing_next;

  soft_product u_carrier_product (
    .symbol  (soft_delay[7]),
    .value   (w0_q),
    .product (carrier_next)
  );

  soft_product u_timing_product (
    .symbol  (soft_delay[7]),
    .value   (wd_i),
    .product (timing_next)
  );

  // D * ki for the carrier correction, in byte halves of ki
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid   <= 1'b0;
      carrier_product <= '0;
      timing_product  <= '0;
      age_gain_low    <= '0;
      age_gain_high   <= '0;
    end else begin
      product_valid   <= valid_delay[7];
      carrier_product <= carrier_next;
      timing_product  <= timing_next;
      age_gain_low    <= age_delay[7] * integral_gain[7:0];
      age_gain_high   <= age_delay[7] * integral_gain[15:8];
    end
  end

endmodule
