// ============================================================================
// pairing_count_tb.sv  Soft-symbol pairing with more than 2,047 LLRs held
// ============================================================================

`timescale 1ns / 1ps

`ifndef CASES
`define CASES "tests/cases"
`endif

module pairing_count_tb;

  // --------------------------------------------------------------------------
  // Limits and registers
  // --------------------------------------------------------------------------

  localparam int MAX_BEATS   = 8192;
  localparam int MAX_RANKS   = 1 << 15;
  localparam int MAX_CYCLES  = 20000;
  localparam int IDLE_END    = 400;
  localparam int LINE        = 512;
  localparam int FIFO_DEPTH  = 16;
  localparam int RUNS        = 4;
  localparam int OWED_MAX    = 2047;

  // STATUS read in the late-return case, in cycles from the enable. The
  // first pair is due about 9,700 cycles after it, and with the late count
  // stopped at 2,047 a pair is made about 700 cycles earlier.
  localparam int STATUS_READ = 9400;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS  = 8'h04;
  localparam logic [7:0] LIMITS  = 8'h2C;
  localparam logic [7:0] OWED    = 8'h44;

  localparam logic [31:0] ENABLE            = 32'h1;
  localparam logic [31:0] CODE_AIDED        = 32'h2;
  localparam logic [31:0] CODE_AIDED_ACTIVE = 32'h4;

  localparam logic signed [7:0] SOFT_MAGNITUDE = 8'sd100;

  // Outcomes of one soft symbol at the pairing
  localparam int NONE    = 0;
  localparam int DISCARD = 1;
  localparam int LATE    = 2;
  localparam int PAIR    = 3;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_axil;
  logic        rst_core_n;
  logic        rst_axil_n;
  logic [39:0] s_axis_sample_tdata;
  logic        s_axis_sample_tvalid;
  logic        s_axis_sample_tready;
  logic [5:0]  m_axis_llr_tdata;
  logic        m_axis_llr_tvalid;
  logic        m_axis_llr_tready;
  logic [7:0]  s_axis_soft_tdata;
  logic        s_axis_soft_tvalid;
  logic        s_axis_soft_tready;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  swordfish_demod dut (
    .clk_core             (clk_core),
    .clk_axil             (clk_axil),
    .rst_core_n           (rst_core_n),
    .rst_axil_n           (rst_axil_n),
    .s_axis_sample_tdata  (s_axis_sample_tdata),
    .s_axis_sample_tvalid (s_axis_sample_tvalid),
    .s_axis_sample_tready (s_axis_sample_tready),
    .m_axis_llr_tdata     (m_axis_llr_tdata),
    .m_axis_llr_tvalid    (m_axis_llr_tvalid),
    .m_axis_llr_tready    (m_axis_llr_tready),
    .s_axis_soft_tdata    (s_axis_soft_tdata),
    .s_axis_soft_tvalid   (s_axis_soft_tvalid),
    .s_axis_soft_tready   (s_axis_soft_tready),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // --------------------------------------------------------------------------
  // Probes
  // --------------------------------------------------------------------------

  logic       probe_core_on;
  logic       probe_datapath_on;
  logic       probe_symbol;
  logic       probe_llr_valid;
  logic [5:0] probe_llr;
  logic       probe_restart;
  logic       probe_pair;
  logic       probe_discard;
  logic       probe_late;
  logic [9:0] probe_read_index;

  assign probe_core_on     = dut.core_reset_n;
  assign probe_datapath_on = dut.datapath_reset_n;
  assign probe_symbol      = dut.symbol_valid;
  assign probe_llr_valid   = dut.llr_valid;
  assign probe_llr         = dut.llr;
  assign probe_restart     = dut.u_delay_line.u_pairing.restart;
  assign probe_pair        = dut.u_delay_line.u_pairing.pair;
  assign probe_discard     = dut.u_delay_line.u_pairing.discard_hit;
  assign probe_late        = dut.u_delay_line.u_pairing.late;
  assign probe_read_index  = dut.u_delay_line.u_pairing.read_index;

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  string test_name;
  real   period_ns;

  logic [39:0] beats [0:MAX_BEATS-1];
  int          beat_count;
  int          beat_index;
  int          cycle;
  logic        running;

  // Stream controls, set by the case
  logic sample_on;
  logic llr_ready;
  logic return_on;
  int   return_delay;

  // LLR FIFO, LLRs by arrival at the FIFO
  int         fifo_epoch [$];
  int         fifo_rank  [$];
  logic [5:0] fifo_value [$];

  // Decoder, LLRs taken and not answered
  int         held_epoch [$];
  int         held_rank  [$];
  logic [5:0] held_value [$];
  int         held_cycle [$];

  // Soft symbol registered in the block, handled in the next cycle
  logic soft_pending;
  int   soft_epoch;
  int   soft_rank;

  // Entries and LLRs since the data-path reset, by rank. The epoch counts
  // restarts, those after a data-path reset and those at a fifth run.
  int   epoch;
  int   entries;
  int   llrs;
  int   reader;
  int   write_cycle [0:MAX_RANKS-1];
  logic line_dropped [0:MAX_RANKS-1];
  logic fifo_dropped [0:MAX_RANKS-1];
  logic datapath_was_on;

  // Dropped runs, first entry and the entry after the last
  int   run_start [$];
  int   run_end   [$];
  logic drop_pending;
  int   drop_rank;

  // Counts
  int llrs_taken;
  int soft_returned;
  int pairs_made;
  int pairs_expected;
  int discards_expected;
  int late_expected;
  int late_outstanding;
  int late_peak;
  int misaligned_pairs;
  int wrong_discards;
  int wrong_late;
  int wrong_restarts;
  int fifo_faults;
  int idle_actions;
  int offset_count;
  int offset_min;
  int offset_max;
  int restarts;
  int held_at_restart;
  int first_expected_pair;
  int first_made_pair;
  int last_activity;
  int failures;

  // --------------------------------------------------------------------------
  // Clocks and start
  // --------------------------------------------------------------------------

  initial begin
    clk_core             = 1'b0;
    clk_axil             = 1'b0;
    rst_core_n           = 1'b1;
    rst_axil_n           = 1'b1;
    s_axis_sample_tdata  = '0;
    s_axis_sample_tvalid = 1'b0;
    m_axis_llr_tready    = 1'b0;
    s_axis_soft_tdata    = '0;
    s_axis_soft_tvalid   = 1'b0;
    s_axil_awaddr        = '0;
    s_axil_awvalid       = 1'b0;
    s_axil_wdata         = '0;
    s_axil_wstrb         = '0;
    s_axil_wvalid        = 1'b0;
    s_axil_bready        = 1'b0;
    s_axil_araddr        = '0;
    s_axil_arvalid       = 1'b0;
    s_axil_rready        = 1'b0;
    scan_en              = 1'b0;
    test_mode            = 1'b0;
    scan_in              = '0;

    sample_on    = 1'b0;
    llr_ready    = 1'b0;
    return_on    = 1'b0;
    return_delay = 0;
    beat_index   = 0;
    cycle        = 0;
    running      = 1'b0;
    failures     = 0;
    clear_model();

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.518;
    end

    load_beats();
    if (beat_count == 0) begin
      $display("BENCH FAIL no sample beats in %s/pairing_count", `CASES);
      $finish;
    end

    running = 1'b1;
    $display("test %s at %0.3f ns, %0d beats", test_name, period_ns, beat_count);

    // clk_axil rises on every second clk_core rising edge
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axil = ~clk_axil;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // The beats are counted as they are read, because a two-state simulator
  // cannot mark the words that $readmemh leaves unset
  task automatic load_beats();
    int          file;
    string       line;
    logic [39:0] word;

    beat_count = 0;
    file = $fopen({`CASES, "/pairing_count/beats.hex"}, "r");
    if (file == 0) begin
      return;
    end
    while (!$feof(file) && beat_count < MAX_BEATS) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "%h", word) == 1) begin
        beats[beat_count] = word;
        beat_count++;
      end
    end
    $fclose(file);
  endtask

  task automatic clear_model();
    fifo_epoch.delete();
    fifo_rank.delete();
    fifo_value.delete();
    held_epoch.delete();
    held_rank.delete();
    held_value.delete();
    held_cycle.delete();
    run_start.delete();
    run_end.delete();
    soft_pending        = 1'b0;
    soft_epoch          = 0;
    soft_rank           = 0;
    epoch               = 0;
    entries             = 0;
    llrs                = 0;
    reader              = 0;
    datapath_was_on     = 1'b0;
    drop_pending        = 1'b0;
    drop_rank           = 0;
    llrs_taken          = 0;
    soft_returned       = 0;
    pairs_made          = 0;
    pairs_expected      = 0;
    discards_expected   = 0;
    late_expected       = 0;
    late_outstanding    = 0;
    late_peak           = 0;
    misaligned_pairs    = 0;
    wrong_discards      = 0;
    wrong_late          = 0;
    wrong_restarts      = 0;
    fifo_faults         = 0;
    idle_actions        = 0;
    offset_count        = 0;
    offset_min          = 0;
    offset_max          = 0;
    restarts            = 0;
    held_at_restart     = 0;
    first_expected_pair = -1;
    first_made_pair     = -1;
    last_activity       = 0;
  endtask

  // --------------------------------------------------------------------------
  // Streams, driven on the falling edge of clk_core
  // --------------------------------------------------------------------------

  always @(negedge clk_core) begin
    if (running) begin
      if (sample_on && beat_index < beat_count) begin
        s_axis_sample_tvalid = 1'b1;
        s_axis_sample_tdata  = beats[beat_index];
      end else begin
        s_axis_sample_tvalid = 1'b0;
        s_axis_sample_tdata  = '0;
      end

      m_axis_llr_tready = llr_ready && rst_core_n;

      // Decoder stand-in, 100 with the sign of the LLR (+100 for zero)
      if (return_on && rst_core_n && held_rank.size() > 0 &&
          held_cycle[0] + return_delay <= cycle) begin
        s_axis_soft_tvalid = 1'b1;
        s_axis_soft_tdata  = $signed(held_value[0]) < 0 ? -SOFT_MAGNITUDE : SOFT_MAGNITUDE;
      end else begin
        s_axis_soft_tvalid = 1'b0;
        s_axis_soft_tdata  = '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference pairing, on the rising edge of clk_core
  // --------------------------------------------------------------------------

  // Every value read here is the one that the cycle ending at this edge saw.
  // Each soft symbol carries the restart epoch and rank of its own LLR, and the
  // rank is also the entry of that LLR, so the pairing is judged without
  // any of the block's counts.
  always @(posedge clk_core) begin
    if (running) begin
      observe();
      cycle++;
      if (cycle >= MAX_CYCLES) begin
        $display("BENCH FAIL time-out after %0d cycles, %0d beats, %0d LLRs taken", cycle,
                 beat_index, llrs_taken);
        $finish;
      end
    end
  end

  task automatic observe();
    logic restart;
    logic fifth_run;
    int   fifo_held;

    if (!probe_core_on) begin
      clear_model();
      return;
    end

    // Data-path reset and the restart after it
    restart   = 1'b0;
    fifth_run = 1'b0;
    if (!probe_datapath_on) begin
      entries      = 0;
      llrs         = 0;
      reader       = 0;
      drop_pending = 1'b0;
      run_start.delete();
      run_end.delete();
      while (fifo_rank.size() > 1) begin
        void'(fifo_epoch.pop_back());
        void'(fifo_rank.pop_back());
        void'(fifo_value.pop_back());
      end
    end else if (!datapath_was_on) begin
      restart = 1'b1;
    end

    // The drop of the cycle before meets the queue as it stands
    if (probe_datapath_on && drop_pending) begin
      if (run_end.size() > 0 && drop_rank == run_end[$]) begin
        run_end[$] = drop_rank + 1;
      end else if (run_end.size() == RUNS) begin
        restart   = 1'b1;
        fifth_run = 1'b1;
      end else begin
        run_start.push_back(drop_rank);
        run_end.push_back(drop_rank + 1);
      end
    end
    drop_pending = 1'b0;

    if (probe_datapath_on && probe_restart !== restart) begin
      wrong_restarts++;
      if (wrong_restarts <= 10) begin
        $display("cycle %0d: restart %0d, expected %0d", cycle, probe_restart, restart);
      end
    end

    if (restart) begin
      epoch++;
      restarts++;
      reader           = llrs;
      late_outstanding = 0;
      held_at_restart  = held_rank.size() + fifo_rank.size();
      run_start.delete();
      run_end.delete();
      if (fifth_run) begin
        $display("cycle %0d: fifth dropped run, %0d LLRs held by the decoder, %0d in the FIFO",
                 cycle, held_rank.size(), fifo_rank.size());
      end
    end

    judge_soft(restart);

    // A read frees its entry before the write is judged
    if (probe_datapath_on && probe_symbol) begin
      if (!restart && entries - reader == LINE) begin
        line_dropped[reader] = 1'b1;
        if (reader < llrs && !fifo_dropped[reader]) begin
          late_outstanding++;
          if (late_outstanding > late_peak) begin
            late_peak = late_outstanding;
          end
        end
        reader++;
      end
      if (entries >= MAX_RANKS) begin
        $display("BENCH FAIL more than %0d entries", MAX_RANKS);
        $finish;
      end
      write_cycle[entries]  = cycle;
      line_dropped[entries] = 1'b0;
      fifo_dropped[entries] = 1'b0;
      entries++;
    end

    while (run_end.size() > 0 && run_end[0] <= reader) begin
      void'(run_start.pop_front());
      void'(run_end.pop_front());
    end

    // LLR FIFO: a take at the port, then an arrival judged on the count
    // from the start of the cycle
    fifo_held = fifo_rank.size();
    if (m_axis_llr_tvalid && m_axis_llr_tready) begin
      if (fifo_rank.size() == 0) begin
        fifo_faults++;
        note("LLR taken with the FIFO model empty");
      end else begin
        if (m_axis_llr_tdata !== fifo_value[0]) begin
          fifo_faults++;
          note($sformatf("LLR taken is %0d, the FIFO model has %0d", $signed(m_axis_llr_tdata),
                         $signed(fifo_value[0])));
        end
        held_epoch.push_back(fifo_epoch.pop_front());
        held_rank.push_back(fifo_rank.pop_front());
        held_value.push_back(fifo_value.pop_front());
        held_cycle.push_back(cycle);
        llrs_taken++;
      end
      last_activity = cycle;
    end

    if (probe_datapath_on && probe_llr_valid) begin
      if (fifo_held == FIFO_DEPTH) begin
        fifo_dropped[llrs] = 1'b1;
        drop_pending       = 1'b1;
        drop_rank          = llrs;
      end else begin
        fifo_epoch.push_back(epoch);
        fifo_rank.push_back(llrs);
        fifo_value.push_back(probe_llr);
      end
      llrs++;
      last_activity = cycle;
    end

    // Soft symbol taken at the port
    if (s_axis_soft_tvalid && s_axis_soft_tready) begin
      soft_pending = 1'b1;
      soft_epoch   = held_epoch.pop_front();
      soft_rank    = held_rank.pop_front();
      void'(held_value.pop_front());
      void'(held_cycle.pop_front());
      soft_returned++;
      last_activity = cycle;
    end

    datapath_was_on = probe_datapath_on;
  endtask

  // Expected and actual outcome of the soft symbol registered in the cycle
  // before. A restart cycle pairs nothing, and a soft symbol that answers an
  // LLR from before the last restart must be discarded.
  task automatic judge_soft(input logic restart);
    int expected;
    int actual;
    int offset;

    if (!soft_pending) begin
      if (probe_datapath_on && (probe_pair || probe_discard || probe_late)) begin
        idle_actions++;
        note("pairing acts with no soft symbol");
      end
      return;
    end
    soft_pending = 1'b0;

    if (!probe_datapath_on || restart) begin
      expected = NONE;
    end else if (soft_epoch < epoch) begin
      expected = DISCARD;
    end else if (line_dropped[soft_rank] || soft_rank >= entries ||
                 write_cycle[soft_rank] > cycle - 2) begin
      expected = LATE;
    end else begin
      expected = PAIR;
    end

    if (!probe_datapath_on) begin
      actual = NONE;
    end else if (probe_pair) begin
      actual = PAIR;
    end else if (probe_discard) begin
      actual = DISCARD;
    end else if (probe_late) begin
      actual = LATE;
    end else begin
      actual = NONE;
    end

    case (expected)
      DISCARD: discards_expected++;
      LATE: begin
        late_expected++;
        if (line_dropped[soft_rank]) begin
          late_outstanding--;
        end
      end
      PAIR: begin
        pairs_expected++;
        reader = soft_rank + 1;
        if (first_expected_pair < 0) begin
          first_expected_pair = cycle;
        end
      end
      default: ;
    endcase

    if (actual == PAIR) begin
      pairs_made++;
      if (first_made_pair < 0) begin
        first_made_pair = cycle;
      end
    end

    // A wrong outcome counts once: as a misaligned pair if the pairing made
    // a pair, as a wrong discard if either outcome is a discard, and as a
    // wrong late judgement otherwise
    if (actual == PAIR && (expected != PAIR || probe_read_index != 10'(soft_rank))) begin
      misaligned_pairs++;
      // The entry read is taken as the latest one written at its index
      if (soft_epoch == epoch && entries > 0) begin
        offset = entries - 1 - int'(10'(10'(entries - 1) - probe_read_index)) - soft_rank;
        if (offset_count == 0 || offset < offset_min) begin
          offset_min = offset;
        end
        if (offset_count == 0 || offset > offset_max) begin
          offset_max = offset;
        end
        offset_count++;
      end
      report_soft(expected, actual);
    end else if (actual != expected && (actual == DISCARD || expected == DISCARD)) begin
      wrong_discards++;
      report_soft(expected, actual);
    end else if (actual != expected) begin
      wrong_late++;
      report_soft(expected, actual);
    end
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      DISCARD: return "discard";
      LATE:    return "late";
      PAIR:    return "pair";
      default: return "none";
    endcase
  endfunction

  task automatic report_soft(input int expected, input int actual);
    string outcome;
    string age;

    outcome = outcome_name(actual);
    if (actual == PAIR) begin
      outcome = $sformatf("pair at index %0d", probe_read_index);
    end
    age = "";
    if (soft_epoch < epoch) begin
      age = ", earlier epoch";
    end
    if (misaligned_pairs + wrong_discards + wrong_late <= 10) begin
      $display("cycle %0d: soft symbol of epoch %0d rank %0d: %s, expected %s%s", cycle,
               soft_epoch, soft_rank, outcome, outcome_name(expected), age);
    end
  endtask

  task automatic note(input string reason);
    if (fifo_faults + idle_actions <= 10) begin
      $display("cycle %0d: %s", cycle, reason);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sample beats accepted
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (running && s_axis_sample_tvalid && s_axis_sample_tready) begin
      beat_index++;
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;

    @(negedge clk_core);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    address_done   = 1'b0;
    data_done      = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axil);
      address_done = address_done | s_axil_awready;
      data_done    = data_done | s_axil_wready;
      @(negedge clk_core);
      s_axil_awvalid = !address_done;
      s_axil_wvalid  = !data_done;
    end
    do begin
      @(posedge clk_axil);
    end while (!s_axil_bvalid);
    @(negedge clk_core);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk_core);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    do begin
      @(posedge clk_axil);
    end while (!s_axil_arready);
    @(negedge clk_core);
    s_axil_arvalid = 1'b0;
    do begin
      @(posedge clk_axil);
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    @(negedge clk_core);
    s_axil_rready = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_taken(input int count);
    while (llrs_taken < count) @(negedge clk_core);
  endtask

  // Until every soft symbol is back and nothing has moved for a while
  task automatic wait_idle();
    while (held_rank.size() > 0 || soft_pending || cycle - last_activity < IDLE_END) begin
      @(negedge clk_core);
    end
  endtask

  task automatic check(input logic condition, input string reason);
    if (!condition) begin
      failures++;
      $display("FAIL %s", reason);
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // A simulator applies an asynchronous reset only when it falls, so the
  // data path is enabled before the core reset, which then clears the
  // enable register and resets the data path. LIMITS = 0 turns off the zero
  // run and the idle flush.
  task automatic start_case();
    wait_cycles(5);
    rst_axil_n = 1'b0;
    wait_cycles(16);
    rst_axil_n = 1'b1;
    axil_write(CONTROL, ENABLE);
    wait_cycles(4);
    rst_core_n = 1'b0;
    wait_cycles(20);
    rst_core_n = 1'b1;
    wait_cycles(8);
    axil_write(LIMITS, 32'h0);
    axil_write(CONTROL, ENABLE | CODE_AIDED);
    sample_on = 1'b1;
    llr_ready = 1'b1;
  endtask

  task automatic disable_enable();
    logic [31:0] value;

    wait_taken(2300);
    sample_on = 1'b0;
    wait_cycles(600);
    axil_read(OWED, value);
    $display("cycle %0d: OWED %0d with %0d LLRs held", cycle, value, held_rank.size());
    check(value == 32'(held_rank.size() < OWED_MAX ? held_rank.size() : OWED_MAX),
          $sformatf("OWED reads %0d with %0d LLRs held", value, held_rank.size()));

    axil_write(CONTROL, CODE_AIDED);
    axil_write(CONTROL, ENABLE | CODE_AIDED);
    return_on = 1'b1;
    sample_on = 1'b1;
    wait_cycles(500);
    sample_on = 1'b0;
    wait_idle();
  endtask

  // tready low for 40 cycles fills the FIFO and drops the first run, and
  // every take after that lets one LLR in and starts a new run behind it
  task automatic fifth_run();
    int first;
    int phase;

    wait_taken(2040);
    llr_ready = 1'b0;
    wait_cycles(40);
    first = llrs_taken;
    phase = 0;
    while (llrs_taken < first + 6) begin
      llr_ready = (phase % 4 == 3);
      phase++;
      @(negedge clk_core);
    end
    llr_ready = 1'b1;
    sample_on = 1'b0;
    return_on = 1'b1;
    wait_cycles(300);
    sample_on = 1'b1;
    wait_cycles(600);
    sample_on = 1'b0;
    wait_idle();
  endtask

  task automatic late_return();
    logic [31:0] value;

    return_delay = 3000;
    return_on    = 1'b1;
    wait_cycles(7000);
    sample_on = 1'b0;
    wait_cycles(STATUS_READ - 7000);
    axil_read(STATUS, value);
    $display("cycle %0d: STATUS 0x%08h, %0d soft symbols late at most at once", cycle, value,
             late_peak);
    check(first_expected_pair < 0, "the case reads STATUS after its first pair is due");
    check((value & CODE_AIDED_ACTIVE) == 0, "STATUS.CODE_AIDED_ACTIVE set with no pair due");
    wait_idle();
  endtask

  initial begin
    wait (running);
    start_case();
    case (test_name)
      "disable_enable": disable_enable();
      "fifth_run":      fifth_run();
      "late_return":    late_return();
      default: begin
        $display("BENCH FAIL no case %s", test_name);
        $finish;
      end
    endcase
    finish_case();
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  task automatic finish_case();
    running = 1'b0;
    $display("%0d cycles, %0d beats, %0d LLRs taken, %0d soft symbols, %0d restarts",
             cycle, beat_index, llrs_taken, soft_returned, restarts);
    $display("expected: %0d pairs, %0d discards, %0d late; %0d pairs made", pairs_expected,
             discards_expected, late_expected, pairs_made);
    $display("FIGURE restarts %0d", restarts);
    $display("FIGURE held_at_restart %0d", held_at_restart);
    $display("FIGURE first_pair %0d expected, %0d made", first_expected_pair, first_made_pair);
    $display("FIGURE late_peak %0d", late_peak);
    $display("FIGURE misaligned_pairs %0d", misaligned_pairs);
    $display("FIGURE wrong_discards %0d", wrong_discards);
    $display("FIGURE wrong_late %0d", wrong_late);
    if (offset_count > 0) begin
      $display("FIGURE offset %0d to %0d in %0d pairs", offset_min, offset_max, offset_count);
    end
    check(misaligned_pairs == 0, $sformatf("%0d misaligned pairs", misaligned_pairs));
    check(wrong_discards == 0, $sformatf("%0d wrong discards", wrong_discards));
    check(wrong_late == 0, $sformatf("%0d wrong late judgements", wrong_late));
    check(wrong_restarts == 0, $sformatf("%0d cycles with a restart other than expected",
                                         wrong_restarts));
    check(fifo_faults == 0, $sformatf("%0d LLRs taken out of the FIFO model's order",
                                      fifo_faults));
    check(idle_actions == 0, $sformatf("%0d pairing actions with no soft symbol", idle_actions));
    check(pairs_expected > 0, "no pair expected");
    if (failures == 0) begin
      $display("BENCH PASS %s, %0d misaligned pairs", test_name, misaligned_pairs);
    end else begin
      $display("BENCH FAIL %s, %0d misaligned pairs", test_name, misaligned_pairs);
    end
    $finish;
  endtask

endmodule
