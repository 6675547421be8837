// ============================================================================
// constant_multiplier.sv  Product by a constant in canonical signed digits
// ============================================================================

module constant_multiplier #(
  parameter int FACTOR    = 1,
  parameter int IN_WIDTH  = 13,
  parameter int OUT_WIDTH = 24
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] product
);

  localparam int DIGITS = 12;

  // Digit k (-1, 0 or +1) of the non-adjacent form of a constant
  function automatic int csd_digit(input int constant, input int position);
    int remainder;
    int digit;
    remainder = constant;
    digit = 0;
    for (int k = 0; k <= position; k++) begin
      if (remainder % 2 != 0) begin
        digit = 2 - (((remainder % 4) + 4) % 4);
      end else begin
        digit = 0;
      end
      remainder = (remainder - digit) / 2;
    end
    return digit;
  endfunction

  logic signed [OUT_WIDTH-1:0] extended;
  logic signed [OUT_WIDTH-1:0] term [DIGITS];

  assign extended = OUT_WIDTH'(value);

  // Shifted terms
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    localparam int DIGIT = csd_digit(FACTOR, k);
    if (DIGIT > 0) begin : g_plus
      assign term[k] = extended <<< k;
    end else if (DIGIT < 0) begin : g_minus
      assign term[k] = -(extended <<< k);
    end else begin : g_zero
      assign term[k] = '0;
    end
  end

  // Sum of terms
  always_comb begin
    product = '0;
    for (int k = 0; k < DIGITS; k++) begin
      product = product + term[k];
    end
  end

endmodule
