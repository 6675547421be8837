// ============================================================================
// llr_output.sv  16-entry LLR FIFO and AXI4-Stream master
// ============================================================================

module llr_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_reset_n,
  input  logic       scan_enable,

  // LLRs from the traceback
  input  logic       llr_valid,
  input  logic [5:0] llr,

  // LLRs to the decoder
  output logic [5:0] m_axis_llr_tdata,
  output logic       m_axis_llr_tvalid,
  input  logic       m_axis_llr_tready,

  // Pairing
  output logic       llr_accepted,
  output logic [4:0] llr_pending,
  output logic [9:0] llr_next_index,
  output logic       llr_dropped,
  output logic [9:0] llr_dropped_index,

  // Drop count
  output logic       llr_drop_event
);

  // The output register is the head entry, so 15 entries stand behind it
  localparam int          STORAGE   = 15;
  localparam logic [3:0]  LAST_SLOT = 4'(STORAGE - 1);

  logic [5:0] storage [STORAGE];
  logic [3:0] read_slot;
  logic [3:0] write_slot;
  logic [3:0] count;
  logic       out_counted;

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  // rst_n gates the arrivals and the count because the output register
  // keeps running on the core reset while the data path is disabled. The
  // gated count is what the clear gives, reached by a timed path.
  logic [3:0] count_seen;
  logic accept;
  logic full;
  logic arrive;
  logic push;
  logic drop;
  logic take;
  logic load_storage;
  logic store;

  assign count_seen   = count & {4{rst_n}};
  assign accept       = m_axis_llr_tvalid & m_axis_llr_tready;
  assign full         = m_axis_llr_tvalid & (count_seen == 4'(STORAGE));
  assign arrive       = llr_valid & rst_n;
  assign push         = arrive & ~full;
  assign drop         = arrive & full;
  assign take         = ~m_axis_llr_tvalid | accept;
  assign load_storage = take & (count_seen != 4'd0);
  assign store        = push & ~(take & (count_seen == 4'd0));

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // An LLR still offered when the data path is disabled is counted as owed
  // at once, and its later acceptance is not counted again.
  logic       valid_next;
  logic       counted_next;
  logic [3:0] count_next;

  assign valid_next   = ~take | load_storage | push;
  assign counted_next = m_axis_llr_tvalid & ~accept & (out_counted | ~rst_n);
  assign count_next   = count_seen + {3'd0, store} - {3'd0, load_storage};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      m_axis_llr_tvalid <= 1'b0;
      m_axis_llr_tdata  <= 6'd0;
      out_counted       <= 1'b0;
      llr_accepted      <= 1'b0;
      llr_pending       <= 5'd0;
    end else begin
      m_axis_llr_tvalid <= valid_next;
      out_counted       <= counted_next;
      llr_accepted      <= m_axis_llr_tvalid & ~out_counted & (accept | ~rst_n);
      llr_pending       <= {1'b0, count_next} + {4'd0, valid_next & ~counted_next};
      if (load_storage) begin
        m_axis_llr_tdata <= storage[read_slot];
      end else if (take && push) begin
        m_axis_llr_tdata <= llr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot  <= 4'd0;
      write_slot <= 4'd0;
      count      <= 4'd0;
    end else begin
      count <= count_next;
      if (load_storage) begin
        read_slot <= (read_slot == LAST_SLOT) ? 4'd0 : read_slot + 4'd1;
      end
      if (store) begin
        write_slot <= (write_slot == LAST_SLOT) ? 4'd0 : write_slot + 4'd1;
      end
    end
  end

  // Entries reach the port only through the output register, so they are
  // not reset. An LLR that bypasses the storage is written too, into the
  // free slot that the next store overwrites, so that the clock gate's
  // enable does not wait for tready.
  for (genvar slot = 0; slot < STORAGE; slot++) begin : g_entry
    logic       entry_clk;
    logic [5:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_slot == 4'(slot))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= llr;
    end

    assign storage[slot] = entry;
  end

  // --------------------------------------------------------------------------
  // Entry index and drops
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_next_index <= 10'd0;
    end else if (arrive) begin
      llr_next_index <= llr_next_index + 10'd1;
    end
  end

  // The pairing and the status counter take their own copies of the drop,
  // so that each is placed at its reader. Both blocks carry keep, because
  // synthesis would merge the two equal registers.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_dropped       <= 1'b0;
      llr_dropped_index <= 10'd0;
    end else begin
      llr_dropped       <= drop;
      llr_dropped_index <= llr_next_index;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_drop_event <= 1'b0;
    end else begin
      llr_drop_event <= drop;
    end
  end

endmodule
