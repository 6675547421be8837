// ============================================================================
// carrier_nco.sv  Carrier phase accumulator and coefficient register
// ============================================================================

module carrier_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               symbol_valid,
  input  logic signed [31:0] frequency,
  input  logic               adjust_valid,
  input  logic signed [31:0] adjust,
  output logic [31:0]        phase,
  output logic signed [9:0]  cosine,
  output logic signed [9:0]  sine,
  output logic signed [9:0]  cosine_negated,
  output logic signed [9:0]  sine_negated
);

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------

  logic [31:0] phase_step;
  logic [31:0] phase_adjust;

  assign phase_step   = symbol_valid ? frequency : 32'd0;
  assign phase_adjust = adjust_valid ? adjust : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + phase_step + phase_adjust;
    end
  end

  // --------------------------------------------------------------------------
  // Table and coefficient register
  // --------------------------------------------------------------------------

  logic signed [9:0] table_sine;
  logic signed [9:0] table_cosine;

  sine_table u_table (
    .clk     (clk),
    .rst_n   (rst_n),
    .address (phase[31:22]),
    .sine    (table_sine),
    .cosine  (table_cosine)
  );

  // Placed beside the derotator multipliers. The negations are formed here
  // so that the derotator's quarter turn is a plain select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine         <= '0;
      sine           <= '0;
      cosine_negated <= '0;
      sine_negated   <= '0;
    end else begin
      cosine         <= table_cosine;
      sine           <= table_sine;
      cosine_negated <= -table_cosine;
      sine_negated   <= -table_sine;
    end
  end

endmodule
