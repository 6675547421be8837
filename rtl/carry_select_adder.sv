// ============================================================================
// carry_select_adder.sv  Two-operand adder with a carry-select upper half
// ============================================================================

module carry_select_adder #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LOW  = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [LOW:0]    low_sum;
  logic [HIGH-1:0] high_sum_0;
  logic [HIGH-1:0] high_sum_1;

  // Both upper sums are formed while the lower carry settles
  assign low_sum    = {1'b0, a[LOW-1:0]} + {1'b0, b[LOW-1:0]};
  assign high_sum_0 = a[WIDTH-1:LOW] + b[WIDTH-1:LOW];
  assign high_sum_1 = a[WIDTH-1:LOW] + b[WIDTH-1:LOW] + HIGH'(1);

  assign sum = {low_sum[LOW] ? high_sum_1 : high_sum_0, low_sum[LOW-1:0]};

endmodule
