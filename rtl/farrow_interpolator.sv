// ============================================================================
// farrow_interpolator.sv  Piecewise-parabolic interpolator, two interpolants
// ============================================================================

module farrow_interpolator (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_enable,

  input  logic                issue,
  input  logic [4:0][9:0]     window_i,
  input  logic [4:0][9:0]     window_q,
  input  logic [7:0]          mu,

  output logic                interpolant_valid,
  output logic signed [11:0]  r0_i,
  output logic signed [11:0]  r0_q,
  output logic signed [11:0]  r1_i,
  output logic signed [11:0]  r1_q
);

  // Lanes: 0 r0 I, 1 r0 Q, 2 r1 I, 3 r1 Q
  localparam int LANES = 4;

  logic                valid_1;
  logic                valid_2;
  logic                valid_3;
  logic                valid_4;
  logic                coefficient_clk;
  logic                p_clk;
  logic                q_clk;
  logic                r_clk;
  logic                level_clk;

  logic [7:0]          mu_1;
  logic [7:0]          mu_2;
  logic [7:0]          mu_3;
  logic signed [11:0]  c2_1 [LANES];
  logic signed [12:0]  c1_1 [LANES];
  logic signed [9:0]   centre_1 [LANES];
  logic signed [11:0]  p_low_2 [LANES];
  logic signed [15:0]  p_high_2 [LANES];
  logic signed [12:0]  c1_2 [LANES];
  logic signed [9:0]   centre_2 [LANES];
  logic signed [13:0]  q_3 [LANES];
  logic signed [9:0]   centre_3 [LANES];
  logic signed [13:0]  r_low_4 [LANES];
  logic signed [17:0]  r_high_4 [LANES];
  logic signed [9:0]   centre_4 [LANES];
  logic signed [14:0]  level_5 [LANES];
  logic signed [11:0]  interpolant [LANES];

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1           <= 1'b0;
      valid_2           <= 1'b0;
      valid_3           <= 1'b0;
      valid_4           <= 1'b0;
      interpolant_valid <= 1'b0;
    end else begin
      valid_1           <= issue;
      valid_2           <= valid_1;
      valid_3           <= valid_2;
      valid_4           <= valid_3;
      interpolant_valid <= valid_4;
    end
  end

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_enable),
    .gated_clk   (coefficient_clk)
  );

  clock_gate u_p_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_enable),
    .gated_clk   (p_clk)
  );

  clock_gate u_q_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_enable),
    .gated_clk   (q_clk)
  );

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_enable),
    .gated_clk   (r_clk)
  );

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (valid_4),
    .test_enable (scan_enable),
    .gated_clk   (level_clk)
  );

  // --------------------------------------------------------------------------
  // Fractional delay
  // --------------------------------------------------------------------------

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_1 <= '0;
    end else begin
      mu_1 <= mu;
    end
  end

  always_ff @(posedge p_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_2 <= '0;
    end else begin
      mu_2 <= mu_1;
    end
  end

  always_ff @(posedge q_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_3 <= '0;
    end else begin
      mu_3 <= mu_2;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIRST = lane / 2;

    logic signed [9:0]  x [4];
    logic signed [11:0] c2;
    logic signed [12:0] c1;
    logic signed [15:0] p_low;
    logic signed [15:0] p_high;
    logic signed [17:0] q_sum;
    logic signed [17:0] r_low;
    logic signed [17:0] r_high;
    logic signed [18:0] level_sum;

    // x[m-1] .. x[m+2]
    for (genvar k = 0; k < 4; k++) begin : g_tap
      if (lane % 2 == 0) begin : g_in_phase
        assign x[k] = $signed(window_i[FIRST + k]);
      end else begin : g_quadrature
        assign x[k] = $signed(window_q[FIRST + k]);
      end
    end

    // Coefficients
    assign c2 = 12'(x[3]) - 12'(x[2]) - 12'(x[1]) + 12'(x[0]);
    assign c1 = 13'(x[2]) * 13'sd3 - 13'(x[3]) - 13'(x[1]) - 13'(x[0]);

    always_ff @(posedge coefficient_clk or negedge rst_n) begin
      if (!rst_n) begin
        c2_1[lane]     <= '0;
        c1_1[lane]     <= '0;
        centre_1[lane] <= '0;
      end else begin
        c2_1[lane]     <= c2;
        c1_1[lane]     <= c1;
        centre_1[lane] <= x[1];
      end
    end

    // Each product by mu is split over two stages, the partial products by
    // the halves of mu and then their sum. The four low bits of the low half
    // never carry into the sum, since every other term is a multiple of 16,
    // so they are dropped and the sums are formed in sixteenths.

    // p = c2 * mu, partial products
    assign p_low  = 16'(c2_1[lane]) * $signed({12'd0, mu_1[3:0]});
    assign p_high = 16'(c2_1[lane]) * $signed({12'd0, mu_1[7:4]});

    always_ff @(posedge p_clk or negedge rst_n) begin
      if (!rst_n) begin
        p_low_2[lane]  <= '0;
        p_high_2[lane] <= '0;
        c1_2[lane]     <= '0;
        centre_2[lane] <= '0;
      end else begin
        p_low_2[lane]  <= p_low[15:4];
        p_high_2[lane] <= p_high;
        c1_2[lane]     <= c1_1[lane];
        centre_2[lane] <= centre_1[lane];
      end
    end

    // q = rnd(p, 8) + c1
    assign q_sum = 18'(p_high_2[lane]) + 18'(p_low_2[lane]) + (18'(c1_2[lane]) <<< 4) + 18'sd8;

    always_ff @(posedge q_clk or negedge rst_n) begin
      if (!rst_n) begin
        q_3[lane]      <= '0;
        centre_3[lane] <= '0;
      end else begin
        q_3[lane]      <= q_sum[17:4];
        centre_3[lane] <= centre_2[lane];
      end
    end

    // r = q * mu, partial products
    assign r_low  = 18'(q_3[lane]) * $signed({14'd0, mu_3[3:0]});
    assign r_high = 18'(q_3[lane]) * $signed({14'd0, mu_3[7:4]});

    always_ff @(posedge r_clk or negedge rst_n) begin
      if (!rst_n) begin
        r_low_4[lane]  <= '0;
        r_high_4[lane] <= '0;
        centre_4[lane] <= '0;
      end else begin
        r_low_4[lane]  <= r_low[17:4];
        r_high_4[lane] <= r_high;
        centre_4[lane] <= centre_3[lane];
      end
    end

    // rnd(r + 512 * x[m], 7), saturated when it leaves the stage
    assign level_sum = 19'(r_high_4[lane]) + 19'(r_low_4[lane]) + (19'(centre_4[lane]) <<< 5) + 19'sd4;

    always_ff @(posedge level_clk or negedge rst_n) begin
      if (!rst_n) begin
        level_5[lane] <= '0;
      end else begin
        level_5[lane] <= level_sum[17:3];
      end
    end

    always_comb begin
      if (level_5[lane] > 15'sd2047) begin
        interpolant[lane] = 12'sd2047;
      end else if (level_5[lane] < -15'sd2048) begin
        interpolant[lane] = -12'sd2048;
      end else begin
        interpolant[lane] = level_5[lane][11:0];
      end
    end
  end

  assign r0_i = interpolant[0];
  assign r0_q = interpolant[1];
  assign r1_i = interpolant[2];
  assign r1_q = interpolant[3];

endmodule
