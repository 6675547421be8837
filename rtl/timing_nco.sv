// ============================================================================
// timing_nco.sv  Symbol position, fractional delay and pending corrections
// ============================================================================

module timing_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        issue,
  input  logic [31:0] timing_frequency,
  input  logic [31:0] timing_adjust,
  input  logic        timing_adjust_valid,

  output logic [1:0]  advance,
  output logic [7:0]  mu
);

  localparam logic signed [33:0] PENDING_MAX = 34'sh0_7FFF_FFFF;
  localparam logic signed [33:0] PENDING_MIN = -34'sh0_8000_0000;

  // Inputs registered on arrival
  logic signed [31:0] frequency;
  logic signed [31:0] adjust;
  logic               adjust_valid;

  // State. position holds frac + pending + the frequency register of the
  // cycle before, so the step size comes straight from a register.
  logic [31:0]        frac;
  logic signed [31:0] pending;
  logic signed [33:0] position;

  logic signed [31:0] correction;
  logic [32:0]        accumulated;
  logic               overflow;
  logic signed [31:0] pending_next;
  logic signed [33:0] position_issue;
  logic signed [33:0] position_sum;
  logic signed [33:0] position_max;
  logic signed [33:0] position_min;
  logic signed [33:0] position_next;
  logic               adjust_clk;
  logic               frac_clk;
  logic               state_enable;
  logic               state_clk;

  // Step of the issuing symbol: 2 + (frac + f_t + pending) / 2**32 samples
  assign advance = position[33:32] + 2'd2;
  assign mu      = frac[31:24];

  // Carry-save row: sum in the low half, carry in the high half
  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    logic [33:0] partial;
    logic [33:0] carry;
    partial = x ^ y ^ z;
    carry   = (x & y) | (x & z) | (y & z);
    return {carry[32:0], 1'b0, partial};
  endfunction

  logic [33:0] frac_wide;
  logic [33:0] frequency_wide;
  logic [33:0] pending_wide;
  logic [33:0] correction_wide;
  logic [67:0] issue_row;
  logic [67:0] sum_row_1;
  logic [67:0] sum_row_2;
  logic [67:0] max_row;
  logic [67:0] min_row;

  assign frac_wide       = {2'b00, frac};
  assign frequency_wide  = 34'(frequency);
  assign pending_wide    = 34'(pending);
  assign correction_wide = 34'(correction);

  // Corrections accumulate with saturation while no symbol issues
  assign correction = adjust_valid ? adjust : 32'sd0;

  carry_select_adder #(
    .WIDTH (33)
  ) u_accumulate (
    .a   (33'(pending)),
    .b   (33'(correction)),
    .sum (accumulated)
  );

  assign overflow = accumulated[32] != accumulated[31];

  always_comb begin
    if (issue) begin
      pending_next = correction;
    end else if (overflow) begin
      pending_next = accumulated[32] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
    end else begin
      pending_next = accumulated[31:0];
    end
  end

  // Next position. Every case is summed in parallel, in carry-save rows and
  // split adders, because the buffer needs the step in the following cycle.
  assign issue_row = compress({2'b00, position[31:0]}, frequency_wide, correction_wide);
  assign sum_row_1 = compress(frac_wide, frequency_wide, pending_wide);
  assign sum_row_2 = compress(sum_row_1[33:0], sum_row_1[67:34], correction_wide);
  assign max_row   = compress(frac_wide, frequency_wide, PENDING_MAX);
  assign min_row   = compress(frac_wide, frequency_wide, PENDING_MIN);

  carry_select_adder #(
    .WIDTH (34)
  ) u_issue_adder (
    .a   (issue_row[33:0]),
    .b   (issue_row[67:34]),
    .sum (position_issue)
  );

  carry_select_adder #(
    .WIDTH (34)
  ) u_sum_adder (
    .a   (sum_row_2[33:0]),
    .b   (sum_row_2[67:34]),
    .sum (position_sum)
  );

  carry_select_adder #(
    .WIDTH (34)
  ) u_max_adder (
    .a   (max_row[33:0]),
    .b   (max_row[67:34]),
    .sum (position_max)
  );

  carry_select_adder #(
    .WIDTH (34)
  ) u_min_adder (
    .a   (min_row[33:0]),
    .b   (min_row[67:34]),
    .sum (position_min)
  );

  always_comb begin
    if (issue) begin
      position_next = position_issue;
    end else if (overflow) begin
      position_next = accumulated[32] ? position_min : position_max;
    end else begin
      position_next = position_sum;
    end
  end

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency    <= '0;
      adjust_valid <= 1'b0;
    end else begin
      frequency    <= $signed(timing_frequency);
      adjust_valid <= timing_adjust_valid;
    end
  end

  clock_gate u_adjust_gate (
    .clk         (clk),
    .enable      (timing_adjust_valid),
    .test_enable (scan_enable),
    .gated_clk   (adjust_clk)
  );

  always_ff @(posedge adjust_clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust <= '0;
    end else begin
      adjust <= $signed(timing_adjust);
    end
  end

  // Fraction
  clock_gate u_frac_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_enable),
    .gated_clk   (frac_clk)
  );

  always_ff @(posedge frac_clk or negedge rst_n) begin
    if (!rst_n) begin
      frac <= '0;
    end else begin
      frac <= position[31:0];
    end
  end

  // Pending corrections
  assign state_enable = issue | adjust_valid;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Position follows the frequency, so it loads every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= position_next;
    end
  end

endmodule
