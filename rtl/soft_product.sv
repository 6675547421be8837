// ============================================================================
// soft_product.sv  Soft symbol times a 12-bit sample, carry-save
// ============================================================================

module soft_product (
  input  logic signed [7:0]  symbol,
  input  logic signed [11:0] value,
  output logic signed [19:0] product
);

  // One row per bit of the soft symbol. The sign bit weighs -128, so its row
  // enters inverted with the one in a row of its own.
  logic [19:0]      value_wide;
  logic [8:0][19:0] rows;

  assign value_wide = 20'(value);

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_row
    assign rows[bit_index] = symbol[bit_index] ? value_wide << bit_index : 20'd0;
  end

  assign rows[7] = symbol[7] ? ~(value_wide << 7) : 20'd0;
  assign rows[8] = 20'(symbol[7]);

  // Carry-save row: sum in the low half, carry in the high half
  function automatic logic [39:0] compress(input logic [19:0] p, input logic [19:0] q,
                                           input logic [19:0] r);
    logic [19:0] carry;
    carry = (p & q) | (p & r) | (q & r);
    return {carry[18:0], 1'b0, p ^ q ^ r};
  endfunction

  // Nine rows to three
  logic [39:0] level_1 [3];
  logic [39:0] level_2 [2];
  logic [39:0] level_3;

  assign level_1[0] = compress(rows[0], rows[1], rows[2]);
  assign level_1[1] = compress(rows[3], rows[4], rows[5]);
  assign level_1[2] = compress(rows[6], rows[7], rows[8]);
  assign level_2[0] = compress(level_1[0][19:0], level_1[0][39:20], level_1[1][19:0]);
  assign level_2[1] = compress(level_1[1][39:20], level_1[2][19:0], level_1[2][39:20]);
  assign level_3    = compress(level_2[0][19:0], level_2[0][39:20], level_2[1][19:0]);

  prefix_adder #(
    .WIDTH     (20),
    .KEEP_TREE (1)
  ) u_adder (
    .a   (level_3[19:0]),
    .b   (level_3[39:20]),
    .c   (level_2[1][39:20]),
    .sum (product)
  );

endmodule
