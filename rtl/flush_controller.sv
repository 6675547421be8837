// ============================================================================
// flush_controller.sv  Detector flush sequencing and idle timer
// ============================================================================

module flush_controller (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        detector_valid,
  input  logic        llr_valid,
  input  logic        flush_request,
  input  logic [15:0] idle_flush_limit,

  output logic        flush_busy,
  output logic        flush_busy_next,
  output logic        inject_dummy,
  output logic        restart
);

  localparam logic [1:0] FLUSH_IDLE  = 2'd0;
  localparam logic [1:0] FLUSH_DRAIN = 2'd1;
  localparam logic [1:0] FLUSH_DUMMY = 2'd2;

  logic [1:0]  flush_state;
  logic [1:0]  next_state;
  logic [3:0]  drain_count;
  logic [15:0] idle_count;
  logic [16:0] idle_count_next;
  logic [8:0]  pending;
  logic        idle;
  logic        idle_expired;
  logic        flush_start;

  // --------------------------------------------------------------------------
  // Start conditions
  // --------------------------------------------------------------------------

  assign idle            = (idle_flush_limit != 16'd0) & (flush_state == FLUSH_IDLE) &
                           ~detector_valid & (pending != 9'd0);
  assign idle_count_next = {1'b0, idle_count} + 17'd1;
  assign idle_expired    = idle & (idle_count_next >= {1'b0, idle_flush_limit});
  assign flush_start     = (flush_state == FLUSH_IDLE) & (flush_request | idle_expired);

  // --------------------------------------------------------------------------
  // Dummy symbols and restart
  // --------------------------------------------------------------------------

  assign restart      = (flush_state == FLUSH_DUMMY) & (pending == 9'd0);
  assign inject_dummy = (flush_state == FLUSH_DUMMY);

  always_comb begin
    next_state = flush_state;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_start) begin
          next_state = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        if (drain_count == 4'd15) begin
          next_state = FLUSH_DUMMY;
        end
      end
      default: begin
        if (restart) begin
          next_state = FLUSH_IDLE;
        end
      end
    endcase
  end

  // The sample input registers its ready from this
  assign flush_busy_next = (next_state != FLUSH_IDLE);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Each real symbol gives exactly one real LLR, so the count of symbols
  // inside reaches zero only when the last real LLR has left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_busy  <= 1'b0;
      drain_count <= 4'd0;
      idle_count  <= 16'd0;
      pending     <= 9'd0;
    end else begin
      flush_state <= next_state;
      flush_busy  <= flush_busy_next;
      drain_count <= (flush_state == FLUSH_DRAIN) ? drain_count + 4'd1 : 4'd0;
      idle_count  <= idle ? idle_count_next[15:0] : 16'd0;
      pending     <= pending + {8'd0, detector_valid} - {8'd0, llr_valid};
    end
  end

endmodule
