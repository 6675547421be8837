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
  // part of 5 bits, so each stage holds half of the multiply. Each half is
  // a sum of partial-product rows, reduced in carry-save rows into a prefix
  // adder. A negative weight enters inverted, with its 1 in a constant row.
  logic [17:0] a_wide;
  logic [17:0] b_wide;
  logic [9:0][17:0]  low_rows;
  logic [10:0][17:0] high_rows;
  logic [17:0] low_next;
  logic [17:0] high_next;
  logic signed [17:0] low_sum;
  logic signed [17:0] high_sum;

  assign a_wide = 18'(a);
  assign b_wide = 18'(b);

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_row
    assign low_rows[bit_index]     = x[bit_index] ? a_wide << bit_index : 18'd0;
    assign low_rows[5 + bit_index] = y[bit_index] ? b_wide << bit_index : 18'd0;
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_high_row
    assign high_rows[bit_index]     = x[5 + bit_index] ? a_wide << bit_index : 18'd0;
    assign high_rows[5 + bit_index] = y[5 + bit_index] ? b_wide << bit_index : 18'd0;
  end

  assign high_rows[4]  = x[9] ? ~(a_wide << 4) : 18'd0;
  assign high_rows[9]  = y[9] ? ~(b_wide << 4) : 18'd0;
  assign high_rows[10] = 18'(x[9]) + 18'(y[9]);

  // Carry-save row: sum in the low half, carry in the high half
  function automatic logic [35:0] compress(input logic [17:0] p, input logic [17:0] q,
                                           input logic [17:0] r);
    logic [17:0] carry;
    carry = (p & q) | (p & r) | (q & r);
    return {carry[16:0], 1'b0, p ^ q ^ r};
  endfunction

  // Ten low rows to three
  logic [35:0] low_1 [3];
  logic [35:0] low_2 [2];
  logic [35:0] low_3;

  assign low_1[0] = compress(low_rows[0], low_rows[1], low_rows[2]);
  assign low_1[1] = compress(low_rows[3], low_rows[4], low_rows[5]);
  assign low_1[2] = compress(low_rows[6], low_rows[7], low_rows[8]);
  assign low_2[0] = compress(low_1[0][17:0], low_1[0][35:18], low_1[1][17:0]);
  assign low_2[1] = compress(low_1[1][35:18], low_1[2][17:0], low_1[2][35:18]);
  assign low_3    = compress(low_2[0][17:0], low_2[0][35:18], low_2[1][17:0]);

  logic [35:0] low_4;

  assign low_4 = compress(low_3[17:0], low_3[35:18], low_2[1][35:18]);

  prefix_adder #(
    .WIDTH (18)
  ) u_low_adder (
    .a   (low_4[17:0]),
    .b   (low_4[35:18]),
    .c   (low_rows[9]),
    .sum (low_next)
  );

  // Eleven high rows to three
  logic [35:0] high_1 [3];
  logic [35:0] high_2 [2];
  logic [35:0] high_3 [2];

  assign high_1[0] = compress(high_rows[0], high_rows[1], high_rows[2]);
  assign high_1[1] = compress(high_rows[3], high_rows[4], high_rows[5]);
  assign high_1[2] = compress(high_rows[6], high_rows[7], high_rows[8]);
  assign high_2[0] = compress(high_1[0][17:0], high_1[0][35:18], high_1[1][17:0]);
  assign high_2[1] = compress(high_1[1][35:18], high_1[2][17:0], high_1[2][35:18]);
  assign high_3[0] = compress(high_2[0][17:0], high_2[0][35:18], high_2[1][17:0]);
  assign high_3[1] = compress(high_2[1][35:18], high_rows[9], high_rows[10]);

  logic [35:0] high_4;

  assign high_4 = compress(high_3[0][17:0], high_3[0][35:18], high_3[1][17:0]);

  prefix_adder #(
    .WIDTH (18)
  ) u_high_adder (
    .a   (high_4[17:0]),
    .b   (high_4[35:18]),
    .c   (high_3[1][35:18]),
    .sum (high_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum  <= '0;
      high_sum <= '0;
    end else begin
      low_sum  <= low_next;
      high_sum <= high_next;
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
