// ============================================================================
// sine_table.sv  Quarter-wave sine and cosine lookup, two stages
// ============================================================================

module sine_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [9:0]        address,
  output logic signed [9:0] sine,
  output logic signed [9:0] sine_negated,
  output logic signed [9:0] cosine
);

  import swordfish_tables_pkg::QUARTER_SINE;

  // --------------------------------------------------------------------------
  // Table read
  // --------------------------------------------------------------------------

  logic [7:0] sine_offset;
  logic [7:0] cosine_offset;
  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;

  // Odd quadrants read the quarter wave backwards
  assign sine_offset   = address[8] ? ~address[7:0] : address[7:0];
  assign cosine_offset = address[8] ? address[7:0] : ~address[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_magnitude   <= '0;
      cosine_magnitude <= '0;
      sine_negative    <= 1'b0;
      cosine_negative  <= 1'b0;
    end else begin
      sine_magnitude   <= QUARTER_SINE[sine_offset][8:0];
      cosine_magnitude <= QUARTER_SINE[cosine_offset][8:0];
      sine_negative    <= address[9];
      cosine_negative  <= address[9] ^ address[8];
    end
  end

  // --------------------------------------------------------------------------
  // Quadrant signs
  // --------------------------------------------------------------------------

  logic signed [9:0] sine_value;
  logic signed [9:0] cosine_value;

  assign sine_value   = {1'b0, sine_magnitude};
  assign cosine_value = {1'b0, cosine_magnitude};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine         <= '0;
      sine_negated <= '0;
      cosine       <= '0;
    end else begin
      sine         <= sine_negative ? -sine_value : sine_value;
      sine_negated <= sine_negative ? sine_value : -sine_value;
      cosine       <= cosine_negative ? -cosine_value : cosine_value;
    end
  end

endmodule
