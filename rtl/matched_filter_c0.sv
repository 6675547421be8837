// ============================================================================
// matched_filter_c0.sv  Matched filter for the C0 Laurent pulse
// ============================================================================

module matched_filter_c0 #(
  parameter int SPAN    = 4,
  parameter int CENTRE  = 4,
  parameter int ENTRIES = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,

  input  logic                      interpolant_valid,
  input  logic                      pair_valid,
  input  logic                      partial_valid,
  input  logic [ENTRIES-1:0][11:0]  entry_i,
  input  logic [ENTRIES-1:0][11:0]  entry_q,

  output logic signed [11:0]        z_i,
  output logic signed [11:0]        z_q
);

  import swordfish_tables_pkg::P0;
  import swordfish_tables_pkg::SHIFT0;

  // Largest magnitude of a sum over 12-bit entries
  function automatic int largest_sum();
    int total;
    total = 0;
    for (int j = 5 - SPAN; j <= 5 + SPAN; j++) begin
      total = total + ((P0[j] < 0) ? -int'(P0[j]) : int'(P0[j]));
    end
    return total * 2048;
  endfunction

  function automatic int signed_width(input int magnitude);
    int width;
    width = 1;
    while ((64'sd1 <<< (width - 1)) <= 64'(magnitude)) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int LARGEST = largest_sum();
  localparam int WIDTH   = signed_width(LARGEST);

  // The clamp is built only where the taps can reach the 12-bit limits
  localparam bit SATURATES = (LARGEST >> SHIFT0) + 1 > 2047;

  logic              pair_clk;
  logic              partial_clk;
  logic              output_clk;
  logic signed [11:0] z [2];

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (interpolant_valid),
    .test_enable (scan_enable),
    .gated_clk   (pair_clk)
  );

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_enable),
    .gated_clk   (partial_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  // The C0 taps are symmetric about the centre entry, so each pair of
  // entries is added before its single product.
  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [11:0]      entry [ENTRIES];
    logic signed [12:0]      pair [SPAN];
    logic signed [11:0]      centre;
    logic signed [WIDTH-1:0] product [SPAN + 1];
    logic signed [WIDTH-1:0] near_sum;
    logic signed [WIDTH-1:0] far_sum;
    logic signed [WIDTH-1:0] near_partial;
    logic signed [WIDTH-1:0] far_partial;
    logic signed [WIDTH:0]   total;
    logic signed [WIDTH-SHIFT0:0] scaled;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign entry[i] = (c == 0) ? $signed(entry_i[i]) : $signed(entry_q[i]);
    end

    // Pairs
    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int j = 0; j < SPAN; j++) begin
          pair[j] <= '0;
        end
        centre <= '0;
      end else begin
        for (int j = 0; j < SPAN; j++) begin
          pair[j] <= 13'(entry[CENTRE - SPAN + j]) + 13'(entry[CENTRE + SPAN - j]);
        end
        centre <= entry[CENTRE];
      end
    end

    // Products, pair j by P0[5 + SPAN - j]
    for (genvar j = 0; j < SPAN; j++) begin : g_product
      constant_multiplier #(
        .FACTOR    (int'(P0[5 + SPAN - j])),
        .IN_WIDTH  (13),
        .OUT_WIDTH (WIDTH)
      ) u_product (
        .value   (pair[j]),
        .product (product[j])
      );
    end

    constant_multiplier #(
      .FACTOR    (int'(P0[5])),
      .IN_WIDTH  (12),
      .OUT_WIDTH (WIDTH)
    ) u_centre_product (
      .value   (centre),
      .product (product[SPAN])
    );

    // Partial sums: the centre and its neighbours, then the outer pairs
    always_comb begin
      near_sum = product[SPAN] + product[SPAN - 1];
      far_sum  = '0;
      for (int j = 0; j < SPAN - 1; j++) begin
        far_sum = far_sum + product[j];
      end
    end

    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        near_partial <= '0;
        far_partial  <= '0;
      end else begin
        near_partial <= near_sum;
        far_partial  <= far_sum;
      end
    end

    // Round, then clamp where the taps can reach the limits
    assign total  = (WIDTH + 1)'(near_partial) + (WIDTH + 1)'(far_partial) + (WIDTH + 1)'(1 << (SHIFT0 - 1));
    assign scaled = total[WIDTH:SHIFT0];

    if (SATURATES) begin : g_clamp
      always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
          z[c] <= '0;
        end else if (int'(scaled) > 2047) begin
          z[c] <= 12'sd2047;
        end else if (int'(scaled) < -2048) begin
          z[c] <= -12'sd2048;
        end else begin
          z[c] <= 12'(scaled);
        end
      end
    end else begin : g_direct
      always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
          z[c] <= '0;
        end else begin
          z[c] <= 12'(scaled);
        end
      end
    end
  end

  assign z_i = z[0];
  assign z_q = z[1];

endmodule
