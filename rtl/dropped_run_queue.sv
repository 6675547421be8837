// ============================================================================
// dropped_run_queue.sv  Four-run queue of dropped LLR entries
// ============================================================================

module dropped_run_queue (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       llr_dropped,
  input  logic [9:0] llr_dropped_index,

  input  logic       clear,
  input  logic       skip,
  input  logic       advance,

  output logic       run_valid,
  output logic [9:0] run_end,
  output logic       run_last,
  output logic       overflow,

  // Head in the next cycle, without and with a pop
  output logic       stay_valid,
  output logic [9:0] stay_start,
  output logic       following_valid,
  output logic [9:0] following_start
);

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  // A run is kept as its first entry and the entry after its last
  logic [9:0] slot_start [4];
  logic [9:0] slot_end   [4];
  logic [1:0] head;
  logic [2:0] count;
  logic [9:0] run_start;

  logic [1:0] tail;
  logic [1:0] free_slot;
  logic [1:0] second;
  logic [9:0] tail_end;
  logic       extend;
  logic       push;
  logic       pop;
  logic       shrink;

  assign tail      = head + count[1:0] - 2'd1;
  assign free_slot = head + count[1:0];

  assign run_valid = (count != 3'd0);
  assign run_start = slot_start[head];

  // --------------------------------------------------------------------------
  // Drops
  // --------------------------------------------------------------------------

  assign extend   = llr_dropped & run_valid & (llr_dropped_index == tail_end);
  assign overflow = llr_dropped & ~extend & count[2];
  assign push     = llr_dropped & ~extend & ~count[2];

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  // The read pointer skips the whole head run, or a full line drops its
  // first entry
  assign run_last = (run_start + 10'd1 == run_end);
  assign pop      = skip | (advance & run_last);
  assign shrink   = advance & ~run_last;

  // Next head
  //
  // A run pushed into an empty queue is the head in the next cycle. One
  // pushed behind a single run becomes the head only if that run is popped,
  // and an extension of a popped run is lost with it.
  assign second          = head + 2'd1;
  assign stay_valid      = run_valid | push;
  assign stay_start      = run_valid ? run_start : llr_dropped_index;
  assign following_valid = (count >= 3'd2) | ((count == 3'd1) & push);
  assign following_start = (count >= 3'd2) ? slot_start[second] : llr_dropped_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= 2'd0;
      count <= 3'd0;
    end else if (clear) begin
      head  <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Slot contents are used only while counted, so they are not reset. The
  // ends of the head and tail runs have registers of their own, so that
  // the pairing's read decision and the extend compare, which decides a
  // fifth run and so a restart, do not wait for the slot mux.
  always_ff @(posedge clk) begin
    if (!clear && push) begin
      tail_end <= llr_dropped_index + 10'd1;
    end else if (!clear && extend) begin
      tail_end <= tail_end + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      if (pop && count >= 3'd2) begin
        run_end <= (count == 3'd2 && extend) ? tail_end + 10'd1 : slot_end[second];
      end else if (push && (count == 3'd0 || (count == 3'd1 && pop))) begin
        run_end <= llr_dropped_index + 10'd1;
      end else if (extend && count == 3'd1 && !pop) begin
        run_end <= tail_end + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (!clear && push && free_slot == 2'(slot)) begin
        slot_start[slot] <= llr_dropped_index;
        slot_end[slot]   <= llr_dropped_index + 10'd1;
      end
      if (!clear && extend && tail == 2'(slot)) begin
        slot_end[slot] <= tail_end + 10'd1;
      end
      if (!clear && shrink && head == 2'(slot)) begin
        slot_start[slot] <= run_start + 10'd1;
      end
    end
  end

endmodule
