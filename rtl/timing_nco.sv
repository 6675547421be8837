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
  logic signed [31:0] correction;
  logic               adjust_valid;

  // State. position holds frac + pending + the frequency register of the
  // cycle before, so the step size comes straight from a register.
  logic [31:0]        frac;
  logic signed [31:0] pending;
  logic signed [33:0] position;

  logic [32:0]        accumulated;
  logic               overflow;
  logic signed [31:0] pending_next;
  logic signed [33:0] position_issue;
  logic signed [33:0] position_sum;
  logic signed [33:0] position_max;
  logic signed [33:0] position_min;
  logic signed [33:0] position_next;
  logic               correction_enable;
  logic               correction_clk;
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
  logic [67:0] sum_row;

  assign frac_wide       = {2'b00, frac};
  assign frequency_wide  = 34'(frequency);
  assign pending_wide    = 34'(pending);
  assign correction_wide = 34'(correction);

  // Corrections accumulate with saturation while no symbol issues
  prefix_adder #(
    .WIDTH     (33),
    .OPERANDS  (2),
    .KEEP_TREE (1)
  ) u_accumulate (
    .a   (33'(pending)),
    .b   (33'(correction)),
    .c   (33'd0),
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

  // Next position. Every case is summed in parallel, in a carry-save row and
  // prefix adders, because the buffer needs the step in the following cycle.
  assign sum_row = compress(frac_wide, frequency_wide, pending_wide);

  prefix_adder #(
    .WIDTH     (34),
    .KEEP_TREE (1)
  ) u_issue_adder (
    .a   ({2'b00, position[31:0]}),
    .b   (frequency_wide),
    .c   (correction_wide),
    .sum (position_issue)
  );

  prefix_adder #(
    .WIDTH     (34),
    .KEEP_TREE (1)
  ) u_sum_adder (
    .a   (sum_row[33:0]),
    .b   (sum_row[67:34]),
    .c   (correction_wide),
    .sum (position_sum)
  );

  prefix_adder #(
    .WIDTH     (34),
    .KEEP_TREE (1)
  ) u_max_adder (
    .a   (frac_wide),
    .b   (frequency_wide),
    .c   (PENDING_MAX),
    .sum (position_max)
  );

  prefix_adder #(
    .WIDTH     (34),
    .KEEP_TREE (1)
  ) u_min_adder (
    .a   (frac_wide),
    .b   (frequency_wide),
    .c   (PENDING_MIN),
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

  // Input registers. The correction register holds the adjustment in its
  // valid cycle and zero otherwise, so no select lies behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency    <= '0;
      adjust_valid <= 1'b0;
    end else begin
      frequency    <= $signed(timing_frequency);
      adjust_valid <= timing_adjust_valid;
    end
  end

  assign correction_enable = timing_adjust_valid | adjust_valid;

  clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (correction_enable),
    .test_enable (scan_enable),
    .gated_clk   (correction_clk)
  );

  always_ff @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
    end else begin
      correction <= timing_adjust_valid ? $signed(timing_adjust) : 32'sd0;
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
