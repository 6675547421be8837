// ============================================================================
// traceback_engine.sv  Backward soft-output traceback engine
// ============================================================================

module traceback_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        restart,

  input  logic        start,
  input  logic [1:0]  start_state,
  input  logic [1:0]  merge_slot,
  input  logic [1:0]  decode_slot,

  output logic        merge_read,
  output logic        decode_read,
  output logic [7:0]  read_address,
  input  logic [31:0] merge_data,
  input  logic [31:0] decode_data,

  output logic        llr_write,
  output logic [5:0]  llr_value,
  output logic        llr_real,
  output logic [5:0]  llr_position,
  output logic        block_done
);

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // Steps 0 to 63 read the merge block and steps 64 to 127 the decode
  // block, each from its position 63 down to 0.
  logic       active;
  logic [6:0] step;
  logic [1:0] merge_slot_q;
  logic [1:0] decode_slot_q;
  logic [1:0] start_state_q;

  assign merge_read   = active & ~step[6];
  assign decode_read  = active & step[6];
  assign read_address = {step[6] ? decode_slot_q : merge_slot_q, ~step[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      step          <= 7'd0;
      merge_slot_q  <= 2'd0;
      decode_slot_q <= 2'd0;
      start_state_q <= 2'd0;
    end else begin
      if (start) begin
        active        <= 1'b1;
        step          <= 7'd0;
        merge_slot_q  <= merge_slot;
        decode_slot_q <= decode_slot;
        start_state_q <= start_state;
      end else if (active) begin
        active <= (step != 7'd127);
        step   <= step + 7'd1;
      end
      if (restart) begin
        active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read latency
  // --------------------------------------------------------------------------

  // A word reaches the bank's read register two cycles after its address
  logic       valid1;
  logic [6:0] step1;
  logic       valid2;
  logic [6:0] step2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      step1  <= 7'd0;
      valid2 <= 1'b0;
      step2  <= 7'd0;
    end else begin
      valid1 <= active;
      step1  <= step;
      valid2 <= valid1;
      step2  <= step1;
    end
  end

  // --------------------------------------------------------------------------
  // Step inputs
  // --------------------------------------------------------------------------

  logic            first;
  logic            decoding;
  logic [31:0]     word;
  logic [3:0]      decision;
  logic [3:0][5:0] delta;
  logic [1:0]      ml_state;
  logic [3:0][5:0] reliability;
  logic [1:0]      state_now;
  logic [3:0][5:0] reliability_now;

  assign first    = (step2 == 7'd0);
  assign decoding = step2[6];
  assign word     = decoding ? decode_data : merge_data;
  assign decision = word[3:0];

  for (genvar s = 0; s < 4; s++) begin : g_fields
    assign delta[s]           = word[4 + 6 * s +: 6];
    assign reliability_now[s] = first ? 6'd63 : reliability[s];
  end

  assign state_now = first ? start_state_q : ml_state;

  // --------------------------------------------------------------------------
  // LLR
  // --------------------------------------------------------------------------

  logic [5:0] competitor_low;
  logic [5:0] competitor_high;
  logic [5:0] competitor;
  logic [5:0] magnitude;

  assign competitor_low  = state_now[1] ? reliability_now[0] : reliability_now[2];
  assign competitor_high = state_now[1] ? reliability_now[1] : reliability_now[3];
  assign competitor      = (competitor_high < competitor_low) ? competitor_high : competitor_low;
  assign magnitude       = (competitor == 6'd63) ? 6'd31 : {1'b0, competitor[5:1]} + {5'd0, competitor[0]};

  assign llr_write    = valid2 & decoding;
  assign llr_value    = state_now[1] ? 6'd0 - magnitude : magnitude;
  assign llr_real     = ~word[28];
  assign llr_position = ~step2[5:0];
  assign block_done   = valid2 & (step2 == 7'd127);

  // --------------------------------------------------------------------------
  // Reliability update
  // --------------------------------------------------------------------------

  function automatic logic [5:0] minimum(input logic [5:0] first_value, input logic [5:0] second_value);
    return (second_value < first_value) ? second_value : first_value;
  endfunction

  logic            survivor_decision;
  logic [1:0]      ml_competitor;
  logic [5:0]      ml_delta;
  logic [3:0][5:0] reliability_next;

  assign survivor_decision = decision[state_now];
  assign ml_competitor     = {state_now[0], ~survivor_decision};
  assign ml_delta          = delta[state_now];

  // The states whose survivor predecessor can be p are b = p[1] with a = 0 or 1.
  // The exclusion of the ML state is left out on purpose. It changes only the
  // reliability of the next ML state, which no LLR and no later step reads.
  for (genvar p = 0; p < 4; p++) begin : g_update
    localparam logic [1:0] LOW  = {1'b0, 1'(p / 2)};
    localparam logic [1:0] HIGH = {1'b1, 1'(p / 2)};

    logic [5:0] from_low;
    logic [5:0] from_high;
    logic [5:0] from_delta;

    assign from_low   = (decision[LOW] == 1'(p % 2)) ? reliability_now[LOW] : 6'd63;
    assign from_high  = (decision[HIGH] == 1'(p % 2)) ? reliability_now[HIGH] : 6'd63;
    assign from_delta = (ml_competitor == 2'(p)) ? ml_delta : 6'd63;

    assign reliability_next[p] = minimum(minimum(from_low, from_high), from_delta);
  end

  // --------------------------------------------------------------------------
  // Engine state
  // --------------------------------------------------------------------------

  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    ml_state    <= {state_now[0], survivor_decision};
    reliability <= reliability_next;
  end

endmodule
