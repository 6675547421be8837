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
  // ISI terms
  // --------------------------------------------------------------------------

  // The two ISI combinations are registered from the configuration so that
  // a metric is a three-operand sum. A new ISI value therefore applies one
  // cycle later than the configuration port shows it.
  logic signed [11:0] isi1;
  logic signed [11:0] isi2;
  logic signed [12:0] isi_sum;
  logic signed [12:0] isi_difference;

  assign isi1 = isi_config[11:0];
  assign isi2 = isi_config[27:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      isi_sum        <= 13'sd0;
      isi_difference <= 13'sd0;
    end else begin
      isi_sum        <= {isi1[11], isi1} + {isi2[11], isi2};
      isi_difference <= {isi1[11], isi1} - {isi2[11], isi2};
    end
  end

  // --------------------------------------------------------------------------
  // Metric sums
  // --------------------------------------------------------------------------

  // Dummy symbols carry y0 = y1 = 0. y1 is -w1_q, folded into the signs below.
  logic               symbol_valid;
  logic signed [14:0] y0;
  logic signed [14:0] w1;
  logic signed [14:0] sum;
  logic signed [14:0] difference;
  logic signed [14:0] metric_sum [8];

  assign symbol_valid = detector_valid | inject_dummy;
  assign y0           = detector_valid ? 15'(detector_y0) : 15'sd0;
  assign w1           = detector_valid ? 15'(detector_w1_q) : 15'sd0;
  assign sum          = 15'(isi_sum);
  assign difference   = 15'(isi_difference);

  // Index 4*a + 2*b + c is the branch from state 2*b + c to state 2*a + b.
  // The constant 4 rounds before the shift by 3.
  assign metric_sum[0] =  y0 - w1 - sum + 15'sd4;
  assign metric_sum[1] =  y0 + w1 - difference + 15'sd4;
  assign metric_sum[2] =  y0 + w1 + difference + 15'sd4;
  assign metric_sum[3] =  y0 - w1 + sum + 15'sd4;
  assign metric_sum[4] = -y0 + w1 + sum + 15'sd4;
  assign metric_sum[5] = -y0 - w1 + difference + 15'sd4;
  assign metric_sum[6] = -y0 - w1 - difference + 15'sd4;
  assign metric_sum[7] = -y0 + w1 - sum + 15'sd4;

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
