// ============================================================================
// rotation_term.sv  Rounded sum of two products, two stages
// ============================================================================

module rotation_term (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] a,
  input  logic signed [11:0] b,
  input  logic signed [9:0]  x,
  input  logic signed [9:0]  y,
  output logic signed [12:0] sum
);

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // The coefficients are split into a signed high part and an unsigned low
  // part of 5 bits, so each stage holds half of the multiply.
  logic signed [5:0]  x_low;
  logic signed [4:0]  x_high;
  logic signed [5:0]  y_low;
  logic signed [4:0]  y_high;
  logic signed [17:0] low_sum;
  logic signed [17:0] high_sum;

  assign x_low  = {1'b0, x[4:0]};
  assign x_high = x[9:5];
  assign y_low  = {1'b0, y[4:0]};
  assign y_high = y[9:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum  <= '0;
      high_sum <= '0;
    end else begin
      low_sum  <= a * x_low + b * y_low;
      high_sum <= a * x_high + b * y_high;
    end
  end

  // --------------------------------------------------------------------------
  // Sum and round
  // --------------------------------------------------------------------------

  logic signed [22:0] high_part;
  logic signed [22:0] full_sum;

  assign high_part = {high_sum, 5'b00000};
  assign full_sum  = high_part + 23'(low_sum) + 23'sd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= full_sum[21:9];
    end
  end

endmodule
