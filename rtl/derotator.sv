// ============================================================================
// derotator.sv  Symbol derotation by the carrier NCO coefficients
// ============================================================================

module derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               symbol_valid,
  input  logic signed [11:0] z0_i,
  input  logic signed [11:0] z0_q,
  input  logic signed [11:0] z1_i,
  input  logic signed [11:0] z1_q,
  input  logic signed [11:0] zd_i,
  input  logic signed [11:0] zd_q,
  input  logic signed [9:0]  rotated_cosine,
  input  logic signed [9:0]  rotated_sine,
  input  logic signed [9:0]  rotated_sine_negated,
  output logic               valid,
  output logic signed [11:0] w0_i,
  output logic signed [11:0] w0_q,
  output logic signed [11:0] w1_q,
  output logic signed [11:0] wd_i
);

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic signed [12:0] w0_i_sum;
  logic signed [12:0] w0_q_sum;
  logic signed [12:0] w1_q_sum;
  logic signed [12:0] wd_i_sum;

  rotation_term u_w0_i (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (z0_i),
    .b     (z0_q),
    .x     (rotated_cosine),
    .y     (rotated_sine),
    .sum   (w0_i_sum)
  );

  rotation_term u_w0_q (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (z0_q),
    .b     (z0_i),
    .x     (rotated_cosine),
    .y     (rotated_sine_negated),
    .sum   (w0_q_sum)
  );

  rotation_term u_w1_q (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (z1_q),
    .b     (z1_i),
    .x     (rotated_cosine),
    .y     (rotated_sine_negated),
    .sum   (w1_q_sum)
  );

  rotation_term u_wd_i (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (zd_i),
    .b     (zd_q),
    .x     (rotated_cosine),
    .y     (rotated_sine),
    .sum   (wd_i_sum)
  );

  // --------------------------------------------------------------------------
  // Saturation and output registers
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] saturate(input logic signed [12:0] value);
    if (value[12] != value[11]) begin
      saturate = value[12] ? -12'sd2048 : 12'sd2047;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  logic valid_1;
  logic valid_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid   <= 1'b0;
      w0_i    <= '0;
      w0_q    <= '0;
      w1_q    <= '0;
      wd_i    <= '0;
    end else begin
      valid_1 <= symbol_valid;
      valid_2 <= valid_1;
      valid   <= valid_2;
      w0_i    <= saturate(w0_i_sum);
      w0_q    <= saturate(w0_q_sum);
      w1_q    <= saturate(w1_q_sum);
      wd_i    <= saturate(wd_i_sum);
    end
  end

endmodule
