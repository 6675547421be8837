// ============================================================================
// reversal_buffer.sv  64-entry LLR reversal register file
// ============================================================================

module reversal_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,

  input  logic       write,
  input  logic [5:0] position,
  input  logic [5:0] write_llr,
  input  logic       write_real,
  input  logic       block_done,

  output logic       llr_valid,
  output logic [5:0] llr
);

  // --------------------------------------------------------------------------
  // Address
  // --------------------------------------------------------------------------

  // The direction flips after every block, so that the entry read at an
  // address is the one written there a block earlier, oldest first.
  logic       direction;
  logic [5:0] address;

  assign address = position ^ {6{direction}};

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------

  // A restart needs no clear here. It comes only when every real LLR has
  // left, and an entry still flagged real has not been read out yet, so no
  // flag is set by then.
  logic [5:0] row_llr  [64];
  logic       row_real [64];

  for (genvar row = 0; row < 64; row++) begin : g_row
    logic       row_write;
    logic       row_clk;
    logic [5:0] entry_llr;
    logic       entry_real;

    assign row_write = write & (address == 6'(row));

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_real <= 1'b0;
      end else begin
        entry_real <= write_real;
      end
    end

    always_ff @(posedge row_clk) begin
      entry_llr <= write_llr;
    end

    assign row_llr[row]  = entry_llr;
    assign row_real[row] = entry_real;
  end

  // --------------------------------------------------------------------------
  // Read and output
  // --------------------------------------------------------------------------

  logic emit;

  assign emit = write & row_real[address];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direction <= 1'b0;
      llr_valid <= 1'b0;
      llr       <= 6'd0;
    end else begin
      direction <= direction ^ block_done;
      llr_valid <= emit;
      if (emit) begin
        llr <= row_llr[address];
      end
    end
  end

endmodule
