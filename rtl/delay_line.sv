// ============================================================================
// delay_line.sv  512-symbol delay line and soft-symbol pairing
// ============================================================================

module delay_line (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_reset_n,
  input  logic               scan_enable,
  input  logic               test_mode,

  // Symbols from the front end
  input  logic               symbol_valid,
  input  logic signed [11:0] z0_i,
  input  logic signed [11:0] z0_q,
  input  logic signed [11:0] zd_i,
  input  logic signed [11:0] zd_q,
  output logic [9:0]         write_pointer,

  // Soft symbols from the decoder
  input  logic [7:0]         s_axis_soft_tdata,
  input  logic               s_axis_soft_tvalid,
  output logic               s_axis_soft_tready,

  // LLR output
  input  logic               llr_accepted,
  input  logic [9:0]         llr_next_index,
  input  logic [4:0]         llr_pending,
  input  logic               llr_dropped,
  input  logic [9:0]         llr_dropped_index,

  // Configuration
  input  logic               code_aided_enable,
  input  logic [9:0]         zero_run_limit,

  // Pairs to the code-aided derotator
  output logic               pair_valid,
  output logic signed [7:0]  pair_soft,
  output logic [9:0]         pair_age,
  output logic [9:0]         pair_index,
  output logic signed [11:0] pair_z0_i,
  output logic signed [11:0] pair_z0_q,
  output logic signed [11:0] pair_zd_i,
  output logic signed [11:0] pair_zd_q,

  // Mode and status
  output logic               code_aided_mode,
  output logic               fallback_event,
  output logic               late_event,
  output logic               delay_drop_event,
  output logic [10:0]        owed_count
);

  // --------------------------------------------------------------------------
  // Soft-symbol input and owed count
  // --------------------------------------------------------------------------

  // These stay on the core reset so that soft symbols keep arriving and
  // being counted while the data path is disabled. The owed count is as
  // wide as the pairing's counts, and OWED shows it saturated to 11 bits.
  localparam int                     COUNT_WIDTH = 24;
  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX   = '1;

  logic                   soft_valid;
  logic signed [7:0]      soft_data;
  logic [COUNT_WIDTH-1:0] owed;
  logic [COUNT_WIDTH-1:0] owed_next;
  logic                   soft_accept;

  assign soft_accept = s_axis_soft_tvalid & s_axis_soft_tready;
  assign owed_count  = (owed > COUNT_WIDTH'(11'h7FF)) ? 11'h7FF : owed[10:0];

  always_comb begin
    owed_next = owed;
    if (llr_accepted && !soft_valid && owed != COUNT_MAX) begin
      owed_next = owed + 1'b1;
    end
    if (!llr_accepted && soft_valid && owed != '0) begin
      owed_next = owed - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      s_axis_soft_tready <= 1'b0;
      soft_valid         <= 1'b0;
      soft_data          <= 8'sd0;
    end else begin
      s_axis_soft_tready <= 1'b1;
      soft_valid         <= soft_accept;
      if (soft_accept) begin
        soft_data <= s_axis_soft_tdata;
      end
    end
  end

  logic owed_clk;

  clock_gate u_owed_gate (
    .clk         (clk),
    .enable      (llr_accepted ^ soft_valid),
    .test_enable (scan_enable),
    .gated_clk   (owed_clk)
  );

  always_ff @(posedge owed_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      owed <= '0;
    end else begin
      owed <= owed_next;
    end
  end

  // --------------------------------------------------------------------------
  // Pairing and run queue
  // --------------------------------------------------------------------------

  logic       write_pending;
  logic [9:0] write_index;
  logic [47:0] write_data;
  logic       read_enable;
  logic [9:0] read_index;
  logic [9:0] read_age;
  logic       run_valid;
  logic [9:0] run_end;
  logic       run_last;
  logic       run_overflow;
  logic       stay_valid;
  logic [9:0] stay_start;
  logic       following_valid;
  logic [9:0] following_start;
  logic       run_clear;
  logic       run_skip;
  logic       run_advance;

  soft_symbol_pairing #(
    .COUNT_WIDTH       (COUNT_WIDTH)
  ) u_pairing (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .soft_valid        (soft_valid),
    .soft_symbol       (soft_data),
    .owed              (owed),
    .owed_up           (llr_accepted & ~soft_valid),
    .owed_down         (~llr_accepted & soft_valid),
    .symbol_valid      (symbol_valid),
    .write_pending     (write_pending),
    .write_index       (write_index),
    .write_pointer     (write_pointer),
    .llr_next_index    (llr_next_index),
    .llr_pending       (llr_pending),
    .code_aided_enable (code_aided_enable),
    .zero_run_limit    (zero_run_limit),
    .run_valid         (run_valid),
    .run_end           (run_end),
    .run_last          (run_last),
    .run_overflow      (run_overflow),
    .stay_valid        (stay_valid),
    .stay_start        (stay_start),
    .following_valid   (following_valid),
    .following_start   (following_start),
    .run_clear         (run_clear),
    .run_skip          (run_skip),
    .run_advance       (run_advance),
    .read_enable       (read_enable),
    .read_index        (read_index),
    .read_age          (read_age),
    .code_aided_mode   (code_aided_mode),
    .fallback_event    (fallback_event),
    .late_event        (late_event),
    .delay_drop_event  (delay_drop_event)
  );

  dropped_run_queue u_run_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .llr_dropped       (llr_dropped),
    .llr_dropped_index (llr_dropped_index),
    .clear             (run_clear),
    .skip              (run_skip),
    .advance           (run_advance),
    .run_valid         (run_valid),
    .run_end           (run_end),
    .run_last          (run_last),
    .overflow          (run_overflow),
    .stay_valid        (stay_valid),
    .stay_start        (stay_start),
    .following_valid   (following_valid),
    .following_start   (following_start)
  );

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------

  // The write reaches its macro one cycle after it is judged, so it never
  // meets the read that freed its address in a full line.
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (symbol_valid),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= symbol_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_index <= write_pointer;
    write_data  <= {zd_q, zd_i, z0_q, z0_i};
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Bank b holds the entries with index bit 8 equal to b. Port A writes and
  // port B reads.
  logic [31:0] low_data  [2];
  logic [15:0] high_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_enable;
    logic bank_read_enable;

    assign write_enable     = write_pending & (write_index[8] == 1'(bank));
    assign bank_read_enable = read_enable & (read_index[8] == 1'(bank));

    sram_2p_256x32 u_low (
      .clk          (clk),
      .test_mode    (test_mode),
      .a_enable     (write_enable),
      .a_write      (1'b1),
      .a_address    (write_index[7:0]),
      .a_write_data (write_data[31:0]),
      .a_read_data  (),
      .b_enable     (bank_read_enable),
      .b_write      (1'b0),
      .b_address    (read_index[7:0]),
      .b_write_data (32'd0),
      .b_read_data  (low_data[bank])
    );

    sram_2p_256x16 u_high (
      .clk          (clk),
      .test_mode    (test_mode),
      .a_enable     (write_enable),
      .a_write      (1'b1),
      .a_address    (write_index[7:0]),
      .a_write_data (write_data[47:32]),
      .a_read_data  (),
      .b_enable     (bank_read_enable),
      .b_write      (1'b0),
      .b_address    (read_index[7:0]),
      .b_write_data (16'd0),
      .b_read_data  (high_data[bank])
    );
  end

  // No macro address is read and written in one cycle
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_pending && read_enable && write_index[8:0] == read_index[8:0]));
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Address in cycle c, macro data in the wrapper register in cycle c + 2,
  // pair on the outputs in cycle c + 3
  logic              stage1_valid;
  logic              stage2_valid;
  logic signed [7:0] stage1_soft;
  logic [9:0]        stage1_age;
  logic [9:0]        stage1_index;
  logic signed [7:0] stage2_soft;
  logic [9:0]        stage2_age;
  logic [9:0]        stage2_index;
  logic              stage1_clk;
  logic              stage2_clk;
  logic              output_clk;
  logic [47:0]       read_word;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_enable),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_enable),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      pair_valid   <= 1'b0;
    end else begin
      stage1_valid <= read_enable;
      stage2_valid <= stage1_valid;
      pair_valid   <= stage2_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_soft  <= soft_data;
    stage1_age   <= read_age;
    stage1_index <= read_index;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_soft  <= stage1_soft;
    stage2_age   <= stage1_age;
    stage2_index <= stage1_index;
  end

  assign read_word = stage2_index[8] ? {high_data[1], low_data[1]} : {high_data[0], low_data[0]};

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_soft  <= 8'sd0;
      pair_age   <= 10'd0;
      pair_index <= 10'd0;
      pair_z0_i  <= 12'sd0;
      pair_z0_q  <= 12'sd0;
      pair_zd_i  <= 12'sd0;
      pair_zd_q  <= 12'sd0;
    end else begin
      pair_soft  <= stage2_soft;
      pair_age   <= stage2_age;
      pair_index <= stage2_index;
      pair_z0_i  <= read_word[11:0];
      pair_z0_q  <= read_word[23:12];
      pair_zd_i  <= read_word[35:24];
      pair_zd_q  <= read_word[47:36];
    end
  end

endmodule
