// ============================================================================
// traceback.sv  Survivor banks, backward engines and LLR reversal
// ============================================================================

module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic        restart,

  input  logic        survivor_valid,
  input  logic [28:0] survivor_word,
  input  logic [1:0]  survivor_best,

  output logic        llr_valid,
  output logic [5:0]  llr
);

  // --------------------------------------------------------------------------
  // Survivor writer
  // --------------------------------------------------------------------------

  // Block b goes to bank b mod 2, slot (b div 2) mod 4, so the block count
  // is kept modulo 8.
  logic [5:0] write_position;
  logic [2:0] write_block;
  logic       first_block;
  logic       writer_bank;
  logic [1:0] writer_slot;
  logic [7:0] write_address;
  logic       block_complete;
  logic [1:0] engine_start;

  assign writer_bank    = write_block[0];
  assign writer_slot    = write_block[2:1];
  assign write_address  = {writer_slot, write_position};
  assign block_complete = survivor_valid & (write_position == 6'd63);

  // Block 0 has no block before it to decode, so it starts no engine
  assign engine_start[0] = block_complete & ~first_block & ~writer_bank;
  assign engine_start[1] = block_complete & ~first_block & writer_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= 6'd0;
      write_block    <= 3'd0;
      first_block    <= 1'b1;
    end else if (restart) begin
      write_position <= 6'd0;
      write_block    <= 3'd0;
      first_block    <= 1'b1;
    end else if (survivor_valid) begin
      write_position <= write_position + 6'd1;
      if (block_complete) begin
        write_block <= write_block + 3'd1;
        first_block <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Backward engines
  // --------------------------------------------------------------------------

  // Engine k traces the blocks of parity k. It merges through bank k on
  // port A and decodes the block before from bank 1 - k on port B.
  logic [1:0]       merge_read;
  logic [1:0]       decode_read;
  logic [1:0][7:0]  read_address;
  logic [1:0][31:0] a_read_data;
  logic [1:0][31:0] b_read_data;
  logic [1:0]       llr_write;
  logic [1:0][5:0]  llr_value;
  logic [1:0]       llr_real;
  logic [1:0][5:0]  llr_position;
  logic [1:0]       block_done;

  traceback_engine u_engine0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .restart      (restart),
    .start        (engine_start[0]),
    .start_state  (survivor_best),
    .merge_slot   (writer_slot),
    .decode_slot  (writer_slot - 2'd1),
    .merge_read   (merge_read[0]),
    .decode_read  (decode_read[0]),
    .read_address (read_address[0]),
    .merge_data   (a_read_data[0]),
    .decode_data  (b_read_data[1]),
    .llr_write    (llr_write[0]),
    .llr_value    (llr_value[0]),
    .llr_real     (llr_real[0]),
    .llr_position (llr_position[0]),
    .block_done   (block_done[0])
  );

  traceback_engine u_engine1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .restart      (restart),
    .start        (engine_start[1]),
    .start_state  (survivor_best),
    .merge_slot   (writer_slot),
    .decode_slot  (writer_slot),
    .merge_read   (merge_read[1]),
    .decode_read  (decode_read[1]),
    .read_address (read_address[1]),
    .merge_data   (a_read_data[1]),
    .decode_data  (b_read_data[0]),
    .llr_write    (llr_write[1]),
    .llr_value    (llr_value[1]),
    .llr_real     (llr_real[1]),
    .llr_position (llr_position[1]),
    .block_done   (block_done[1])
  );

  // --------------------------------------------------------------------------
  // Traceback banks
  // --------------------------------------------------------------------------

  // Port A takes the writer or the merging engine of the bank's parity and
  // port B the decoding engine of the other parity, so no bank sees more
  // than two accesses in a cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       writer_here;
    logic       a_enable;
    logic [7:0] a_address;
    logic       b_enable;
    logic [7:0] b_address;

    assign writer_here = survivor_valid & (writer_bank == 1'(bank));
    assign a_enable    = writer_here | merge_read[bank];
    assign a_address   = writer_here ? write_address : read_address[bank];
    assign b_enable    = decode_read[1 - bank];
    assign b_address   = read_address[1 - bank];

    sram_2p_256x32 u_bank (
      .clk          (clk),
      .test_mode    (test_mode),
      .a_enable     (a_enable),
      .a_write      (writer_here),
      .a_address    (a_address),
      .a_write_data ({3'b000, survivor_word}),
      .a_read_data  (a_read_data[bank]),
      .b_enable     (b_enable),
      .b_write      (1'b0),
      .b_address    (b_address),
      .b_write_data (32'd0),
      .b_read_data  (b_read_data[bank])
    );

    // Port conflict checks
    always @(posedge clk) begin
      if (rst_n) begin
        port_a_single_user : assert (!(writer_here && merge_read[bank]));
        no_read_during_write : assert (!(writer_here && b_enable && (a_address == b_address)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reversal buffer
  // --------------------------------------------------------------------------

  logic       buffer_write;
  logic       engine_select;
  logic [5:0] buffer_llr;
  logic       buffer_real;
  logic [5:0] buffer_position;

  assign buffer_write    = |llr_write;
  assign engine_select   = llr_write[1];
  assign buffer_llr      = llr_value[engine_select];
  assign buffer_real     = llr_real[engine_select];
  assign buffer_position = llr_position[engine_select];

  // One decode length at a time
  always @(posedge clk) begin
    if (rst_n) begin
      single_decoder : assert (!(&llr_write));
    end
  end

  reversal_buffer u_reversal_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .write       (buffer_write),
    .position    (buffer_position),
    .write_llr   (buffer_llr),
    .write_real  (buffer_real),
    .block_done  (|block_done),
    .llr_valid   (llr_valid),
    .llr         (llr)
  );

endmodule
