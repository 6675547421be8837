// ============================================================================
// config_register.sv  Byte-writable configuration register with clock gate
// ============================================================================

module config_register #(
  parameter logic [31:0] RESET_VALUE = 32'd0,
  parameter logic [31:0] STORED      = 32'hFFFF_FFFF
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        write,
  input  logic [3:0]  strobe,
  input  logic [31:0] data,
  output logic [31:0] value
);

  logic        register_clk;
  logic [31:0] lane_mask;
  logic [31:0] next_value;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_enable),
    .gated_clk   (register_clk)
  );

  assign lane_mask  = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  assign next_value = (value & ~lane_mask) | (data & lane_mask);

  // Bits outside STORED have no flop and read as zero
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    if (STORED[bit_index]) begin : g_stored
      always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
          value[bit_index] <= RESET_VALUE[bit_index];
        end else begin
          value[bit_index] <= next_value[bit_index];
        end
      end
    end else begin : g_zero
      assign value[bit_index] = 1'b0;
    end
  end

endmodule
