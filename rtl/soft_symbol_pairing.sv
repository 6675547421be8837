// ============================================================================
// soft_symbol_pairing.sv  Delay-line pointers, pairing, discards and mode
// ============================================================================

module soft_symbol_pairing #(
  parameter int COUNT_WIDTH = 24
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,

  // Soft symbol from the input register
  input  logic              soft_valid,
  input  logic signed [7:0] soft_symbol,
  input  logic [COUNT_WIDTH-1:0] owed,
  input  logic              owed_up,
  input  logic              owed_down,

  // New symbol and the write register
  input  logic              symbol_valid,
  input  logic              write_pending,
  input  logic [9:0]        write_index,
  output logic [9:0]        write_pointer,

  // LLR output
  input  logic [9:0]        llr_next_index,
  input  logic [4:0]        llr_pending,

  // Configuration
  input  logic              code_aided_enable,
  input  logic [9:0]        zero_run_limit,

  // Run queue
  input  logic              run_valid,
  input  logic [9:0]        run_end,
  input  logic              run_last,
  input  logic              run_overflow,
  input  logic              stay_valid,
  input  logic [9:0]        stay_start,
  input  logic              following_valid,
  input  logic [9:0]        following_start,
  output logic              run_clear,
  output logic              run_skip,
  output logic              run_advance,

  // Macro read
  output logic              read_enable,
  output logic [9:0]        read_index,
  output logic [9:0]        read_age,

  // Mode and events
  output logic              code_aided_mode,
  output logic              fallback_event,
  output logic              late_event,
  output logic              delay_drop_event
);

  // The discard and late counts never saturate in use: 2^24 - 1 LLRs are
  // more than 250 codewords of 64,800 bits held by the decoder.
  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;

  logic                   restart_pending;
  logic [9:0]             read_pointer;
  logic [COUNT_WIDTH-1:0] discard;
  logic [COUNT_WIDTH-1:0] late_discard;
  logic                   discard_empty;
  logic                   late_empty;
  logic [9:0]             zero_count;

  // --------------------------------------------------------------------------
  // Restart
  // --------------------------------------------------------------------------

  // The load is owed's next value plus the FIFO's LLRs. The three sums of
  // owed and the FIFO count (with the step up, none, or down) are formed
  // beside the owed count's own step, so that its saturation tests stay
  // off the adder. A step up from the largest count saturates in the sum.
  logic                   restart;
  logic [COUNT_WIDTH:0]   pending;
  logic [COUNT_WIDTH:0]   pending_sum;
  logic [COUNT_WIDTH:0]   pending_up;
  logic [COUNT_WIDTH:0]   pending_down;
  logic [COUNT_WIDTH:0]   discard_sum;
  logic [COUNT_WIDTH-1:0] discard_load;
  logic                   owed_zero_next;

  assign restart        = restart_pending | run_overflow;
  assign pending        = (COUNT_WIDTH + 1)'(llr_pending);
  assign pending_sum    = {1'b0, owed} + pending;
  assign pending_up     = {1'b0, owed} + (pending + 1'b1);
  assign pending_down   = {1'b0, owed} + (pending - 1'b1);
  assign discard_sum    = owed_up                      ? pending_up
                        : (owed_down && owed != '0)    ? pending_down
                        :                                pending_sum;
  assign discard_load   = discard_sum[COUNT_WIDTH] ? COUNT_MAX : discard_sum[COUNT_WIDTH-1:0];
  assign owed_zero_next = owed_up ? 1'b0 : owed_down ? (owed <= COUNT_WIDTH'(1)) : (owed == '0);

  // --------------------------------------------------------------------------
  // Entry to pair
  // --------------------------------------------------------------------------

  // at_run is a register, prepared a cycle ahead (below). The entry in the
  // write register reaches its macro at the next edge, so it is not
  // readable yet. Both candidates are judged before the mux to keep the
  // compare off the macro address path.
  logic at_run;
  logic pointer_readable;
  logic run_end_readable;
  logic readable;

  assign read_index       = at_run ? run_end : read_pointer;
  assign pointer_readable = (read_pointer != write_pointer) & ~(write_pending & (read_pointer == write_index));
  assign run_end_readable = (run_end != write_pointer) & ~(write_pending & (run_end == write_index));
  assign readable         = at_run ? run_end_readable : pointer_readable;
  assign read_age         = write_pointer - read_index;

  // --------------------------------------------------------------------------
  // Arrival
  // --------------------------------------------------------------------------

  logic arrival;
  logic discard_hit;
  logic late_hit;
  logic pair;
  logic late;
  logic soft_zero;

  assign arrival       = soft_valid & ~restart;
  assign discard_hit   = arrival & ~discard_empty;
  assign late_hit      = arrival & discard_empty & ~late_empty;
  assign pair          = arrival & discard_empty & late_empty & readable;
  assign late          = arrival & discard_empty & (~late_empty | ~readable);
  assign soft_zero     = (soft_symbol == 8'sd0);
  assign read_enable   = pair & code_aided_enable & (code_aided_mode | ~soft_zero);

  // --------------------------------------------------------------------------
  // Write, judged after the read
  // --------------------------------------------------------------------------

  logic line_full;
  logic drop;

  assign line_full = ((write_pointer ^ read_pointer) == 10'h200);
  assign drop      = symbol_valid & line_full & ~pair;

  assign run_clear   = restart;
  assign run_skip    = pair & at_run;
  assign run_advance = drop & at_run & ~restart;

  // --------------------------------------------------------------------------
  // Mode
  // --------------------------------------------------------------------------

  logic [9:0] zero_next;
  logic       zero_hit;
  logic       fallback_cause;

  assign zero_next      = zero_count + 10'd1;
  assign zero_hit       = read_enable & code_aided_mode & soft_zero & (zero_run_limit != 10'd0) & (zero_next >= zero_run_limit);
  assign fallback_cause = run_overflow | ~code_aided_enable | late | zero_hit;

  // --------------------------------------------------------------------------
  // Run compare for the next cycle
  // --------------------------------------------------------------------------

  // The read pointer's next value is compared with the head run that the
  // queue will have after this edge, for each way that both can move, and
  // the decision only selects. A compare against the present head misses a
  // run that becomes the head in this cycle.
  logic [9:0] pointer_step;
  logic [9:0] skip_step;
  logic       stay_hit;
  logic       step_hit;
  logic       skip_hit;
  logic       last_hit;
  logic       at_run_next;

  assign pointer_step = read_pointer + 10'd1;
  assign skip_step    = run_end + 10'd1;
  assign stay_hit     = stay_valid & (read_pointer == stay_start);
  assign step_hit     = stay_valid & (pointer_step == stay_start);
  assign skip_hit     = following_valid & (skip_step == following_start);
  assign last_hit     = following_valid & (pointer_step == following_start);

  always_comb begin
    if (restart) begin
      at_run_next = 1'b0;
    end else if (pair) begin
      at_run_next = at_run ? skip_hit : step_hit;
    end else if (drop) begin
      at_run_next = at_run ? (~run_last | last_hit) : step_hit;
    end else begin
      at_run_next = stay_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // A full line that drops an entry off the head run shrinks the run, and
  // any other dropped entry leaves its soft symbol late
  logic                   late_increment;
  logic [COUNT_WIDTH-1:0] late_next;

  // Off a run the read pointer's entry is always readable in a full line,
  // since the write register holds the newest entry, 511 places on. So the
  // increment does not wait for the readable compare.
  assign late_increment = symbol_valid & line_full & ~at_run & ~(arrival & discard_empty & late_empty);

  logic late_empty_next;

  always_comb begin
    late_next       = late_discard;
    late_empty_next = late_empty;
    if (restart) begin
      late_next       = '0;
      late_empty_next = 1'b1;
    end else if (late_hit && !late_increment) begin
      late_next       = late_discard - 1'b1;
      late_empty_next = (late_discard == COUNT_WIDTH'(1));
    end else if (late_increment && !late_hit) begin
      late_empty_next = 1'b0;
      if (late_discard != COUNT_MAX) begin
        late_next = late_discard + 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (late_increment == (drop & ~at_run));
      assert (discard_empty == (discard == '0));
      assert (late_empty == (late_discard == '0));
    end
  end

  logic discard_clk;

  clock_gate u_discard_gate (
    .clk         (clk),
    .enable      (restart | discard_hit),
    .test_enable (scan_enable),
    .gated_clk   (discard_clk)
  );

  // Both counts' zero tests are registers, loaded beside the counts, so
  // that the 24-bit compares stay off the read decision.
  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard       <= '0;
      discard_empty <= 1'b1;
    end else if (restart) begin
      discard       <= discard_load;
      discard_empty <= owed_zero_next & (llr_pending == '0);
    end else begin
      discard       <= discard - 1'b1;
      discard_empty <= (discard == COUNT_WIDTH'(1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending  <= 1'b1;
      write_pointer    <= 10'd0;
      read_pointer     <= 10'd0;
      at_run           <= 1'b0;
      late_discard     <= '0;
      late_empty       <= 1'b1;
      code_aided_mode  <= 1'b0;
      zero_count       <= 10'd0;
      fallback_event   <= 1'b0;
      late_event       <= 1'b0;
      delay_drop_event <= 1'b0;
    end else begin
      restart_pending <= 1'b0;

      if (symbol_valid) begin
        write_pointer <= write_pointer + 10'd1;
      end

      if (restart) begin
        read_pointer <= llr_next_index;
      end else if (pair) begin
        read_pointer <= read_index + 10'd1;
      end else if (drop) begin
        read_pointer <= read_pointer + 10'd1;
      end


      at_run       <= at_run_next;
      late_discard <= late_next;
      late_empty   <= late_empty_next;

      if (code_aided_mode) begin
        code_aided_mode <= ~fallback_cause;
      end else begin
        code_aided_mode <= read_enable;
      end

      if (!code_aided_mode || fallback_cause) begin
        zero_count <= 10'd0;
      end else if (read_enable) begin
        zero_count <= soft_zero ? zero_next : 10'd0;
      end

      fallback_event   <= code_aided_mode & fallback_cause;
      late_event       <= late;
      delay_drop_event <= drop;
    end
  end

endmodule
