// ============================================================================
// carrier_nco.sv  Carrier phase accumulator and coefficient register
// ============================================================================

module carrier_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               symbol_valid,
  input  logic [1:0]         symbol_quarter,
  input  logic signed [31:0] frequency,
  input  logic               adjust_valid,
  input  logic signed [31:0] adjust,
  output logic [31:0]        phase,
  output logic signed [31:0] phase_frequency,
  output logic signed [9:0]  rotated_cosine,
  output logic signed [9:0]  rotated_sine,
  output logic signed [9:0]  rotated_sine_negated
);

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------

  logic [31:0] phase_adjust;
  logic [31:0] stepped_adjust;
  logic [31:0] increment;
  logic [31:0] phase_next;

  assign phase_adjust = adjust_valid ? adjust : 32'd0;

  // The step and the correction are summed a cycle ahead into a local
  // register, so that the one-cycle recurrence starts and ends beside the
  // accumulator. This delays theta by one cycle against the loop filter.
  // symbol_valid arrives late from the front end, so both sums are formed
  // and symbol_valid only selects between them ahead of the register.
  prefix_adder #(
    .WIDTH     (32),
    .OPERANDS  (2),
    .KEEP_TREE (1)
  ) u_step_sum (
    .a   (frequency),
    .b   (phase_adjust),
    .c   (32'd0),
    .sum (stepped_adjust)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= symbol_valid ? stepped_adjust : phase_adjust;
    end
  end

  // The recurrence takes a carry tree, since area mapping gives a ripple chain.
  prefix_adder #(
    .WIDTH     (32),
    .OPERANDS  (2),
    .KEEP_TREE (1)
  ) u_phase_sum (
    .a   (phase),
    .b   (increment),
    .c   (32'd0),
    .sum (phase_next)
  );

  // f_c follows theta by the same cycle, so that theta - D * f_c in the
  // code-aided derotator stays unchanged by an integrator step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= '0;
      phase_frequency <= '0;
    end else begin
      phase           <= phase_next;
      phase_frequency <= frequency;
    end
  end

  // --------------------------------------------------------------------------
  // Table and coefficient register
  // --------------------------------------------------------------------------

  logic signed [9:0] table_sine;
  logic signed [9:0] sine_negated;
  logic signed [9:0] table_cosine;

  sine_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .address      (phase[31:22]),
    .sine         (table_sine),
    .sine_negated (sine_negated),
    .cosine       (table_cosine)
  );

  // The register holds the coefficients already turned for the symbol that
  // enters the derotator in the next cycle, so that the multipliers take
  // them without a select. The write pointer advances with every real
  // symbol, so that symbol's quarter is this cycle's pointer plus its valid,
  // and the pointer has the whole cycle to cross from the delay line.
  logic [1:0]        next_quarter;
  logic signed [9:0] cosine_negated;
  logic signed [9:0] c;
  logic signed [9:0] s;
  logic signed [9:0] s_negated;

  assign next_quarter   = symbol_quarter + {1'b0, symbol_valid};
  assign cosine_negated = -table_cosine;

  always_comb begin
    case (next_quarter)
      2'd0: begin
        c         = table_cosine;
        s         = table_sine;
        s_negated = sine_negated;
      end
      2'd1: begin
        c         = sine_negated;
        s         = table_cosine;
        s_negated = cosine_negated;
      end
      2'd2: begin
        c         = cosine_negated;
        s         = sine_negated;
        s_negated = table_sine;
      end
      default: begin
        c         = table_sine;
        s         = cosine_negated;
        s_negated = table_cosine;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_cosine       <= '0;
      rotated_sine         <= '0;
      rotated_sine_negated <= '0;
    end else begin
      rotated_cosine       <= c;
      rotated_sine         <= s;
      rotated_sine_negated <= s_negated;
    end
  end

endmodule
