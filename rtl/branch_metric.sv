// ============================================================================
// branch_metric.sv  Branch metrics of the four-state trellis
// ============================================================================

module branch_metric (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               restart,

  input  logic               detector_valid,
  input  logic signed [11:0] detector_y0,
  input  logic signed [11:0] detector_w1_q,
  input  logic               inject_dummy,
  input  logic [31:0]        isi_config,

  output logic               metric_valid,
  output logic               metric_dummy,
  output logic [7:0][8:0]    branch_metric
);

  // --------------------------------------------------------------------------
  // Branch constants
  // --------------------------------------------------------------------------

  // Index 4*a + 2*b + c is the branch from state 2*b + c to state 2*a + b.
  // Each metric is +-y0 +- w1 +- an ISI combination + 4, where the 4 rounds
  // before the shift by 3 and y1 = -w1 is folded into the signs. A negated
  // operand enters inverted, and its 1 goes into the branch constant, which
  // is registered from the configuration with the ISI term. A new ISI value
  // therefore applies one cycle later than the configuration port shows it.
  localparam logic [7:0] NEGATE_Y0  = 8'b1111_0000;
  localparam logic [7:0] NEGATE_W1  = 8'b0110_1001;
  localparam logic [7:0] USE_SUM    = 8'b1001_1001;
  localparam logic [7:0] NEGATE_ISI = 8'b1100_0011;

  logic signed [14:0] isi1;
  logic signed [14:0] isi2;
  logic signed [14:0] isi_sum;
  logic signed [14:0] isi_difference;
  logic [7:0][14:0]   constant_next;
  logic [7:0][14:0]   branch_constant;

  assign isi1           = 15'(signed'(isi_config[11:0]));
  assign isi2           = 15'(signed'(isi_config[27:16]));
  assign isi_sum        = isi1 + isi2;
  assign isi_difference = isi1 - isi2;

  for (genvar branch = 0; branch < 8; branch++) begin : g_constant
    localparam logic [14:0] OFFSET = 15'd4 + 15'(NEGATE_Y0[branch]) + 15'(NEGATE_W1[branch]);

    logic signed [14:0] isi_term;

    assign isi_term = USE_SUM[branch] ? isi_sum : isi_difference;
    assign constant_next[branch] = (NEGATE_ISI[branch] ? -isi_term : isi_term) + OFFSET;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        branch_constant[branch] <= OFFSET;
      end else begin
        branch_constant[branch] <= constant_next[branch];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Metric sums
  // --------------------------------------------------------------------------

  // Dummy symbols carry y0 = y1 = 0
  logic               symbol_valid;
  logic signed [14:0] y0;
  logic signed [14:0] w1;
  logic signed [14:0] metric_sum [8];

  assign symbol_valid = detector_valid | inject_dummy;
  assign y0           = detector_valid ? 15'(detector_y0) : 15'sd0;
  assign w1           = detector_valid ? 15'(detector_w1_q) : 15'sd0;

  for (genvar branch = 0; branch < 8; branch++) begin : g_sum
    prefix_adder #(
      .WIDTH (15)
    ) u_adder (
      .a   (NEGATE_Y0[branch] ? ~y0 : y0),
      .b   (NEGATE_W1[branch] ? ~w1 : w1),
      .c   (branch_constant[branch]),
      .sum (metric_sum[branch])
    );
  end

  // --------------------------------------------------------------------------
  // Round and saturate to 9 bits
  // --------------------------------------------------------------------------

  logic [7:0][8:0] metric_next;

  for (genvar branch = 0; branch < 8; branch++) begin : g_saturate
    logic signed [14:0] value;
    logic               above;
    logic               below;

    assign value = metric_sum[branch];
    assign above = !value[14] && (value[13:11] != 3'b000);
    assign below = value[14] && (value[13:11] != 3'b111);

    assign metric_next[branch] = above ? 9'h0FF : (below ? 9'h100 : value[11:3]);
  end

  // --------------------------------------------------------------------------
  // Metric register
  // --------------------------------------------------------------------------

  logic metric_clk;

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (symbol_valid),
    .test_enable (scan_enable),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    branch_metric <= metric_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      metric_dummy <= 1'b0;
    end else begin
      metric_valid <= symbol_valid & ~restart;
      metric_dummy <= ~detector_valid;
    end
  end

endmodule
