// ============================================================================
// matched_filter_c1.sv  Matched filter for the C1 Laurent pulse
// ============================================================================

module matched_filter_c1 #(
  parameter int CENTRE  = 6,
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

  import swordfish_tables_pkg::P1;
  import swordfish_tables_pkg::SHIFT1;

  // Largest magnitude of a sum over 12-bit entries
  function automatic int largest_sum();
    int total;
    total = 0;
    for (int j = 0; j < 5; j++) begin
      total = total + ((P1[j] < 0) ? -int'(P1[j]) : int'(P1[j]));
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
  localparam bit SATURATES = (LARGEST >> SHIFT1) + 1 > 2047;

  logic               pair_clk;
  logic               partial_clk;
  logic               output_clk;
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

  // The C1 taps are symmetric about the centre entry, so each pair of
  // entries is added before its single product.
  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [11:0]      entry [ENTRIES];
    logic signed [12:0]      pair [2];
    logic signed [11:0]      centre;
    logic signed [WIDTH-1:0] product [3];
    logic signed [WIDTH-1:0] sum;
    logic signed [WIDTH-1:0] partial;
    logic signed [WIDTH:0]   total;
    logic signed [WIDTH-SHIFT1:0] scaled;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign entry[i] = (c == 0) ? $signed(entry_i[i]) : $signed(entry_q[i]);
    end

    // Pairs
    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair[0] <= '0;
        pair[1] <= '0;
        centre  <= '0;
      end else begin
        pair[0] <= 13'(entry[CENTRE - 2]) + 13'(entry[CENTRE + 2]);
        pair[1] <= 13'(entry[CENTRE - 1]) + 13'(entry[CENTRE + 1]);
        centre  <= entry[CENTRE];
      end
    end

    // Products, pair k by P1[4 - k]
    for (genvar k = 0; k < 2; k++) begin : g_product
      constant_multiplier #(
        .FACTOR    (int'(P1[4 - k])),
        .IN_WIDTH  (13),
        .OUT_WIDTH (WIDTH)
      ) u_product (
        .value   (pair[k]),
        .product (product[k])
      );
    end

    constant_multiplier #(
      .FACTOR    (int'(P1[2])),
      .IN_WIDTH  (12),
      .OUT_WIDTH (WIDTH)
    ) u_centre_product (
      .value   (centre),
      .product (product[2])
    );

    assign sum = product[0] + product[1] + product[2];

    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial <= '0;
      end else begin
        partial <= sum;
      end
    end

    // Round, then clamp where the taps can reach the limits
    assign total  = (WIDTH + 1)'(partial) + (WIDTH + 1)'(1 << (SHIFT1 - 1));
    assign scaled = total[WIDTH:SHIFT1];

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
