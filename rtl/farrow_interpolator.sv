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
  logic                coefficient_clk;
  logic                product_clk;
  logic                level_clk;

  logic [7:0]          mu_1;
  logic [7:0]          mu_2;
  logic signed [11:0]  c2_1 [LANES];
  logic signed [12:0]  c1_1 [LANES];
  logic signed [9:0]   centre_1 [LANES];
  logic signed [13:0]  q_2 [LANES];
  logic signed [9:0]   centre_2 [LANES];
  logic signed [14:0]  level_3 [LANES];
  logic signed [11:0]  interpolant [LANES];

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1           <= 1'b0;
      valid_2           <= 1'b0;
      interpolant_valid <= 1'b0;
    end else begin
      valid_1           <= issue;
      valid_2           <= valid_1;
      interpolant_valid <= valid_2;
    end
  end

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_enable),
    .gated_clk   (coefficient_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_enable),
    .gated_clk   (product_clk)
  );

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (valid_2),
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

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_2 <= '0;
    end else begin
      mu_2 <= mu_1;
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
    logic signed [21:0] product_sum;
    logic signed [22:0] level_sum;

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

    // q = rnd(c2 * mu, 8) + c1, with c1 folded in above the rounding bits
    assign product_sum = 22'(c2_1[lane]) * $signed({14'd0, mu_1}) + (22'(c1_1[lane]) <<< 8) + 22'sd128;

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        q_2[lane]      <= '0;
        centre_2[lane] <= '0;
      end else begin
        q_2[lane]      <= product_sum[21:8];
        centre_2[lane] <= centre_1[lane];
      end
    end

    // rnd(q * mu + 512 * x[m], 7), saturated when it leaves the stage
    assign level_sum = 23'(q_2[lane]) * $signed({15'd0, mu_2}) + (23'(centre_2[lane]) <<< 9) + 23'sd64;

    always_ff @(posedge level_clk or negedge rst_n) begin
      if (!rst_n) begin
        level_3[lane] <= '0;
      end else begin
        level_3[lane] <= level_sum[21:7];
      end
    end

    always_comb begin
      if (level_3[lane] > 15'sd2047) begin
        interpolant[lane] = 12'sd2047;
      end else if (level_3[lane] < -15'sd2048) begin
        interpolant[lane] = -12'sd2048;
      end else begin
        interpolant[lane] = level_3[lane][11:0];
      end
    end
  end

  assign r0_i = interpolant[0];
  assign r0_q = interpolant[1];
  assign r1_i = interpolant[2];
  assign r1_q = interpolant[3];

endmodule
