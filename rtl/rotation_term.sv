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
  // part of 5 bits. Each half is a sum of partial-product rows, reduced in
  // carry-save rows to two, which are registered. A negative weight enters
  // inverted, with its 1 in a constant row. The low rows are as wide as the
  // final sum, because a carry-save pair cannot be sign-extended.
  localparam int LOW_WIDTH  = 23;
  localparam int HIGH_WIDTH = 18;

  logic [LOW_WIDTH-1:0]  a_low;
  logic [LOW_WIDTH-1:0]  b_low;
  logic [HIGH_WIDTH-1:0] a_high;
  logic [HIGH_WIDTH-1:0] b_high;
  logic [9:0][LOW_WIDTH-1:0]   low_rows;
  logic [10:0][HIGH_WIDTH-1:0] high_rows;

  assign a_low  = LOW_WIDTH'(a);
  assign b_low  = LOW_WIDTH'(b);
  assign a_high = HIGH_WIDTH'(a);
  assign b_high = HIGH_WIDTH'(b);

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_row
    assign low_rows[bit_index]     = x[bit_index] ? a_low << bit_index : '0;
    assign low_rows[5 + bit_index] = y[bit_index] ? b_low << bit_index : '0;
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_high_row
    assign high_rows[bit_index]     = x[5 + bit_index] ? a_high << bit_index : '0;
    assign high_rows[5 + bit_index] = y[5 + bit_index] ? b_high << bit_index : '0;
  end

  // The rounding constant 256 enters the high constant row as 8
  assign high_rows[4]  = x[9] ? ~(a_high << 4) : '0;
  assign high_rows[9]  = y[9] ? ~(b_high << 4) : '0;
  assign high_rows[10] = {{(HIGH_WIDTH - 4){1'b0}}, 1'b1, 1'b0, x[9] & y[9], x[9] ^ y[9]};

  // Carry-save row: element 0 is the sum, element 1 the carry
  function automatic logic [1:0][LOW_WIDTH-1:0] compress_low(input logic [LOW_WIDTH-1:0] p,
                                                             input logic [LOW_WIDTH-1:0] q,
                                                             input logic [LOW_WIDTH-1:0] r);
    logic [LOW_WIDTH-1:0] carry;
    carry = (p & q) | (p & r) | (q & r);
    return {carry[LOW_WIDTH-2:0], 1'b0, p ^ q ^ r};
  endfunction

  function automatic logic [1:0][HIGH_WIDTH-1:0] compress_high(input logic [HIGH_WIDTH-1:0] p,
                                                               input logic [HIGH_WIDTH-1:0] q,
                                                               input logic [HIGH_WIDTH-1:0] r);
    logic [HIGH_WIDTH-1:0] carry;
    carry = (p & q) | (p & r) | (q & r);
    return {carry[HIGH_WIDTH-2:0], 1'b0, p ^ q ^ r};
  endfunction

  // Ten low rows to two
  logic [1:0][LOW_WIDTH-1:0] low_1 [3];
  logic [1:0][LOW_WIDTH-1:0] low_2 [2];
  logic [1:0][LOW_WIDTH-1:0] low_3;
  logic [1:0][LOW_WIDTH-1:0] low_4;
  logic [1:0][LOW_WIDTH-1:0] low_5;

  assign low_1[0] = compress_low(low_rows[0], low_rows[1], low_rows[2]);
  assign low_1[1] = compress_low(low_rows[3], low_rows[4], low_rows[5]);
  assign low_1[2] = compress_low(low_rows[6], low_rows[7], low_rows[8]);
  assign low_2[0] = compress_low(low_1[0][0], low_1[0][1], low_1[1][0]);
  assign low_2[1] = compress_low(low_1[1][1], low_1[2][0], low_1[2][1]);
  assign low_3    = compress_low(low_2[0][0], low_2[0][1], low_2[1][0]);
  assign low_4    = compress_low(low_3[0], low_3[1], low_2[1][1]);
  assign low_5    = compress_low(low_4[0], low_4[1], low_rows[9]);

  // Eleven high rows to two
  logic [1:0][HIGH_WIDTH-1:0] high_1 [3];
  logic [1:0][HIGH_WIDTH-1:0] high_2 [2];
  logic [1:0][HIGH_WIDTH-1:0] high_3 [2];
  logic [1:0][HIGH_WIDTH-1:0] high_4;
  logic [1:0][HIGH_WIDTH-1:0] high_5;

  assign high_1[0] = compress_high(high_rows[0], high_rows[1], high_rows[2]);
  assign high_1[1] = compress_high(high_rows[3], high_rows[4], high_rows[5]);
  assign high_1[2] = compress_high(high_rows[6], high_rows[7], high_rows[8]);
  assign high_2[0] = compress_high(high_1[0][0], high_1[0][1], high_1[1][0]);
  assign high_2[1] = compress_high(high_1[1][1], high_1[2][0], high_1[2][1]);
  assign high_3[0] = compress_high(high_2[0][0], high_2[0][1], high_2[1][0]);
  assign high_3[1] = compress_high(high_2[1][1], high_rows[9], high_rows[10]);
  assign high_4    = compress_high(high_3[0][0], high_3[0][1], high_3[1][0]);
  assign high_5    = compress_high(high_4[0], high_4[1], high_3[1][1]);

  logic [LOW_WIDTH-1:0]  low_sum;
  logic [LOW_WIDTH-1:0]  low_carry;
  logic [HIGH_WIDTH-1:0] high_sum;
  logic [HIGH_WIDTH-1:0] high_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum    <= '0;
      low_carry  <= '0;
      high_sum   <= '0;
      high_carry <= '0;
    end else begin
      low_sum    <= low_5[0];
      low_carry  <= low_5[1];
      high_sum   <= high_5[0];
      high_carry <= high_5[1];
    end
  end

  // --------------------------------------------------------------------------
  // Sum and round
  // --------------------------------------------------------------------------

  logic [1:0][LOW_WIDTH-1:0] merged;
  logic [LOW_WIDTH-1:0]      full_sum;

  assign merged = compress_low(low_sum, low_carry, {high_sum, 5'b00000});

  prefix_adder #(
    .WIDTH (LOW_WIDTH)
  ) u_adder (
    .a   (merged[0]),
    .b   (merged[1]),
    .c   ({high_carry, 5'b00000}),
    .sum (full_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= full_sum[21:9];
    end
  end

endmodule
