// ============================================================================
// detector.sv  Reduced-state trellis detector with soft-output traceback
// ============================================================================

module detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               test_mode,

  input  logic               detector_valid,
  input  logic signed [11:0] detector_y0,
  input  logic signed [11:0] detector_w1_q,
  input  logic [31:0]        isi_config,
  input  logic               flush_request,
  input  logic [15:0]        idle_flush_limit,

  output logic               decision_valid,
  output logic               decision,
  output logic               llr_valid,
  output logic [5:0]         llr,
  output logic               flush_busy,
  output logic               flush_busy_next
);

  // --------------------------------------------------------------------------
  // Flush control
  // --------------------------------------------------------------------------

  logic inject_dummy;
  logic restart;

  flush_controller u_flush_controller (
    .clk              (clk),
    .rst_n            (rst_n),
    .detector_valid   (detector_valid),
    .llr_valid        (llr_valid),
    .flush_request    (flush_request),
    .idle_flush_limit (idle_flush_limit),
    .flush_busy       (flush_busy),
    .flush_busy_next  (flush_busy_next),
    .inject_dummy     (inject_dummy),
    .restart          (restart)
  );

  // --------------------------------------------------------------------------
  // Branch metrics
  // --------------------------------------------------------------------------

  logic            metric_valid;
  logic            metric_dummy;
  logic [7:0][8:0] branch_metric;

  branch_metric u_branch_metric (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .restart        (restart),
    .detector_valid (detector_valid),
    .detector_y0    (detector_y0),
    .detector_w1_q  (detector_w1_q),
    .inject_dummy   (inject_dummy),
    .isi_config     (isi_config),
    .metric_valid   (metric_valid),
    .metric_dummy   (metric_dummy),
    .branch_metric  (branch_metric)
  );

  // --------------------------------------------------------------------------
  // Add-compare-select
  // --------------------------------------------------------------------------

  logic             acs_valid;
  logic             acs_dummy;
  logic [3:0][11:0] path_metric;
  logic [3:0]       decision_bits;
  logic [3:0][11:0] metric_difference;

  add_compare_select u_add_compare_select (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .restart           (restart),
    .metric_valid      (metric_valid),
    .metric_dummy      (metric_dummy),
    .branch_metric     (branch_metric),
    .acs_valid         (acs_valid),
    .acs_dummy         (acs_dummy),
    .path_metric       (path_metric),
    .decision_bits     (decision_bits),
    .metric_difference (metric_difference)
  );

  // --------------------------------------------------------------------------
  // Best state and survivor word
  // --------------------------------------------------------------------------

  logic        survivor_valid;
  logic [28:0] survivor_word;
  logic [1:0]  survivor_best;

  best_state u_best_state (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .restart           (restart),
    .acs_valid         (acs_valid),
    .acs_dummy         (acs_dummy),
    .path_metric       (path_metric),
    .decision_bits     (decision_bits),
    .metric_difference (metric_difference),
    .survivor_valid    (survivor_valid),
    .survivor_word     (survivor_word),
    .survivor_best     (survivor_best),
    .decision_valid    (decision_valid),
    .decision          (decision)
  );

  // --------------------------------------------------------------------------
  // Soft-output traceback
  // --------------------------------------------------------------------------

  traceback u_traceback (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode),
    .restart        (restart),
    .survivor_valid (survivor_valid),
    .survivor_word  (survivor_word),
    .survivor_best  (survivor_best),
    .llr_valid      (llr_valid),
    .llr            (llr)
  );

endmodule
