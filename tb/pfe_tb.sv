// =============================================================================
// pfe_tb.sv              Masterton-PFE top-level testbench
// =============================================================================

module pfe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int LINKS         = 4;
  localparam int QUEUES        = 2048;
  localparam int CONTEXTS      = 128;
  localparam int TAGS          = 512;
  localparam int SWEEP_CYCLES  = 256;
  localparam int TIMEOUT_RESET = 2126;
  localparam int LOOKUP_LIMIT  = 8;
  localparam int WHOLE         = 1023;
  localparam int MAX_FLUSHES   = 32768;
  localparam int MAX_READS     = 65536;
  localparam int PRINT_LIMIT   = 30;

  // Outputs are judged only this many core cycles after rst_n falls, to let
  // the synchronizer and the gated groups take the reset.
  localparam int RESET_SETTLE  = 6;

  localparam logic [11:0] ADDR_CTRL              = 12'h000;
  localparam logic [11:0] ADDR_STATUS            = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT           = 12'h008;
  localparam logic [11:0] ADDR_ECC_CORRECTED     = 12'h010;
  localparam logic [11:0] ADDR_ECC_UNCORRECTED   = 12'h014;
  localparam logic [11:0] ADDR_PARITY_ERRORS     = 12'h018;
  localparam logic [11:0] ADDR_STRAY_COMPLETIONS = 12'h01C;
  localparam logic [11:0] ADDR_TIMEOUTS          = 12'h020;
  localparam logic [11:0] ADDR_COMPLETION_ERRORS = 12'h024;
  localparam logic [11:0] ADDR_ECC_INJECT        = 12'h030;

  localparam int CLEAN = 0;
  localparam int RANGE = 1;
  localparam int ALL   = 2;

  localparam int STATUS_TIMEOUT = 16;
  localparam int STATUS_ERROR   = 32;
  localparam int STATUS_ECC     = 64;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef struct packed {
    logic [10:0] queue;
    logic [17:0] start;
    logic [9:0]  pages_minus_one;
    logic        bad_parity;
  } record_t;

  typedef struct packed {
    int          due;
    int          read_index;
    logic [6:0]  context_id;
    logic        error;
  } completion_t;

  typedef struct packed {
    int          edge_number;
    int          queue;
    int          first;
    int          last;
  } written_t;

  typedef struct {
    int         tag;
    int         queue;
    int         start;
    int         pages_minus_one;
    int         first;
    int         last;
    bit         whole;
    int         t_xfer;
    int         t_ack;
    bit         transferred;
    bit         acked;
    bit         doomed;
    logic [6:0] status;
    logic [6:0] expect_value;
    logic [6:0] expect_mask;
    int         timeout_cycles;
    int         records_before;
    bit [3:0]   lo_overlap;
    bit [3:0]   lo_cover;
    bit [3:0]   hi_overlap;
    bit [3:0]   late_overlap;
    bit [3:0]   late_saturated;
    bit [3:0]   unread_restore;
    bit [3:0]   force_may;
    bit [3:0]   parity_may;
    bit [3:0]   parity_set;
    int         parity_edge [LINKS];
    byte        seen_kind [LINKS];
    int         seen_first [LINKS];
    int         seen_last [LINKS];
    bit [1:0]   ecc_may;
    bit         strict_force;
  } flush_t;

  typedef struct {
    int  link;
    int  context_id;
    int  queue;
    int  t_xfer;
    int  t_cpl;
    bit  completed;
    bit  error;
    bit  stale;
    bit  discarded;
    bit  claimed;
  } read_t;

  typedef struct {
    int wait_cycles;
    string name;
    int arg [5];
  } command_t;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic        rst_n   = 1'b0;
  logic        presetn = 1'b0;

  logic [3:0]  record_valid = '0;
  logic [3:0]  record_ready;
  logic [39:0] record_data [LINKS];
  logic [3:0]  read_valid;
  logic [3:0]  read_ready = '0;
  logic [23:0] read_data [LINKS];
  logic [3:0]  cpl_valid = '0;
  logic [3:0]  cpl_ready;
  logic [7:0]  cpl_data [LINKS];

  logic        flush_req_valid = 1'b0;
  logic        flush_req_ready;
  logic [47:0] flush_req_data  = '0;
  logic        flush_ack_valid;
  logic        flush_ack_ready = 1'b0;
  logic [15:0] flush_ack_data;

  logic        apb_sel    = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write  = 1'b0;
  logic [11:0] apb_addr   = '0;
  logic [31:0] apb_wdata  = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  pfe dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .link0_record_valid (record_valid[0]),
    .link0_record_ready (record_ready[0]),
    .link0_record_data  (record_data[0]),
    .link0_read_valid   (read_valid[0]),
    .link0_read_ready   (read_ready[0]),
    .link0_read_data    (read_data[0]),
    .link0_cpl_valid    (cpl_valid[0]),
    .link0_cpl_ready    (cpl_ready[0]),
    .link0_cpl_data     (cpl_data[0]),
    .link1_record_valid (record_valid[1]),
    .link1_record_ready (record_ready[1]),
    .link1_record_data  (record_data[1]),
    .link1_read_valid   (read_valid[1]),
    .link1_read_ready   (read_ready[1]),
    .link1_read_data    (read_data[1]),
    .link1_cpl_valid    (cpl_valid[1]),
    .link1_cpl_ready    (cpl_ready[1]),
    .link1_cpl_data     (cpl_data[1]),
    .link2_record_valid (record_valid[2]),
    .link2_record_ready (record_ready[2]),
    .link2_record_data  (record_data[2]),
    .link2_read_valid   (read_valid[2]),
    .link2_read_ready   (read_ready[2]),
    .link2_read_data    (read_data[2]),
    .link2_cpl_valid    (cpl_valid[2]),
    .link2_cpl_ready    (cpl_ready[2]),
    .link2_cpl_data     (cpl_data[2]),
    .link3_record_valid (record_valid[3]),
    .link3_record_ready (record_ready[3]),
    .link3_record_data  (record_data[3]),
    .link3_read_valid   (read_valid[3]),
    .link3_read_ready   (read_ready[3]),
    .link3_read_data    (read_data[3]),
    .link3_cpl_valid    (cpl_valid[3]),
    .link3_cpl_ready    (cpl_ready[3]),
    .link3_cpl_data     (cpl_data[3]),
    .flush_req_valid    (flush_req_valid),
    .flush_req_ready    (flush_req_ready),
    .flush_req_data     (flush_req_data),
    .flush_ack_valid    (flush_ack_valid),
    .flush_ack_ready    (flush_ack_ready),
    .flush_ack_data     (flush_ack_data),
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  longint unsigned rng_state;
  int              seed;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real clk_period_ns = 0.941;
  int  edge_count    = 0;
  int  pclk_count    = 0;

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = clk_period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The APB clock starts at a seed-dependent offset. Its 10 ns period is not
  // a multiple of the core period, so the phase between them keeps moving.
  initial begin
    int offset_seed;
    real offset_ns;
    if (!$value$plusargs("seed=%d", offset_seed)) offset_seed = 1;
    offset_ns = 0.137 * real'((offset_seed * 37) % 71);
    #(offset_ns);
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;
  always @(posedge pclk) pclk_count <= pclk_count + 1;

  // PREADY outside an access
  always @(posedge pclk) begin
    if (monitor_enabled && apb_ready === 1'b1 && apb_sel !== 1'b1) begin
      fail("apb_ready high with no APB access");
    end
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string test_name;
  int    errors = 0;
  bit    finishing = 1'b0;
  bit    monitor_enabled = 1'b0;

  // Sources and sinks
  record_t     record_fifo [LINKS][$];
  bit [3:0]    record_hold = '0;
  int          record_offer_edge [LINKS];
  int          flush_fifo [$];
  completion_t completion_fifo [LINKS][$];
  int          reply_mode [LINKS];
  int          reply_delay [LINKS];
  int          read_ready_mode [LINKS];
  int          ack_ready_mode = 0;
  bit          flush_hold = 1'b0;
  int          offer_after_tag = -1;
  int          offer_gap = 0;
  int          offer_edge = 0;

  // Monitors
  bit [3:0]    read_shown = '0;
  logic [23:0] read_shown_data [LINKS];
  bit          ack_shown = 1'b0;
  logic [15:0] ack_shown_data;
  int          withdraw_until [LINKS];
  int          read_held_edge [LINKS];
  int          probe_edge = -1;
  int          probe_result = -1;
  bit          probe_armed = 1'b0;

  // Resets
  int          rst_assert_edge = 0;
  int          rst_release_edge = 0;
  int          rst_assert_pclk = 0;
  int          presetn_assert_pclk = 0;
  bit          core_reset_pending = 1'b0;
  bit          in_core_reset = 1'b1;

  // FLUSHes and reads
  flush_t      flushes [MAX_FLUSHES];
  int          flush_count = 0;
  read_t       reads [MAX_READS];
  int          read_count = 0;
  int          open_flushes [QUEUES][$];
  int          open_list [$];
  int          tag_flushes [TAGS][$];
  bit          tag_queued [TAGS];
  int          next_tag_value = 0;
  int          outstanding [LINKS][CONTEXTS];
  int          outstanding_count [LINKS*QUEUES];
  int          reads_seen [LINKS*QUEUES];
  int          read_bits_acked [LINKS*QUEUES];
  int          late_reads_allowed [LINKS*QUEUES];
  int          late_reads_required [LINKS*QUEUES];
  int          reads_total [LINKS];
  int          read_sequence [LINKS];
  bit [3:0]    sequence_resync = '0;
  bit [3:0]    link_disturbed = '0;
  int          records_total = 0;
  int          last_record_edge [LINKS];
  int          first_record_edge [LINKS];
  int          first_ready_edge [LINKS];
  int          record_stalls [LINKS];
  int          link_records [LINKS];
  int          flushes_transferred = 0;
  int          acks_seen = 0;

  // Interval model: lower and upper bounds of the design's interval
  byte         lo_kind [LINKS*QUEUES];
  int          lo_first [LINKS*QUEUES];
  int          lo_last [LINKS*QUEUES];
  byte         hi_kind [LINKS*QUEUES];
  int          hi_first [LINKS*QUEUES];
  int          hi_last [LINKS*QUEUES];
  bit          hi_unread_restore [LINKS*QUEUES];

  // Write proof
  written_t    unproven [LINKS][$];
  int          proof_value [LINKS];
  int          proof_before [LINKS];
  int          proof_edge [LINKS];

  // Parity flags and errors
  int          parity_last [LINKS];
  int          parity_cleared_ack [LINKS];
  int          error_cpl_edge [LINKS];
  bit          ecc_risk [QUEUES*2];

  // Register shadows and expected counters
  bit [3:0]    link_en_model = 4'hF;
  int          link_en_edge [LINKS];
  bit          flush_en_model = 1'b0;
  bit          flush_en_pending = 1'b0;
  int          timeout_model = TIMEOUT_RESET;
  int          stray_expected = 0;
  int          corrected_expected = 0;
  int          uncorrected_expected = 0;
  int          corrected_slack = 0;
  int          uncorrected_slack = 0;
  int          parity_expected [LINKS];
  bit          strict_force = 1'b0;
  bit          apb_busy = 1'b0;
  int          apb_start_edge = 0;
  int          apb_done_edge = 0;
  realtime     apb_done_time = 0;

  // Case playback
  bit          case_active = 1'b0;
  int          case_ack_status [int];
  int          case_ack_extra = 0;

  // Workload statistics
  int          stat_read_nothing = 0;
  int          stat_partial = 0;
  int          stat_cleared = 0;

  // Scoreboard statistics, printed at the end of every run
  int          stat_unread_restores = 0;
  int          stat_unread_restore_reads = 0;
  int          stat_late_merge_reads = 0;
  int          stat_late_saturated_reads = 0;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("CHECK FAILED cycle %0d (%0t): %s", edge_count, $realtime, message);
    end
  endfunction

  task automatic end_of_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("bench: %s, %0d FLUSHes, %0d acknowledgments, %0d reads, %0d records, %0d cycles",
             test_name, flushes_transferred, acks_seen, read_count, records_total, edge_count);
    $display("scoreboard: %0d restores without a read bit in the upper bound, %0d reads that met one",
             stat_unread_restores, stat_unread_restore_reads);
    $display("scoreboard: %0d reads met the range only through a later record's merge, %0d of them through its saturation",
             stat_late_merge_reads, stat_late_saturated_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d check failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ===========================================================================
  // Intervals
  // ===========================================================================

  function automatic void interval_merge(inout byte kind, inout int first, inout int last,
                                         input int range_first, input int range_last);
    if (kind == ALL) return;
    if (kind == CLEAN) begin
      first = range_first;
      last  = range_last;
      kind  = RANGE;
    end else begin
      if (range_first < first) first = range_first;
      if (range_last > last) last = range_last;
    end
    if (last - first + 1 > 1022) kind = ALL;
  endfunction

  function automatic void interval_join(inout byte kind, inout int first, inout int last,
                                        input byte other_kind, input int other_first, input int other_last);
    if (other_kind == ALL) kind = ALL;
    else if (other_kind == RANGE) interval_merge(kind, first, last, other_first, other_last);
  endfunction

  function automatic bit interval_overlaps(byte kind, int first, int last,
                                           bit whole, int range_first, int range_last);
    if (kind == CLEAN) return 1'b0;
    if (whole || kind == ALL) return 1'b1;
    return first <= range_last && range_first <= last;
  endfunction

  function automatic bit interval_covered(byte kind, int first, int last,
                                          bit whole, int range_first, int range_last);
    if (kind == CLEAN || whole) return 1'b1;
    if (kind == ALL) return 1'b0;
    return range_first <= first && last <= range_last;
  endfunction

  function automatic void model_clear_all();
    for (int i = 0; i < LINKS*QUEUES; i++) begin
      lo_kind[i] = ALL;
      hi_kind[i] = ALL;
      lo_first[i] = 0;
      lo_last[i] = 0;
      hi_first[i] = 0;
      hi_last[i] = 0;
      outstanding_count[i] = 0;
      reads_seen[i] = 0;
      read_bits_acked[i] = 0;
      late_reads_allowed[i] = 0;
      late_reads_required[i] = 0;
      hi_unread_restore[i] = 1'b0;
    end
  endfunction

  // ===========================================================================
  // Model events
  // ===========================================================================

  function automatic logic [39:0] encode_record(record_t r);
    logic [39:0] word;
    word = {r.queue, r.start, r.pages_minus_one, 1'b0};
    word[0] = (^word[39:1]) ^ r.bad_parity;
    return word;
  endfunction

  function automatic void on_record(int link, record_t r, int at_edge);
    int index = link * QUEUES + int'(r.queue);
    int first = int'(r.start);
    int last  = first + int'(r.pages_minus_one);
    written_t w;

    records_total++;
    last_record_edge[link] = at_edge;
    if (first_record_edge[link] < 0) first_record_edge[link] = at_edge;
    link_records[link]++;
    w.edge_number = at_edge;
    w.queue = int'(r.queue);
    w.first = first;
    w.last  = last;
    unproven[link].push_back(w);

    // A dropped record is proven through the parity flag only
    if (r.bad_parity) begin
      parity_last[link] = at_edge;
      parity_cleared_ack[link] = -1;
      if (parity_expected[link] < 255) parity_expected[link]++;
      foreach (open_list[i]) flushes[open_list[i]].parity_may[link] = 1'b1;
      return;
    end

    interval_merge(hi_kind[index], hi_first[index], hi_last[index], first, last);
    if (open_flushes[r.queue].size() == 0) begin
      interval_merge(lo_kind[index], lo_first[index], lo_last[index], first, last);
    end else begin
      // A later record that a lookup observes is merged into the interval
      // first. The lookup then compares the merged interval, which can meet
      // the range, or saturate, without the record's own pages meeting it,
      // and it keeps all of that interval when the range does not cover it.
      foreach (open_flushes[r.queue][i]) begin
        int id = open_flushes[r.queue][i];
        byte kind_before = flushes[id].seen_kind[link];
        interval_merge(flushes[id].seen_kind[link], flushes[id].seen_first[link], flushes[id].seen_last[link],
                       first, last);
        if (kind_before != ALL && flushes[id].seen_kind[link] == ALL) flushes[id].late_saturated[link] = 1'b1;
        if (interval_overlaps(flushes[id].seen_kind[link], flushes[id].seen_first[link], flushes[id].seen_last[link],
                              flushes[id].whole, flushes[id].first, flushes[id].last)) begin
          flushes[id].late_overlap[link] = 1'b1;
        end
        if (!interval_covered(flushes[id].seen_kind[link], flushes[id].seen_first[link], flushes[id].seen_last[link],
                              flushes[id].whole, flushes[id].first, flushes[id].last)) begin
          interval_join(hi_kind[index], hi_first[index], hi_last[index],
                        flushes[id].seen_kind[link], flushes[id].seen_first[link], flushes[id].seen_last[link]);
        end
      end
    end
  endfunction

  function automatic void on_flush(int id, int at_edge);
    int q = flushes[id].queue;

    flushes_transferred++;
    flushes[id].transferred = 1'b1;
    flushes[id].t_xfer = at_edge;
    flushes[id].timeout_cycles = timeout_model;
    flushes[id].records_before = records_total;
    flushes[id].strict_force = strict_force;
    flushes[id].doomed = !rst_n || core_reset_pending;
    tag_queued[flushes[id].tag] = 1'b0;

    for (int link = 0; link < LINKS; link++) begin
      int index = link * QUEUES + q;
      bit stable_enable = link_en_model[link] && (link_en_edge[link] + 32 < at_edge);
      flushes[id].lo_overlap[link] = interval_overlaps(lo_kind[index], lo_first[index], lo_last[index],
                                                       flushes[id].whole, flushes[id].first, flushes[id].last);
      flushes[id].lo_cover[link] = flushes[id].lo_overlap[link] &&
                                   interval_covered(lo_kind[index], lo_first[index], lo_last[index],
                                                    flushes[id].whole, flushes[id].first, flushes[id].last);
      flushes[id].seen_kind[link] = hi_kind[index];
      flushes[id].seen_first[link] = hi_first[index];
      flushes[id].seen_last[link] = hi_last[index];
      flushes[id].hi_overlap[link] = interval_overlaps(hi_kind[index], hi_first[index], hi_last[index],
                                                       flushes[id].whole, flushes[id].first, flushes[id].last);
      flushes[id].unread_restore[link] = flushes[id].hi_overlap[link] && hi_unread_restore[index];
      flushes[id].force_may[link] = open_flushes[q].size() > 0 || outstanding_count[index] > 0;
      flushes[id].parity_set[link] = parity_last[link] >= 0 && parity_cleared_ack[link] < 0;
      flushes[id].parity_edge[link] = parity_last[link];
      flushes[id].parity_may[link] = parity_last[link] >= 0 &&
                                     !(parity_cleared_ack[link] >= 0 && parity_cleared_ack[link] < at_edge);

      if (interval_covered(lo_kind[index], lo_first[index], lo_last[index],
                           flushes[id].whole, flushes[id].first, flushes[id].last)) begin
        lo_kind[index] = CLEAN;
      end
      if (stable_enable && interval_covered(hi_kind[index], hi_first[index], hi_last[index],
                                            flushes[id].whole, flushes[id].first, flushes[id].last)) begin
        hi_kind[index] = CLEAN;
        hi_unread_restore[index] = 1'b0;
      end
    end
    flushes[id].ecc_may = {ecc_risk[q*2+1], ecc_risk[q*2]};

    open_flushes[q].push_back(id);
    open_list.push_back(id);
    tag_flushes[flushes[id].tag].push_back(id);

    if (probe_armed) begin
      probe_edge = at_edge;
      probe_result = -1;
      probe_armed = 1'b0;
    end
  endfunction

  function automatic void on_read(int link, logic [23:0] data, int at_edge);
    int context_id = int'(data[23:17]);
    int q = int'(data[16:6]);
    int sequence_number = int'(data[5:0]);
    int index = link * QUEUES + q;
    int id = read_count;
    completion_t c;

    if (read_count >= MAX_READS) begin
      fail("bench read table full");
      return;
    end
    read_count++;
    reads_total[link]++;
    reads[id].link = link;
    reads[id].context_id = context_id;
    reads[id].queue = q;
    reads[id].t_xfer = at_edge;
    reads[id].t_cpl = -1;
    reads[id].completed = 1'b0;
    reads[id].error = 1'b0;
    reads[id].stale = !rst_n || core_reset_pending;
    reads[id].discarded = 1'b0;
    reads[id].claimed = 1'b0;

    // The link controller drops a read that reaches it after a disable
    if (!reads[id].stale && !link_en_model[link]) begin
      reads[id].discarded = 1'b1;
      if (at_edge > link_en_edge[link] + 16) begin
        fail($sformatf("read on disabled link %0d (queue %0d, context %0d)", link, q, context_id));
      end
      return;
    end

    if (!reads[id].stale) begin
      if (sequence_resync[link]) begin
        sequence_resync[link] = 1'b0;
      end else if (sequence_number != (read_sequence[link] & 63)) begin
        fail($sformatf("link %0d read sequence %0d, expected %0d", link, sequence_number, read_sequence[link] & 63));
      end
      read_sequence[link] = sequence_number + 1;

      if (outstanding[link][context_id] >= 0) begin
        fail($sformatf("link %0d context %0d read again while its read (queue %0d) is pending",
                       link, context_id, reads[outstanding[link][context_id]].queue));
      end
      for (int other = 0; other < LINKS; other++) begin
        int r = outstanding[other][context_id];
        if (other != link && r >= 0 && reads[r].queue != q) begin
          fail($sformatf("context %0d read for queue %0d on link %0d while its link %0d read for queue %0d (edge %0d) is pending",
                         context_id, q, link, other, reads[r].queue, reads[r].t_xfer));
        end
      end
      outstanding[link][context_id] = id;
      outstanding_count[index]++;
      reads_seen[index]++;
      if (reads_seen[index] > read_bits_acked[index] + open_flushes[q].size() + late_reads_allowed[index]) begin
        string history = "";
        for (int f = flush_count - 1; f >= 0 && f >= flush_count - 3000; f--) begin
          if (flushes[f].queue == q && flushes[f].transferred) begin
            history = {history, $sformatf(" [tag %0d edge %0d ack %0d status %02h]",
                                          flushes[f].tag, flushes[f].t_xfer, flushes[f].t_ack, flushes[f].status)};
          end
        end
        fail($sformatf("read on link %0d for queue %0d (context %0d, sequence %0d) that no FLUSH asked for; %0d reads, %0d read bits; FLUSHes of the queue:%s",
                       link, q, context_id, sequence_number, reads_seen[index], read_bits_acked[index], history));
      end
    end

    // Completion behaviour of the link controller
    if (reply_mode[link] != 2) begin
      c.due = at_edge + reply_delay[link];
      c.read_index = id;
      c.context_id = data[23:17];
      c.error = reply_mode[link] == 1;
      completion_insert(link, c);
    end
  endfunction

  function automatic void completion_insert(int link, completion_t c);
    int position = completion_fifo[link].size();
    while (position > 0 && completion_fifo[link][position-1].due > c.due) position--;
    completion_fifo[link].insert(position, c);
  endfunction

  function automatic void on_completion(int link, completion_t c, int at_edge);
    if (c.read_index < 0) begin
      if (stray_expected < 65535) stray_expected++;
      return;
    end
    begin
      int id = c.read_index;
      int index = link * QUEUES + reads[id].queue;
      if (reads[id].stale || reads[id].discarded || !link_en_model[link]) begin
        if (stray_expected < 65535) stray_expected++;
      end
      reads[id].completed = 1'b1;
      reads[id].t_cpl = at_edge;
      reads[id].error = c.error;
      if (outstanding[link][reads[id].context_id] == id) begin
        outstanding[link][reads[id].context_id] = -1;
        outstanding_count[index]--;
      end
      if (c.error) begin
        error_cpl_edge[link] = at_edge;
      end else if (!reads[id].discarded && reads[id].t_xfer > proof_value[link]) begin
        if (proof_edge[link] != at_edge) proof_before[link] = proof_value[link];
        proof_value[link] = reads[id].t_xfer;
        proof_edge[link] = at_edge;
      end
    end
  endfunction

  // True when a read on the link, transferred after the given edge, completed
  // without error before the given edge.
  function automatic bit good_read_between(int link, int after_edge, int before_edge);
    for (int i = read_count - 1; i >= 0; i--) begin
      if (reads[i].t_xfer <= after_edge) break;
      if (reads[i].link == link && reads[i].completed && !reads[i].error && !reads[i].discarded &&
          reads[i].t_cpl <= before_edge) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // True when an older read of the queue on the link was certainly pending
  // when the FLUSH was allocated.
  function automatic bit older_read_pending(int link, int q, int t_xfer, int t_ack);
    for (int i = read_count - 1; i >= 0; i--) begin
      if (reads[i].t_xfer < t_xfer - 8000) break;
      if (reads[i].link == link && reads[i].queue == q && reads[i].t_xfer < t_xfer &&
          !reads[i].stale && !reads[i].discarded &&
          (!reads[i].completed || reads[i].t_cpl >= t_ack)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void remove_open(int id);
    int q = flushes[id].queue;
    foreach (open_flushes[q][i]) begin
      if (open_flushes[q][i] == id) begin
        open_flushes[q].delete(i);
        break;
      end
    end
    foreach (open_list[i]) begin
      if (open_list[i] == id) begin
        open_list.delete(i);
        break;
      end
    end
  endfunction

  function automatic void on_ack(logic [15:0] data, int load_edge);
    int tag = int'(data[15:7]);
    logic [6:0] status = data[6:0];
    int id;

    acks_seen++;
    if (case_active) begin
      if (case_ack_status.exists(tag)) case_ack_extra++;
      case_ack_status[tag] = int'(status);
    end
    if (tag_flushes[tag].size() == 0) begin
      fail($sformatf("acknowledgment of tag %0d with no FLUSH outstanding (status %02h)", tag, status));
      return;
    end
    id = tag_flushes[tag].pop_front();
    flushes[id].acked = 1'b1;
    flushes[id].status = status;
    flushes[id].t_ack = load_edge;
    remove_open(id);
    if (flushes[id].doomed) return;
    if (!rst_n || core_reset_pending) return;
    check_ack(id);
  endfunction

  // ===========================================================================
  // Acknowledgment checks
  // ===========================================================================

  function automatic void check_ack(int id);
    int q = flushes[id].queue;
    logic [6:0] status = flushes[id].status;
    bit error_possible = 1'b0;
    bit error_required = 1'b0;
    bit any_overlap = 1'b0;
    bit any_cover = 1'b0;
    bit read_possible = 1'b0;
    bit [3:0] may_read = '0;
    bit [3:0] withdraw_may = '0;
    bit [3:0] queued_may = '0;
    string name;
    if (flushes[id].whole) begin
      name = $sformatf("FLUSH tag %0d queue %0d whole (edge %0d, status %02h)",
                       flushes[id].tag, q, flushes[id].t_xfer, status);
    end else begin
      name = $sformatf("FLUSH tag %0d queue %0d pages %0d..%0d (edge %0d, status %02h)",
                       flushes[id].tag, q, flushes[id].first, flushes[id].last, flushes[id].t_xfer, status);
    end

    for (int link = 0; link < LINKS; link++) begin
      bit stable;
      bit wanted_may;
      bit wanted_must;
      stable = link_en_edge[link] + 32 < flushes[id].t_xfer;
      wanted_may = flushes[id].hi_overlap[link] | flushes[id].late_overlap[link] |
                   flushes[id].force_may[link] | flushes[id].parity_may[link] |
                   flushes[id].ecc_may[link/2];
      wanted_must = flushes[id].lo_overlap[link];
      may_read[link] = wanted_may;
      // The link may have been disabled while this FLUSH was live
      withdraw_may[link] = !link_en_model[link] || link_en_edge[link] + 32 >= flushes[id].t_xfer;
      // A request waited for read_ready on the link while this FLUSH was live
      queued_may[link] = read_held_edge[link] >= flushes[id].t_xfer;
      if (flushes[id].parity_set[link] &&
          !good_read_between(link, flushes[id].parity_edge[link], flushes[id].t_ack)) begin
        wanted_must = 1'b1;
      end
      if (flushes[id].strict_force && flushes[id].force_may[link] &&
          older_read_pending(link, q, flushes[id].t_xfer, flushes[id].t_ack)) begin
        wanted_must = 1'b1;
      end
      if (flushes[id].lo_overlap[link]) any_overlap = 1'b1;
      if (flushes[id].lo_cover[link]) any_cover = 1'b1;

      if (!stable) begin
        error_possible = 1'b1;
        read_possible = 1'b1;
      end else if (link_en_model[link]) begin
        if (wanted_may && queued_may[link]) read_possible = 1'b1;
        if (status[link] && !wanted_may) begin
          fail($sformatf("%s read link %0d, whose interval is clean or outside the range", name, link));
        end
        if (status[link] && !(flushes[id].hi_overlap[link] | flushes[id].force_may[link] |
                              flushes[id].parity_may[link] | flushes[id].ecc_may[link/2])) begin
          stat_late_merge_reads++;
          if (flushes[id].late_saturated[link]) stat_late_saturated_reads++;
        end
        if (status[link] && flushes[id].unread_restore[link]) stat_unread_restore_reads++;
        // A timed-out FLUSH can be acknowledged before its read leaves
        if (!status[link] && wanted_must && status[4] && queued_may[link]) begin
          late_reads_required[link * QUEUES + q]++;
        end else if (!status[link] && wanted_must) begin
          fail($sformatf("%s did not read link %0d, which it must read", name, link));
        end
      end else begin
        if (status[link]) fail($sformatf("%s reports a read on disabled link %0d", name, link));
        if (wanted_must) error_required = 1'b1;
        if (wanted_may) error_possible = 1'b1;
      end
      if (error_cpl_edge[link] >= flushes[id].t_xfer) error_possible = 1'b1;
    end

    if (status[5] && !error_possible) fail($sformatf("%s reports an error with no failed read", name));
    if (!status[5] && error_required) fail($sformatf("%s skipped a disabled link without the error bit", name));
    if (status[4] && flushes[id].t_ack - flushes[id].t_xfer < flushes[id].timeout_cycles) begin
      fail($sformatf("%s timed out after %0d cycles, before TIMEOUT %0d", name,
                     flushes[id].t_ack - flushes[id].t_xfer, flushes[id].timeout_cycles));
    end
    // A read still queued behind a low read_ready at the timeout sets the
    // timeout bit, and transfers only after the acknowledgment
    if (status[4] && status[3:0] == 0 && !read_possible) fail($sformatf("%s timed out without a read", name));
    if (status[6] && flushes[id].ecc_may == 0) fail($sformatf("%s reports ECC with no error injected", name));
    if (((status ^ flushes[id].expect_value) & flushes[id].expect_mask) != 0) begin
      fail($sformatf("%s expected status %02h under mask %02h", name,
                     flushes[id].expect_value, flushes[id].expect_mask));
    end

    if (status[6:4] == 0) begin
      check_proof(id, name);
    end

    // Failed reads restore the range. So do reads that set no read bit: a
    // request withdrawn by a link disable, and one still queued at the
    // timeout, which may transfer after this acknowledgment.
    if (status[5:4] != 0 || status[6]) begin
      for (int link = 0; link < LINKS; link++) begin
        int index = link * QUEUES + q;
        bit unread = !status[link] && may_read[link] &&
                     ((status[4] && queued_may[link]) || (status[5] && withdraw_may[link]));
        if (status[link] || status[6] || unread) begin
          if (flushes[id].whole || status[6]) hi_kind[index] = ALL;
          else interval_merge(hi_kind[index], hi_first[index], hi_last[index],
                              flushes[id].first, flushes[id].last);
        end
        if (unread && !status[6]) begin
          hi_unread_restore[index] = 1'b1;
          stat_unread_restores++;
        end
        if (!status[link] && status[4] && may_read[link] && queued_may[link] && link_en_model[link]) begin
          late_reads_allowed[index]++;
        end
      end
    end

    for (int link = 0; link < LINKS; link++) begin
      if (status[link]) read_bits_acked[link * QUEUES + q]++;
      // A proven read after the last parity error clears the flag
      if (status[link] && status[6:4] == 0 && parity_last[link] >= 0 &&
          flushes[id].t_xfer > parity_last[link] && parity_cleared_ack[link] < 0) begin
        parity_cleared_ack[link] = flushes[id].t_ack;
      end
    end

    if (status[3:0] == 0) stat_read_nothing++;
    if (any_cover) stat_cleared++;
    else if (any_overlap) stat_partial++;
  endfunction

  // The key property: a proven acknowledgment comes only after every write
  // reported before the FLUSH in its range has been pushed by a read that was
  // transferred after the write and completed without error.
  function automatic void check_proof(int id, string name);
    int q = flushes[id].queue;
    for (int link = 0; link < LINKS; link++) begin
      int bound = (proof_edge[link] <= flushes[id].t_ack) ? proof_value[link] : proof_before[link];
      int prune = (proof_edge[link] < edge_count) ? proof_value[link] : proof_before[link];
      while (unproven[link].size() > 0 && unproven[link][0].edge_number < prune) begin
        void'(unproven[link].pop_front());
      end
      foreach (unproven[link][i]) begin
        written_t w = unproven[link][i];
        if (w.edge_number > flushes[id].t_xfer) break;
        if (w.queue == q && w.edge_number >= bound &&
            (flushes[id].whole || (w.first <= flushes[id].last && flushes[id].first <= w.last))) begin
          fail($sformatf("%s acknowledged as proven while the link %0d write of pages %0d..%0d at edge %0d is unproven",
                         name, link, w.first, w.last, w.edge_number));
          break;
        end
      end
    end

    // Each read that the status names has completed before the acknowledgment
    for (int link = 0; link < LINKS; link++) begin
      int candidate = -1;
      if (!flushes[id].status[link]) continue;
      for (int i = read_count - 1; i >= 0; i--) begin
        if (reads[i].t_xfer <= flushes[id].t_xfer) break;
        if (reads[i].link == link && reads[i].queue == q && !reads[i].stale && !reads[i].claimed &&
            reads[i].completed && !reads[i].error && reads[i].t_cpl <= flushes[id].t_ack) begin
          candidate = i;
        end
      end
      if (candidate < 0) begin
        fail($sformatf("%s acknowledged before its read on link %0d completed", name, link));
      end else begin
        reads[candidate].claimed = 1'b1;
      end
    end
  endfunction

  // ===========================================================================
  // Core reset in the model
  // ===========================================================================

  function automatic void model_core_reset();
    foreach (open_list[i]) flushes[open_list[i]].doomed = 1'b1;
    open_list.delete();
    for (int q = 0; q < QUEUES; q++) open_flushes[q].delete();
    for (int t = 0; t < TAGS; t++) tag_flushes[t].delete();
    for (int link = 0; link < LINKS; link++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (outstanding[link][c] >= 0) reads[outstanding[link][c]].stale = 1'b1;
        outstanding[link][c] = -1;
      end
      read_sequence[link] = 0;
      parity_last[link] = -1;
      parity_cleared_ack[link] = -1;
      parity_expected[link] = 0;
      link_en_edge[link] = -1000;
      withdraw_until[link] = edge_count + 8;
    end
    model_clear_all();
    for (int i = 0; i < QUEUES*2; i++) ecc_risk[i] = 1'b0;
    sequence_resync = '0;
    link_disturbed = '0;
    stray_expected = 0;
    corrected_expected = 0;
    uncorrected_expected = 0;
    corrected_slack = 0;
    uncorrected_slack = 0;
    link_en_model = 4'hF;
    flush_en_model = 1'b0;
    flush_en_pending = 1'b0;
    timeout_model = TIMEOUT_RESET;
    read_shown = '0;
    ack_shown = 1'b0;
  endfunction

  // ===========================================================================
  // Cycle engine
  // ===========================================================================

  // Inputs change and handshakes are judged at the falling edge of clk, half
  // a cycle away from the edge that samples them. Every output is
  // registered, so what is seen here is what the next rising edge samples.
  function automatic bit sink_ready(int mode);
    case (mode)
      0: return 1'b1;
      1: return chance(50);
      default: return 1'b0;
    endcase
  endfunction

  always @(negedge clk) begin
    int next_edge;
    int id;
    next_edge = edge_count + 1;

    // Record sources
    for (int link = 0; link < LINKS; link++) begin
      if (record_fifo[link].size() > 0 && !record_hold[link] && next_edge >= record_offer_edge[link]) begin
        record_valid[link] = 1'b1;
        record_data[link] = encode_record(record_fifo[link][0]);
      end else begin
        record_valid[link] = 1'b0;
        record_data[link] = '0;
      end
    end

    // Sinks and completion sources
    for (int link = 0; link < LINKS; link++) begin
      read_ready[link] = sink_ready(read_ready_mode[link]);
      if (completion_fifo[link].size() > 0 && completion_fifo[link][0].due <= next_edge) begin
        cpl_valid[link] = 1'b1;
        cpl_data[link] = {completion_fifo[link][0].context_id, completion_fifo[link][0].error};
      end else begin
        cpl_valid[link] = 1'b0;
        cpl_data[link] = '0;
      end
    end
    flush_ack_ready = sink_ready(ack_ready_mode);

    // A FLUSH held for an acknowledgment goes out a set number of edges
    // after that acknowledgment transfers
    if (offer_after_tag >= 0 && flush_ack_valid && flush_ack_ready &&
        int'(flush_ack_data[15:7]) == offer_after_tag) begin
      offer_edge = next_edge + offer_gap;
      offer_after_tag = -1;
    end

    // FLUSH source
    if (flush_fifo.size() > 0 && !flush_hold && offer_after_tag < 0 && next_edge >= offer_edge) begin
      id = flush_fifo[0];
      flush_req_valid = 1'b1;
      flush_req_data = {9'(flushes[id].tag), 11'(flushes[id].queue), 18'(flushes[id].start),
                        10'(flushes[id].pages_minus_one)};
    end else begin
      flush_req_valid = 1'b0;
      flush_req_data = '0;
    end

    // Core reset in the model, once the design has taken it
    if (core_reset_pending && edge_count >= rst_assert_edge + RESET_SETTLE) begin
      core_reset_pending = 1'b0;
      model_core_reset();
    end

    if (monitor_enabled) begin
      check_reset_outputs();

      // Acknowledgments, loaded at the last edge
      if (flush_ack_valid) begin
        if (!ack_shown) begin
          ack_shown = 1'b1;
          ack_shown_data = flush_ack_data;
          on_ack(flush_ack_data, edge_count);
        end else if (flush_ack_data !== ack_shown_data) begin
          fail("flush_ack_data changed while waiting for flush_ack_ready");
        end
        if (flush_ack_ready) ack_shown = 1'b0;
      end else if (ack_shown) begin
        if (rst_n && !in_core_reset) fail("flush_ack_valid fell before its transfer");
        ack_shown = 1'b0;
      end

      // Ordering reads
      if (probe_edge >= 0 && probe_result < 0 && read_valid != 0) begin
        probe_result = edge_count - probe_edge;
      end
      for (int link = 0; link < LINKS; link++) begin
        if (read_valid[link]) begin
          if (!read_ready[link]) read_held_edge[link] = next_edge;
          if (read_shown[link] && read_data[link] !== read_shown_data[link] && edge_count > withdraw_until[link]) begin
            fail($sformatf("link%0d_read_data changed while waiting for read_ready", link));
          end
          read_shown[link] = 1'b1;
          read_shown_data[link] = read_data[link];
          if (read_ready[link]) begin
            on_read(link, read_data[link], next_edge);
            read_shown[link] = 1'b0;
          end
        end else if (read_shown[link]) begin
          if (rst_n && !in_core_reset && edge_count > withdraw_until[link]) begin
            fail($sformatf("link%0d_read_valid fell before its transfer", link));
          end
          read_shown[link] = 1'b0;
        end
      end

      // Records, then the FLUSH that observes records of its own edge
      for (int link = 0; link < LINKS; link++) begin
        if (record_ready[link] && first_ready_edge[link] < 0) first_ready_edge[link] = next_edge;
        if (record_valid[link] && !record_ready[link]) record_stalls[link]++;
        if (record_valid[link] && record_ready[link]) begin
          on_record(link, record_fifo[link].pop_front(), next_edge);
        end
      end
      if (flush_req_valid && flush_req_ready) begin
        on_flush(flush_fifo.pop_front(), next_edge);
      end

      for (int link = 0; link < LINKS; link++) begin
        if (cpl_valid[link] && cpl_ready[link]) begin
          on_completion(link, completion_fifo[link].pop_front(), next_edge);
        end
      end
    end
  end

  // While rst_n is asserted and until the sweep has ended, no core port is
  // ready and no core output is valid. The FLUSH port stays closed through
  // the drain and while FLUSH_EN is clear.
  function automatic void check_reset_outputs();
    bit quiet = (!rst_n && edge_count >= rst_assert_edge + RESET_SETTLE) ||
                (rst_n && edge_count < rst_release_edge + SWEEP_CYCLES);
    if (quiet) begin
      if (record_ready != 0 || read_valid != 0 || cpl_ready != 0 || flush_req_ready || flush_ack_valid) begin
        fail($sformatf("core port active in reset or sweep (record_ready %b read_valid %b cpl_ready %b flush_req_ready %b flush_ack_valid %b)",
                       record_ready, read_valid, cpl_ready, flush_req_ready, flush_ack_valid));
      end
    end
    if (flush_req_ready && !quiet) begin
      if (edge_count < rst_release_edge + SWEEP_CYCLES + TIMEOUT_RESET) begin
        fail("flush_req_ready high during the drain");
      end else if (!flush_en_model && !flush_en_pending) begin
        fail("flush_req_ready high while CTRL.FLUSH_EN is clear");
      end
    end
  endfunction

  // ===========================================================================
  // APB
  // ===========================================================================

  // Register writes take effect in the model when the access completes
  function automatic void register_written(logic [11:0] addr, logic [31:0] data);
    case (addr)
      ADDR_CTRL: begin
        for (int link = 0; link < LINKS; link++) begin
          if (data[link] != link_en_model[link] || link_en_edge[link] > edge_count) begin
            link_en_edge[link] = edge_count;
            link_disturbed[link] = 1'b1;
            sequence_resync[link] = 1'b1;
            withdraw_until[link] = edge_count + 24;
            $display("bench: link %0d %s at edge %0d", link, data[link] ? "enabled" : "disabled", edge_count);
          end
        end
        link_en_model = data[3:0];
        if (data[4] && !flush_en_model) begin
          // The link controllers have discarded reads from before the reset
          for (int link = 0; link < LINKS; link++) begin
            for (int i = completion_fifo[link].size() - 1; i >= 0; i--) begin
              int r = completion_fifo[link][i].read_index;
              if (r >= 0 && reads[r].stale) completion_fifo[link].delete(i);
            end
          end
        end
        flush_en_model = data[4];
        flush_en_pending = 1'b0;
      end
      ADDR_TIMEOUT: timeout_model = int'(data[15:0]);
      ADDR_PARITY_ERRORS: for (int link = 0; link < LINKS; link++) parity_expected[link] = 0;
      ADDR_STRAY_COMPLETIONS: stray_expected = 0;
      ADDR_ECC_CORRECTED: begin
        corrected_expected = 0;
        corrected_slack = 0;
      end
      ADDR_ECC_UNCORRECTED: begin
        uncorrected_expected = 0;
        uncorrected_slack = 0;
      end
      default: ;
    endcase
  endfunction

  // The core can act on a write before the access completes on APB, so
  // the checks that depend on it are relaxed from the start of the access.
  function automatic void register_write_started(logic [11:0] addr, logic [31:0] data);
    if (addr != ADDR_CTRL) return;
    for (int link = 0; link < LINKS; link++) begin
      if (data[link] != link_en_model[link]) begin
        link_en_edge[link] = edge_count + 100000;
        withdraw_until[link] = edge_count + 100000;
      end
      // Software tells the controller first, so it drops its reads now
      if (!data[link] && link_en_model[link]) begin
        link_en_model[link] = 1'b0;
        link_controller_discard(link);
      end
    end
    if (data[4]) flush_en_pending = 1'b1;
  endfunction

  // The link controller drops every read that it holds when its link is
  // disabled.
  function automatic void link_controller_discard(int link);
    for (int i = completion_fifo[link].size() - 1; i >= 0; i--) begin
      if (completion_fifo[link][i].read_index >= 0) completion_fifo[link].delete(i);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      int r = outstanding[link][c];
      if (r >= 0) begin
        reads[r].discarded = 1'b1;
        outstanding_count[link * QUEUES + reads[r].queue]--;
        outstanding[link][c] = -1;
      end
    end
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited = 0;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    apb_start_edge = edge_count;
    if (write) register_write_started(addr, wdata);
    @(negedge pclk);
    apb_enable = 1'b1;
    while (apb_ready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("APB access to %03h never completed", addr));
        break;
      end
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    if ((!presetn && pclk_count >= presetn_assert_pclk + 3) || (!rst_n && pclk_count >= rst_assert_pclk + 3)) begin
      fail($sformatf("APB access to %03h completed while a reset was asserted", addr));
    end
    @(posedge pclk);
    apb_done_edge = edge_count;
    apb_done_time = $realtime;
    if (write && !slverr) register_written(addr, wdata);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic register_write_check(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, addr, data, rdata, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB write of %03h: slverr %b, expected %b", addr, slverr, expect_error));
    end
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] data);
    register_write_check(addr, data, 1'b0);
  endtask

  task automatic register_read_check(input logic [11:0] addr, output logic [31:0] data, input bit expect_error);
    logic slverr;
    apb_access(1'b0, addr, '0, data, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB read of %03h: slverr %b, expected %b", addr, slverr, expect_error));
    end
  endtask

  task automatic register_read(input logic [11:0] addr, output logic [31:0] data);
    register_read_check(addr, data, 1'b0);
  endtask

  task automatic register_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    register_read(addr, data);
    if (data !== value) fail($sformatf("%s reads %0h, expected %0h", what, data, value));
  endtask

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void send_record(int link, int q, int start, int pages_minus_one, bit bad);
    record_t r;
    r.queue = 11'(q);
    r.start = 18'(start);
    r.pages_minus_one = 10'(pages_minus_one);
    r.bad_parity = bad;
    record_fifo[link].push_back(r);
  endfunction

  function automatic int free_tag();
    for (int i = 0; i < TAGS; i++) begin
      int t = (next_tag_value + i) % TAGS;
      if (tag_flushes[t].size() == 0 && !tag_queued[t]) begin
        next_tag_value = (t + 1) % TAGS;
        return t;
      end
    end
    return next_tag_value;
  endfunction

  function automatic int send_flush_tagged(int tag, int q, int start, int pages_minus_one,
                                           int expect_value, int expect_mask);
    int id = flush_count;
    if (flush_count >= MAX_FLUSHES - 1) begin
      fail("bench FLUSH table full");
      return 0;
    end
    flush_count++;
    flushes[id].tag = tag;
    flushes[id].queue = q;
    flushes[id].start = start;
    flushes[id].pages_minus_one = pages_minus_one;
    flushes[id].whole = pages_minus_one == WHOLE;
    flushes[id].first = start;
    flushes[id].last = start + pages_minus_one;
    flushes[id].expect_value = 7'(expect_value);
    flushes[id].expect_mask = 7'(expect_mask);
    flushes[id].transferred = 1'b0;
    flushes[id].acked = 1'b0;
    flushes[id].doomed = 1'b0;
    flushes[id].late_overlap = '0;
    flushes[id].late_saturated = '0;
    flushes[id].unread_restore = '0;
    flushes[id].t_ack = -1;
    tag_queued[tag] = 1'b1;
    flush_fifo.push_back(id);
    return id;
  endfunction

  function automatic int send_flush(int q, int start, int pages_minus_one, int expect_value, int expect_mask);
    return send_flush_tagged(free_tag(), q, start, pages_minus_one, expect_value, expect_mask);
  endfunction

  task automatic wait_flush(int id, int limit);
    int waited = 0;
    while (!flushes[id].acked && !flushes[id].doomed) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("FLUSH tag %0d queue %0d not acknowledged within %0d cycles",
                       flushes[id].tag, flushes[id].queue, limit));
        break;
      end
    end
  endtask

  function automatic void set_reply(int link, int mode, int delay);
    reply_mode[link] = mode;
    reply_delay[link] = delay < 1 ? 1 : delay;
  endfunction

  function automatic void set_reply_all(int mode, int delay);
    for (int link = 0; link < LINKS; link++) set_reply(link, mode, delay);
  endfunction

  function automatic void inject_completion(int link, int context_id, bit error);
    completion_t c;
    c.due = edge_count + 1;
    c.read_index = -1;
    c.context_id = 7'(context_id);
    c.error = error;
    completion_insert(link, c);
  endfunction

  function automatic bit traffic_idle();
    if (flush_fifo.size() != 0 || open_list.size() != 0) return 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      if (record_fifo[link].size() != 0 || completion_fifo[link].size() != 0) return 1'b0;
      if (read_valid[link]) return 1'b0;
    end
    return !flush_ack_valid;
  endfunction

  task automatic wait_idle(int limit);
    int waited = 0;
    while (!traffic_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (%0d FLUSHes open)", limit, open_list.size()));
        break;
      end
    end
    wait_cycles(4);
  endtask

  function automatic int reply_cycles_900ns();
    return int'(900.0 / clk_period_ns + 0.5);
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic assert_core_reset();
    rst_n = 1'b0;
    rst_assert_edge = edge_count;
    rst_assert_pclk = pclk_count;
    core_reset_pending = 1'b1;
    in_core_reset = 1'b1;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    rst_release_edge = edge_count;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    presetn_assert_pclk = pclk_count;
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
  endtask

  // Both resets for the given number of pclk cycles, released at a random
  // point of the core clock.
  task automatic reset_both(int pclk_cycles);
    assert_core_reset();
    assert_apb_reset();
    repeat (pclk_cycles) @(posedge pclk);
    #(0.05 * real'(random_range(0, 20)));
    release_apb_reset();
    #(0.05 * real'(random_range(0, 20)));
    release_core_reset();
  endtask

  task automatic wait_core_ready();
    int waited = 0;
    while (record_ready != 4'hF) begin
      @(posedge clk);
      waited++;
      if (waited > SWEEP_CYCLES + 200) begin
        fail("record ports not ready after the sweep");
        break;
      end
    end
    in_core_reset = 1'b0;
  endtask

  // Waits for the drain, then opens the FLUSH port
  task automatic open_flush_port(int timeout_value);
    logic [31:0] status;
    int polls = 0;
    wait_core_ready();
    while (edge_count < rst_release_edge + SWEEP_CYCLES + TIMEOUT_RESET) @(posedge clk);
    do begin
      register_read(ADDR_STATUS, status);
      polls++;
    end while (!status[1] && polls < 200);
    if (!status[1] || !status[0]) fail($sformatf("STATUS %0h after the drain", status));
    if (status[2]) fail("STATUS.FLUSH_OPEN set before FLUSH_EN");
    if (timeout_value != TIMEOUT_RESET) register_write(ADDR_TIMEOUT, 32'(timeout_value));
    register_write(ADDR_CTRL, 32'h1F);
    polls = 0;
    while (!flush_req_ready) begin
      @(posedge clk);
      polls++;
      if (polls > 200) begin
        fail("flush_req_ready low after FLUSH_EN");
        break;
      end
    end
  endtask

  task automatic start_up(int timeout_value);
    reset_both(4 + random_range(0, 3));
    monitor_enabled = 1'b1;
    open_flush_port(timeout_value);
  endtask

  // ===========================================================================
  // End of run
  // ===========================================================================

  task automatic final_checks();
    logic [31:0] value;
    wait_idle(30000);
    wait_cycles(20);
    register_read(ADDR_STRAY_COMPLETIONS, value);
    if (value !== 32'(stray_expected)) begin
      fail($sformatf("STRAY_COMPLETIONS %0d, expected %0d", value, stray_expected));
    end
    register_read(ADDR_ECC_CORRECTED, value);
    if (int'(value) < corrected_expected || int'(value) > corrected_expected + corrected_slack) begin
      fail($sformatf("ECC_CORRECTED %0d, expected %0d with %0d injections unread", value, corrected_expected, corrected_slack));
    end
    register_read(ADDR_ECC_UNCORRECTED, value);
    if (int'(value) < uncorrected_expected || int'(value) > uncorrected_expected + uncorrected_slack) begin
      fail($sformatf("ECC_UNCORRECTED %0d, expected %0d with %0d injections unread", value, uncorrected_expected, uncorrected_slack));
    end
    register_read(ADDR_PARITY_ERRORS, value);
    for (int link = 0; link < LINKS; link++) begin
      if (int'(value[8*link +: 8]) != parity_expected[link]) begin
        fail($sformatf("PARITY_ERRORS link %0d is %0d, expected %0d", link, value[8*link +: 8], parity_expected[link]));
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      if (tag_flushes[t].size() != 0) fail($sformatf("FLUSH tag %0d never acknowledged", t));
    end
    for (int link = 0; link < LINKS; link++) begin
      if (link_disturbed[link]) continue;
      for (int q = 0; q < QUEUES; q++) begin
        int index = link * QUEUES + q;
        if (reads_seen[index] < read_bits_acked[index] + late_reads_required[index] ||
            reads_seen[index] > read_bits_acked[index] + late_reads_allowed[index]) begin
          fail($sformatf("link %0d queue %0d: %0d reads against %0d acknowledged read bits, %0d to %0d more after a timeout",
                         link, q, reads_seen[index], read_bits_acked[index], late_reads_required[index],
                         late_reads_allowed[index]));
        end
      end
    end
  endtask

  // ===========================================================================
  // Run: lookup
  // ===========================================================================

  task automatic lookup_measure(int q, int start, int pages_minus_one, int expect_value, inout int worst);
    int id;
    wait_idle(4000);
    probe_armed = 1'b1;
    probe_result = -1;
    probe_edge = -1;
    id = send_flush(q, start, pages_minus_one, expect_value, 7'h7F);
    wait_flush(id, 4000);
    if (probe_result < 0) begin
      fail($sformatf("no read request seen for the FLUSH of queue %0d", q));
    end else begin
      if (probe_result > worst) worst = probe_result;
      if (probe_result > LOOKUP_LIMIT) begin
        fail($sformatf("lookup of queue %0d took %0d cycles", q, probe_result));
      end
    end
    probe_edge = -1;
  endtask

  task automatic run_lookup();
    int worst_bank [8];
    int worst = 0;
    start_up(TIMEOUT_RESET);
    strict_force = 1'b1;
    set_reply_all(0, 12);

    for (int bank = 0; bank < 8; bank++) begin
      int rows [3];
      worst_bank[bank] = 0;
      rows[0] = 0;
      rows[1] = 255;
      rows[2] = random_range(1, 254);
      for (int i = 0; i < 3; i++) begin
        int q = rows[i] * 8 + bank;
        int link = (bank + i) % LINKS;
        int start = random_range(0, 200000);

        // Every interval is all-dirty after the sweep
        lookup_measure(q, 0, WHOLE, 7'h0F, worst_bank[bank]);

        send_record(link, q, start, 3, 1'b0);
        wait_cycles(20);
        lookup_measure(q, start, 3, 1 << link, worst_bank[bank]);
      end
    end

    for (int bank = 0; bank < 8; bank++) begin
      $display("FIGURE lookup_cycles_bank%0d %0d", bank, worst_bank[bank]);
      if (worst_bank[bank] > worst) worst = worst_bank[bank];
    end
    $display("FIGURE lookup_cycles %0d", worst);
    final_checks();
  endtask

  // ===========================================================================
  // Run: throughput
  // ===========================================================================

  task automatic run_throughput();
    int delay = reply_cycles_900ns();
    int warm_edge;
    int first_id = -1;
    int window_flushes = 512;
    int last_id;
    int cycles;
    int records;
    bit running = 1'b1;

    start_up(TIMEOUT_RESET);
    strict_force = 1'b1;
    set_reply_all(0, delay);
    warm_edge = edge_count + 1500;

    fork
      begin
        while (running) begin
          for (int link = 0; link < LINKS; link++) begin
            while (record_fifo[link].size() < 3) begin
              send_record(link, random_range(0, QUEUES - 1), random_range(0, 250000), random_range(0, 15), 1'b0);
            end
          end
          @(posedge clk);
        end
      end
      begin
        while (running) begin
          int pages = chance(25) ? WHOLE : random_range(0, 63);
          int id = send_flush(random_range(0, QUEUES - 1), random_range(0, 250000), pages, 0, 0);
          if (first_id < 0 && edge_count >= warm_edge) first_id = id;
          wait_cycles(8);
        end
      end
      begin
        while (first_id < 0) @(posedge clk);
        last_id = first_id + window_flushes;
        while (last_id >= flush_count || !flushes[last_id].transferred) begin
          @(posedge clk);
          if (edge_count > warm_edge + 40000) begin
            fail("FLUSH window did not complete");
            break;
          end
        end
        running = 1'b0;
      end
    join

    for (int link = 0; link < LINKS; link++) record_fifo[link].delete();
    if (flushes[last_id].transferred) begin
      cycles = flushes[last_id].t_xfer - flushes[first_id].t_xfer;
      records = flushes[last_id].records_before - flushes[first_id].records_before;
      $display("throughput window: edges %0d to %0d, %0d records, %0d FLUSHes",
               flushes[first_id].t_xfer, flushes[last_id].t_xfer, records, window_flushes);
      $display("FIGURE records_per_cycle %0.3f", real'(records) / real'(cycles));
      $display("FIGURE cycles_per_flush %0.3f", real'(cycles) / real'(window_flushes));
    end
    final_checks();
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic run_workload();
    int delay = reply_cycles_900ns();
    int working [96];
    int page_next [96];
    int stream_slot [LINKS];
    int stream_left [LINKS];
    int recent [8];
    int load_cycles = 6000;
    real load_start_ns;
    real load_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    bit running = 1'b1;

    start_up(TIMEOUT_RESET);
    strict_force = 1'b1;
    set_reply_all(0, delay);

    for (int i = 0; i < 96; i++) begin
      bit fresh;
      do begin
        working[i] = random_range(0, QUEUES - 1);
        fresh = 1'b1;
        for (int j = 0; j < i; j++) if (working[j] == working[i]) fresh = 1'b0;
      end while (!fresh);
      page_next[i] = random_range(0, 100000);
    end
    for (int i = 0; i < 8; i++) recent[i] = i;
    for (int link = 0; link < LINKS; link++) stream_left[link] = 0;

    // Whole-queue FLUSHes clean the working set after the sweep
    load_start_ns = $realtime;
    foreach (working[i]) begin
      void'(send_flush(working[i], 0, WHOLE, 0, 0));
      wait_cycles(8);
    end

    fork
      begin
        while (running) begin
          for (int link = 0; link < LINKS; link++) begin
            if (chance(50)) begin
              int slot;
              int pages;
              if (stream_left[link] == 0) begin
                stream_slot[link] = chance(90) ? random_range(0, 15) : random_range(16, 95);
                stream_left[link] = random_range(16, 64);
                for (int i = 7; i > 0; i--) recent[i] = recent[i-1];
                recent[0] = stream_slot[link];
              end
              slot = stream_slot[link];
              pages = random_range(0, 3);
              send_record(link, working[slot], page_next[slot], pages, 1'b0);
              page_next[slot] += pages + 1;
              if (page_next[slot] > 250000) page_next[slot] = 0;
              stream_left[link]--;
            end
          end
          @(posedge clk);
        end
      end
      begin
        while (running) begin
          int slot;
          int start;
          int pages;
          if (chance(50)) begin
            slot = recent[random_range(0, 7)];
            case (random_range(0, 4))
              0: begin start = 0; pages = WHOLE; end
              1, 2: begin start = page_next[slot] - 96; pages = 95; end
              default: begin start = page_next[slot] - random_range(24, 64); pages = random_range(7, 23); end
            endcase
          end else begin
            slot = random_range(0, 95);
            start = page_next[slot] - random_range(0, 32);
            pages = random_range(0, 31);
          end
          if (start < 0) start = 0;
          void'(send_flush(working[slot], start, pages, 0, 0));
          wait_cycles(8);
        end
      end
      begin
        wait_cycles(load_cycles);
        running = 1'b0;
      end
    join

    load_end_ns = $realtime;
    wait_idle(20000);
    wait_cycles(50);
    idle_start_ns = $realtime;
    wait_cycles(2000);
    idle_end_ns = $realtime;

    $display("workload: %0d FLUSHes, %0d read nothing, %0d cleared an interval, %0d overlapped without cover",
             flushes_transferred, stat_read_nothing, stat_cleared, stat_partial);
    if (stat_read_nothing == 0 || stat_cleared == 0 || stat_partial == 0) begin
      fail("workload did not exercise empty, clearing and partial FLUSHes");
    end
    $display("FIGURE load_start_ns %0d", $rtoi(load_start_ns + 1000.0));
    $display("FIGURE load_end_ns %0d", $rtoi(load_end_ns));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end_ns));
    final_checks();
  endtask

  // ===========================================================================
  // Directed tasks
  // ===========================================================================

  // A whole-queue FLUSH cleans every enabled link of the queue
  task automatic clean_queue(int q);
    int id = send_flush(q, 0, WHOLE, 0, STATUS_TIMEOUT | STATUS_ERROR | STATUS_ECC);
    wait_flush(id, 6000);
  endtask

  task automatic flush_and_wait(int q, int start, int pages_minus_one, int expect_value, int expect_mask);
    int id = send_flush(q, start, pages_minus_one, expect_value, expect_mask);
    wait_flush(id, 6000);
  endtask

  function automatic int queue_in_bank(int bank, int row);
    return row * 8 + bank;
  endfunction

  // Background traffic for the directed runs
  bit       background_on = 1'b0;
  int       background_record_percent = 50;
  int       background_flush_interval = 8;
  int       background_queue_low = 1024;
  int       background_queue_high = 2047;
  int       background_bad_percent = 0;

  task automatic background_traffic();
    int countdown = 0;
    while (!finishing) begin
      if (background_on) begin
        for (int link = 0; link < LINKS; link++) begin
          if (record_fifo[link].size() < 4 && chance(background_record_percent)) begin
            send_record(link, random_range(background_queue_low, background_queue_high),
                        random_range(0, 4000), random_range(0, 15), chance(background_bad_percent));
          end
        end
        if (countdown <= 0) begin
          if (flush_fifo.size() < 16) begin
            int pages = chance(20) ? WHOLE : random_range(0, 300);
            void'(send_flush(random_range(background_queue_low, background_queue_high),
                             random_range(0, 4000), pages, 0, 0));
          end
          countdown = background_flush_interval;
        end
        countdown--;
      end
      @(posedge clk);
    end
  endtask

  // ===========================================================================
  // Run: ordering
  // ===========================================================================

  // Records 0 to 4 cycles before the FLUSH and in its own cycle must be seen.
  // Records after it may be seen, which the interval model allows.
  task automatic ordering_records_before_flush();
    int q = 40;
    for (int link = 0; link < LINKS; link++) begin
      for (int bad = 0; bad < 2; bad++) begin
        for (int gap = -4; gap <= 4; gap++) begin
          int start = random_range(0, 200000);
          int id;
          int record_edge;
          q = (q + 37) % 1024;
          clean_queue(q);
          wait_idle(4000);
          if (gap >= 0) begin
            send_record(link, q, start, 3, bad[0]);
            wait_cycles(gap);
            id = send_flush(q, start, 3, 1 << link, 7'h7F);
          end else begin
            id = send_flush(q, start, 3, 0, 7'h7F & ~(1 << link));
            wait_cycles(-gap);
            send_record(link, q, start, 3, bad[0]);
          end
          wait_flush(id, 4000);
          wait_idle(4000);
          record_edge = last_record_edge[link];
          if (flushes[id].t_xfer - record_edge != gap) begin
            fail($sformatf("stimulus: record at edge %0d and FLUSH at edge %0d, wanted %0d apart",
                           record_edge, flushes[id].t_xfer, gap));
          end
          // A dropped record after the FLUSH leaves the flag set
          if (gap < 0 && bad) clean_queue(q);
        end
      end
    end
  endtask

  // Records 1 to 4 edges after the FLUSH whose own pages miss its range,
  // but whose merge with the interval meets it, by the merged extent or by
  // saturation to all-dirty. The FLUSH waits in the port register behind an
  // earlier FLUSH whose lookup is held by records of the other link of the
  // half, so the later record is transferred before the FLUSH takes its
  // context and the lookup observes it. It may then read the link (section
  // 7.1 of the interface specification).
  task automatic ordering_late_merge();
    int q = 1600;
    for (int saturate = 0; saturate < 2; saturate++) begin
      for (int gap = 1; gap <= 4; gap++) begin
        for (int link = 0; link < LINKS; link++) begin
          int other = link ^ 1;
          int q_held = 1700 + 8 * gap + link;
          int start = random_range(0, 200000);
          int late_start = start + (saturate ? 1100 : 700);
          int held_id;
          int id;
          q++;
          if (q % 8 == q_held % 8) q++;
          clean_queue(q);
          send_record(link, q, start, 3, 1'b0);
          wait_cycles(20);
          wait_idle(4000);
          for (int i = 0; i < 12; i++) begin
            send_record(other, (q_held + 8 * (1 + i)) % QUEUES, random_range(0, 200000), 0, 1'b0);
          end
          wait_cycles(3);
          held_id = send_flush(q_held, 0, 0, 0, 0);
          id = send_flush(q, start + 600, 3, 0, 7'h7F & ~(1 << link));
          while (!flushes[id].transferred) @(posedge clk);
          record_offer_edge[link] = flushes[id].t_xfer + gap;
          send_record(link, q, late_start, 0, 1'b0);
          wait_flush(id, 4000);
          record_offer_edge[link] = 0;
          wait_flush(held_id, 4000);
          wait_idle(4000);
          if (last_record_edge[link] - flushes[id].t_xfer != gap) begin
            fail($sformatf("stimulus: record at edge %0d and FLUSH at edge %0d, wanted %0d apart",
                           last_record_edge[link], flushes[id].t_xfer, gap));
          end
        end
      end
    end
    $display("ordering: %0d reads met the range only through a later record's merge, %0d of them through its saturation",
             stat_late_merge_reads, stat_late_saturated_reads);
  endtask

  // Two FLUSHes of one queue. The second must read the link on which the
  // first still has its read pending, and may read links of halves that
  // the first has not reported yet.
  task automatic ordering_flush_pairs();
    int q = 300;
    int pair_distances [$];
    set_reply_all(0, 60);
    for (int gap = 0; gap <= 10; gap++) begin
      int start = random_range(0, 200000);
      int first_id;
      int second_id;
      q += 11;
      clean_queue(q);
      send_record(0, q, start, 7, 1'b0);
      wait_cycles(30);
      first_id = send_flush(q, start, 7, 7'h01, 7'h7F);
      wait_cycles(gap + 1);
      second_id = send_flush(q, start, 7, 7'h01, 7'h71);
      wait_flush(first_id, 4000);
      wait_flush(second_id, 4000);

      // Past the lookup bound the first FLUSH has reported both halves
      begin
        int distance = flushes[second_id].t_xfer - flushes[first_id].t_xfer;
        pair_distances.push_back(distance);
        if (distance > LOOKUP_LIMIT + 2 && flushes[second_id].status != 7'h01) begin
          fail($sformatf("FLUSH %0d cycles after another of queue %0d has status %02h, expected 01",
                         distance, q, flushes[second_id].status));
        end
      end
      wait_idle(4000);
      flush_and_wait(q, start, 7, 0, 7'h7F);
    end

    // Across a restore of link 1
    for (int variant = 0; variant < 2; variant++) begin
      int start = random_range(0, 200000);
      int first_id;
      int second_id;
      int reads_before;
      q += 11;
      clean_queue(q);
      send_record(1, q, start, 7, 1'b0);
      wait_cycles(30);
      set_reply(1, 1, 40);
      reads_before = reads_total[1];
      first_id = send_flush(q, start, 7, 7'h22, 7'h7F);
      while (reads_total[1] == reads_before) @(posedge clk);
      set_reply(1, 0, 40);
      if (variant == 0) begin
        second_id = send_flush(q, start, 7, 7'h02, 7'h72);
        wait_flush(first_id, 4000);
      end else begin
        wait_flush(first_id, 4000);
        second_id = send_flush(q, start, 7, 7'h02, 7'h7F);
      end
      wait_flush(second_id, 4000);
      wait_idle(4000);
      flush_and_wait(q, start, 7, variant == 0 ? 7'h02 : 7'h00, variant == 0 ? 7'h72 : 7'h7F);
      flush_and_wait(q, start, 7, 7'h00, 7'h7F);
    end
    $display("ordering: FLUSH pairs transferred %p cycles apart", pair_distances);
    set_reply_all(0, 16);
  endtask

  // Bursts of 64 records to one queue must be merged with record_ready high.
  // A half takes one record a cycle, so two links of one half send every
  // other cycle and links of different halves send every cycle.
  task automatic ordering_bursts();
    int q = 777;
    int plans [5][3] = '{'{0, 0, 1}, '{3, 3, 1}, '{0, 1, 2}, '{2, 3, 2}, '{1, 2, 1}};
    for (int variant = 0; variant < 5; variant++) begin
      int start = random_range(0, 200000);
      int first_link = plans[variant][0];
      int second_link = plans[variant][1];
      int interval = plans[variant][2];
      int expected = (1 << first_link) | (1 << second_link);
      int records_before [LINKS];
      int stalls_before [LINKS];
      q += 8;
      clean_queue(q);
      wait_idle(4000);
      for (int link = 0; link < LINKS; link++) begin
        records_before[link] = link_records[link];
        stalls_before[link] = record_stalls[link];
      end
      for (int i = 0; i < 64; i++) begin
        send_record(first_link, q, start + i, 0, 1'b0);
        if (second_link != first_link) send_record(second_link, q, start + 63 - i, 0, 1'b0);
        wait_cycles(interval);
      end
      wait_cycles(20);
      foreach (records_before[link]) begin
        int sent = (link == first_link || link == second_link) ? 64 : 0;
        if (link_records[link] - records_before[link] != sent) begin
          fail($sformatf("burst: link %0d took %0d of %0d records", link, link_records[link] - records_before[link], sent));
        end
        if (record_stalls[link] != stalls_before[link]) begin
          fail($sformatf("burst to queue %0d on links %0d and %0d: link %0d record_ready low for %0d cycles",
                         q, first_link, second_link, link, record_stalls[link] - stalls_before[link]));
        end
      end
      flush_and_wait(q, start + 64, 36, 7'h00, 7'h7F);
      flush_and_wait(q, start, 62, expected, 7'h7F);
      flush_and_wait(q, start, 63, expected, 7'h7F);
      flush_and_wait(q, start, 63, 7'h00, 7'h7F);
    end
  endtask

  // Where requests meet on one queue, bank or context
  task automatic ordering_collisions();
    int q = 1500;
    int ids [4];
    int first_read [LINKS];

    // Records of two links to one queue stay apart
    clean_queue(q);
    send_record(0, q, 1000, 9, 1'b0);
    send_record(2, q, 5000, 9, 1'b0);
    wait_cycles(30);
    flush_and_wait(q, 1000, 9, 7'h01, 7'h7F);
    flush_and_wait(q, 5000, 9, 7'h04, 7'h7F);

    // Two completions of one context in the same cycle
    send_record(1, q, 7000, 1, 1'b0);
    send_record(3, q, 7000, 1, 1'b0);
    wait_cycles(30);
    flush_and_wait(q, 7000, 1, 7'h0A, 7'h7F);

    // FLUSHes to one bank leave their reads in arrival order
    for (int i = 0; i < 4; i++) begin
      clean_queue(queue_in_bank(3, 10 + i));
      send_record(i, queue_in_bank(3, 10 + i), 300, 0, 1'b0);
      send_record((i + 1) % LINKS, queue_in_bank(3, 10 + i), 300, 0, 1'b0);
    end
    wait_cycles(30);
    wait_idle(4000);
    for (int link = 0; link < LINKS; link++) begin
      read_ready_mode[link] = 2;
      first_read[link] = read_count;
    end
    for (int i = 0; i < 4; i++) ids[i] = send_flush(queue_in_bank(3, 10 + i), 0, WHOLE, 0, 7'h70);
    wait_cycles(40);
    for (int link = 0; link < LINKS; link++) read_ready_mode[link] = 0;
    foreach (ids[i]) wait_flush(ids[i], 4000);
    begin
      int last_queue [LINKS];
      for (int link = 0; link < LINKS; link++) last_queue[link] = -1;
      for (int r = first_read[0]; r < read_count; r++) begin
        if (reads[r].queue < last_queue[reads[r].link]) begin
          fail($sformatf("link %0d read of queue %0d left after that of queue %0d, against lookup order",
                         reads[r].link, reads[r].queue, last_queue[reads[r].link]));
        end
        last_queue[reads[r].link] = reads[r].queue;
      end
    end
  endtask

  // A FLUSH of a clean queue reads nothing, even under full load
  task automatic ordering_clean_under_load();
    int clean [16];
    for (int i = 0; i < 16; i++) begin
      clean[i] = 900 + i * 5;
      clean_queue(clean[i]);
    end
    set_reply_all(0, 200);
    background_queue_low = 1024;
    background_queue_high = 2047;
    background_record_percent = 100;
    background_flush_interval = 8;
    background_on = 1'b1;
    wait_cycles(600);
    for (int i = 0; i < 16; i++) begin
      void'(send_flush(clean[i], random_range(0, 4000), random_range(0, 1023), 7'h00, 7'h7F));
      wait_cycles(random_range(20, 60));
    end
    wait_cycles(300);
    background_on = 1'b0;
    wait_idle(8000);
    set_reply_all(0, 16);
  endtask

  task automatic run_ordering();
    start_up(TIMEOUT_RESET);
    strict_force = 1'b1;
    set_reply_all(0, 12);
    fork
      background_traffic();
    join_none
    ordering_records_before_flush();
    ordering_late_merge();
    ordering_flush_pairs();
    ordering_bursts();
    ordering_collisions();
    ordering_clean_under_load();
    final_checks();
  endtask

  // ===========================================================================
  // Run: errors
  // ===========================================================================

  task automatic check_counter(logic [11:0] addr, int value, string what);
    register_expect(addr, 32'(value), what);
  endtask

  task automatic errors_registers();
    logic [31:0] value;
    int unlisted [6] = '{12'h00C, 12'h028, 12'h02C, 12'h034, 12'h100, 12'hFFC};
    check_counter(ADDR_CTRL, 32'h1F, "CTRL");
    check_counter(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
    check_counter(ADDR_STATUS, 32'h7, "STATUS");
    foreach (unlisted[i]) begin
      register_read_check(12'(unlisted[i]), value, 1'b1);
      if (value !== 0) fail($sformatf("unlisted address %03h reads %0h", unlisted[i], value));
      register_write_check(12'(unlisted[i]), 32'hFFFF_FFFF, 1'b1);
    end
    register_write_check(ADDR_STATUS, 32'h0, 1'b1);
    check_counter(ADDR_STATUS, 32'h7, "STATUS after a write");
    register_write(ADDR_TIMEOUT, 32'h0001_0400);
    check_counter(ADDR_TIMEOUT, 32'h400, "TIMEOUT upper bits");
    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);
  endtask

  task automatic errors_ecc();
    int q_single = queue_in_bank(2, 7);
    int q_double = queue_in_bank(5, 3);
    logic [31:0] value;

    // Single-bit error in bank 2, links 0 and 1
    clean_queue(q_single);
    wait_idle(2000);
    wait_cycles(20);
    register_write(ADDR_ECC_INJECT, 32'h1 | (5 << 2) | (2 << 8));
    check_counter(ADDR_ECC_INJECT, 32'h1 | (5 << 2) | (2 << 8), "ECC_INJECT while armed");
    send_record(0, q_single, 100, 3, 1'b0);
    wait_cycles(40);
    register_read(ADDR_ECC_INJECT, value);
    if (value[0]) fail("ECC_INJECT.ARM still set after a write to its macro");
    flush_and_wait(q_single, 100, 3, 7'h01, 7'h7F);
    corrected_expected++;
    check_counter(ADDR_ECC_CORRECTED, 1, "ECC_CORRECTED");
    flush_and_wait(q_single, 100, 3, 7'h00, 7'h7F);

    // Double-bit error in bank 5, links 2 and 3
    clean_queue(q_double);
    wait_idle(2000);
    wait_cycles(20);
    register_write(ADDR_ECC_INJECT, 32'h3 | (60 << 2) | (5 << 8) | (1 << 11));
    send_record(3, q_double, 500, 3, 1'b0);
    wait_cycles(40);
    for (int row = 0; row < 256; row++) begin
      int q = queue_in_bank(5, row);
      ecc_risk[q*2+1] = 1'b1;
      hi_kind[2*QUEUES+q] = ALL;
      hi_kind[3*QUEUES+q] = ALL;
    end
    flush_and_wait(q_double, 500, 3, 7'h4C, 7'h7F);
    uncorrected_expected++;
    check_counter(ADDR_ECC_UNCORRECTED, 1, "ECC_UNCORRECTED");
    for (int row = 0; row < 256; row++) ecc_risk[queue_in_bank(5, row)*2+1] = 1'b0;
    flush_and_wait(q_double, 0, WHOLE, 7'h0C, 7'h7F);
    flush_and_wait(q_double, 0, WHOLE, 7'h00, 7'h7F);
    register_write(ADDR_ECC_CORRECTED, 0);
    check_counter(ADDR_ECC_CORRECTED, 0, "ECC_CORRECTED after a write");
    register_write(ADDR_ECC_UNCORRECTED, 32'h0000_8001);
    check_counter(ADDR_ECC_UNCORRECTED, 0, "ECC_UNCORRECTED after a write");
  endtask

  // Single and double errors in every summary macro. Each injection lands on
  // the record's row, because the bank is idle and that record is the next
  // write of the macro.
  task automatic errors_ecc_every_macro();
    logic [31:0] value;
    for (int macro = 0; macro < 16; macro++) begin
      int bank = macro / 2;
      int half = macro % 2;
      int q = queue_in_bank(bank, 20 + macro * 7);
      int single_bits [2];
      int double_bit = (macro == 15) ? 63 : macro * 4 + 1;
      single_bits[0] = (macro * 4 + 7) % 64;
      single_bits[1] = 63 - macro * 4;

      clean_queue(q);
      for (int i = 0; i < 2; i++) begin
        int link = 2 * half + i;
        int start = random_range(0, 200000);
        logic [31:0] inject = 32'h1 | 32'(single_bits[i] << 2) | 32'(bank << 8) | 32'(half << 11);
        wait_idle(2000);
        wait_cycles(20);
        register_write(ADDR_ECC_INJECT, inject);
        send_record(link, q, start, 3, 1'b0);
        wait_cycles(40);
        register_read(ADDR_ECC_INJECT, value);
        if (value[0]) fail($sformatf("ECC_INJECT.ARM still set after a write to bank %0d half %0d", bank, half));
        flush_and_wait(q, start, 3, 1 << link, 7'h7F);
        corrected_expected++;
        check_counter(ADDR_ECC_CORRECTED, corrected_expected,
                      $sformatf("ECC_CORRECTED after bit %0d of bank %0d half %0d", single_bits[i], bank, half));
        check_counter(ADDR_ECC_UNCORRECTED, uncorrected_expected,
                      $sformatf("ECC_UNCORRECTED after bit %0d of bank %0d half %0d", single_bits[i], bank, half));
      end

      begin
        int link = 2 * half + (macro / 2) % 2;
        int start = random_range(0, 200000);
        int pair = 3 << (2 * half);
        wait_idle(2000);
        wait_cycles(20);
        register_write(ADDR_ECC_INJECT, 32'h3 | 32'(double_bit << 2) | 32'(bank << 8) | 32'(half << 11));
        send_record(link, q, start, 3, 1'b0);
        wait_cycles(40);
        ecc_risk[q*2+half] = 1'b1;
        hi_kind[(2*half)*QUEUES+q] = ALL;
        hi_kind[(2*half+1)*QUEUES+q] = ALL;
        flush_and_wait(q, start, 3, STATUS_ECC | pair, 7'h7F);
        uncorrected_expected++;
        check_counter(ADDR_ECC_UNCORRECTED, uncorrected_expected,
                      $sformatf("ECC_UNCORRECTED after bits %0d and %0d of bank %0d half %0d",
                                double_bit, (double_bit + 1) % 64, bank, half));
        ecc_risk[q*2+half] = 1'b0;

        // Both intervals of the row were left all-dirty
        flush_and_wait(q, 0, WHOLE, pair, 7'h7F);
        flush_and_wait(q, 0, WHOLE, 0, 7'h7F);
      end
    end
    check_counter(ADDR_ECC_CORRECTED, corrected_expected, "ECC_CORRECTED after every macro");
    check_counter(ADDR_ECC_UNCORRECTED, uncorrected_expected, "ECC_UNCORRECTED after every macro");
  endtask

  task automatic errors_parity();
    int q = 1200;
    logic [31:0] value;
    int id;
    int reads_before;
    for (int i = 0; i < 6; i++) clean_queue(q + i);
    set_reply(1, 0, 300);

    // Flag set: every FLUSH reads link 1 until a later read completes
    send_record(1, q, 10, 0, 1'b1);
    wait_cycles(30);
    register_read(ADDR_STATUS, value);
    if (value[7:4] != 4'b0010) fail($sformatf("STATUS parity flags %b after a link 1 parity error", value[7:4]));
    id = send_flush(q + 1, 0, 50, 7'h02, 7'h7F);
    wait_cycles(100);
    flush_and_wait(q + 2, 0, 50, 7'h02, 7'h7F);
    register_write_check(ADDR_STATUS, 32'h0, 1'b1);
    check_counter(ADDR_PARITY_ERRORS, 32'h100, "PARITY_ERRORS");
    register_write(ADDR_PARITY_ERRORS, 0);
    check_counter(ADDR_PARITY_ERRORS, 0, "PARITY_ERRORS after a write");
    wait_flush(id, 4000);
    register_read(ADDR_STATUS, value);
    if (value[7:4] != 0) fail("parity flag still set after a good read issued after the error");
    flush_and_wait(q + 3, 0, 50, 7'h00, 7'h7F);

    // An error after the read was issued keeps the flag
    send_record(1, q + 4, 60, 0, 1'b0);
    wait_cycles(30);
    reads_before = reads_total[1];
    id = send_flush(q + 4, 60, 0, 7'h02, 7'h7F);
    while (reads_total[1] == reads_before) @(posedge clk);
    wait_cycles(5);
    send_record(1, q, 20, 0, 1'b1);
    wait_flush(id, 4000);
    flush_and_wait(q + 5, 0, 50, 7'h02, 7'h7F);
    flush_and_wait(q + 5, 0, 50, 7'h00, 7'h7F);

    // Good completions from 4 cycles before to 8 cycles after a parity
    // error that follows their read. The flag must end up set at every
    // distance.
    clean_queue(q + 6);
    clean_queue(q + 7);
    for (int offset = -4; offset <= 8; offset++) begin
      int read_index = -1;
      completion_t c;
      set_reply(1, 2, 1);
      send_record(1, q + 6, 80, 0, 1'b0);
      wait_cycles(30);
      reads_before = reads_total[1];
      id = send_flush(q + 6, 80, 0, 7'h02, 7'h7F);
      while (reads_total[1] == reads_before) @(posedge clk);
      for (int r = read_count - 1; r >= 0 && read_index < 0; r--) if (reads[r].link == 1) read_index = r;
      wait_cycles(8);
      c.due = edge_count + 6 + offset;
      c.read_index = read_index;
      c.context_id = 7'(reads[read_index].context_id);
      c.error = 1'b0;
      completion_insert(1, c);
      wait_cycles(4);
      send_record(1, q, 30, 0, 1'b1);
      wait_flush(id, 4000);
      wait_cycles(20);
      if (last_record_edge[1] + offset != reads[read_index].t_cpl) begin
        fail($sformatf("stimulus: completion at edge %0d, parity error at edge %0d, wanted %0d apart",
                       reads[read_index].t_cpl, last_record_edge[1], offset));
      end
      register_read(ADDR_STATUS, value);
      if (value[7:4] != 4'b0010) begin
        fail($sformatf("STATUS parity flags %b after a good completion %0d cycles from a later parity error",
                       value[7:4], offset));
      end
      set_reply(1, 0, 16);
      flush_and_wait(q + 7, 0, 50, 7'h02, 7'h7F);
      register_read(ADDR_STATUS, value);
      if (value[7:4] != 0) fail($sformatf("STATUS parity flags %b after a good read issued after the error", value[7:4]));
    end
    set_reply(1, 0, 16);
  endtask

  task automatic errors_completions();
    int q = 1300;
    int ids [2];
    int late [$];

    // Completion with error: the range is restored
    clean_queue(q);
    send_record(2, q, 4000, 15, 1'b0);
    wait_cycles(30);
    set_reply(2, 1, 30);
    flush_and_wait(q, 4000, 15, 7'h24, 7'h7F);
    check_counter(ADDR_COMPLETION_ERRORS, 1, "COMPLETION_ERRORS");
    register_write(ADDR_COMPLETION_ERRORS, 32'h0000_0100);
    check_counter(ADDR_COMPLETION_ERRORS, 0, "COMPLETION_ERRORS after a write");
    set_reply(2, 0, 30);
    flush_and_wait(q, 4000, 15, 7'h04, 7'h7F);
    flush_and_wait(q, 4000, 15, 7'h00, 7'h7F);

    // Timeout with a short TIMEOUT, then late completions
    register_write(ADDR_TIMEOUT, 100);
    clean_queue(q + 1);
    send_record(3, q + 1, 9000, 3, 1'b0);
    wait_cycles(30);
    set_reply(3, 2, 1);
    for (int i = 0; i < 2; i++) begin
      ids[i] = send_flush(q + 1, 9000, 3, 7'h18, 7'h7F);
      wait_flush(ids[i], 1000);
      if (flushes[ids[i]].t_ack - flushes[ids[i]].t_xfer > 100 + 25 + 16 + 20) begin
        fail($sformatf("timeout acknowledged %0d cycles after the FLUSH", flushes[ids[i]].t_ack - flushes[ids[i]].t_xfer));
      end
    end
    check_counter(ADDR_TIMEOUTS, 2, "TIMEOUTS");
    register_write(ADDR_TIMEOUTS, 32'hFFFF_FFFF);
    check_counter(ADDR_TIMEOUTS, 0, "TIMEOUTS after a write");
    for (int c = 0; c < CONTEXTS; c++) if (outstanding[3][c] >= 0) late.push_back(outstanding[3][c]);
    if (late.size() != 2) fail($sformatf("%0d reads pending on link 3, expected 2", late.size()));
    foreach (late[i]) begin
      completion_t c;
      c.due = edge_count + 1 + i;
      c.read_index = late[i];
      c.context_id = 7'(reads[late[i]].context_id);
      c.error = i == 1;
      completion_insert(3, c);
    end
    set_reply(3, 0, 20);
    wait_idle(2000);
    check_counter(ADDR_STRAY_COMPLETIONS, stray_expected, "STRAY_COMPLETIONS after late completions");
    flush_and_wait(q + 1, 9000, 3, 7'h08, 7'h7F);
    flush_and_wait(q + 1, 9000, 3, 7'h00, 7'h7F);
    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);

    // Completions that name no pending read
    for (int link = 0; link < LINKS; link++) begin
      for (int i = 0; i < 3; i++) inject_completion(link, random_range(0, CONTEXTS - 1), chance(50));
    end
    wait_idle(2000);
    check_counter(ADDR_STRAY_COMPLETIONS, stray_expected, "STRAY_COMPLETIONS");
    register_write(ADDR_STRAY_COMPLETIONS, 0);
    check_counter(ADDR_STRAY_COMPLETIONS, 0, "STRAY_COMPLETIONS after a write");

    // Stray completions for every context and link
    register_write(ADDR_COMPLETION_ERRORS, 0);
    for (int link = 0; link < LINKS; link++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (outstanding[link][c] >= 0) fail($sformatf("stimulus: link %0d context %0d has a read pending", link, c));
        else inject_completion(link, c, c[0] ^ link[0]);
      end
    end
    wait_idle(2000);
    check_counter(ADDR_STRAY_COMPLETIONS, CONTEXTS * LINKS, "STRAY_COMPLETIONS after one for every context and link");
    check_counter(ADDR_COMPLETION_ERRORS, 0, "COMPLETION_ERRORS after stray completions");
    register_write(ADDR_STRAY_COMPLETIONS, 0);
  endtask

  // A read still waiting behind a low read_ready when its FLUSH times out.
  // It counts as pending at the timeout, so the acknowledgment reports the
  // timeout and goes before the read transfers, without its read bit. The
  // read is restored, and its completion after the acknowledgment is late.
  task automatic errors_read_after_acknowledgment();
    int q = 1320;
    int link = 1;
    int start = random_range(0, 200000);
    int reads_before;
    int id;
    int waited = 0;

    clean_queue(q);
    send_record(link, q, start, 7, 1'b0);
    wait_cycles(30);
    wait_idle(2000);
    register_write(ADDR_TIMEOUT, 100);
    register_write(ADDR_TIMEOUTS, 0);
    set_reply(link, 0, 20);
    read_ready_mode[link] = 2;
    reads_before = reads_total[link];
    id = send_flush(q, start, 7, STATUS_TIMEOUT, 7'h7F);
    wait_flush(id, 1000);
    wait_cycles(10);
    if (!read_valid[link] || reads_total[link] != reads_before) begin
      fail("stimulus: no read request waiting on link 1 after the acknowledgment");
    end
    read_ready_mode[link] = 0;
    while (reads_total[link] == reads_before && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (reads_total[link] == reads_before) fail("read request held past its acknowledgment never transferred");
    wait_idle(2000);
    check_counter(ADDR_TIMEOUTS, 1, "TIMEOUTS after a read held behind read_ready past its timeout");
    check_counter(ADDR_STRAY_COMPLETIONS, stray_expected, "STRAY_COMPLETIONS after a read completed past its acknowledgment");
    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);

    // The restored range, which no read bit named
    flush_and_wait(q, start, 7, 1 << link, 7'h7F);
    flush_and_wait(q, start, 7, 0, 7'h7F);
  endtask

  // A request withdrawn by a link disable while it waits for read_ready. It
  // sets the error bit but no read bit, and its range is restored.
  task automatic errors_withdrawn_request();
    int q = 1321;
    int link = 3;
    int start = random_range(0, 200000);
    int id;

    clean_queue(q);
    send_record(link, q, start, 7, 1'b0);
    wait_cycles(30);
    wait_idle(2000);
    read_ready_mode[link] = 2;
    id = send_flush(q, start, 7, STATUS_ERROR, 7'h7F);
    wait_cycles(30);
    if (!read_valid[link]) fail("stimulus: no read request waiting on link 3 before the disable");
    register_write(ADDR_CTRL, 32'h1F & ~(1 << link));
    read_ready_mode[link] = 0;
    wait_flush(id, 1000);
    wait_cycles(50);
    register_write(ADDR_CTRL, 32'h1F);
    wait_cycles(40);

    // The restored range, which no read bit named
    flush_and_wait(q, start, 7, 1 << link, 7'h7F);
    flush_and_wait(q, start, 7, 0, 7'h7F);
  endtask

  // A read reported after its FLUSH has timed out (section 8 of the
  // interface specification). A lookup was reported at most 41 cycles after
  // its allocation in any stimulus tried, also behind a bank filled with
  // records from all four links, while the earliest timeout at the smallest
  // supported TIMEOUT (64) is 65 cycles. So this needs TIMEOUT below the
  // supported range. It is set to 8, and the lookup is delayed by records
  // to other rows of the queue's bank macro.
  // The ports do not show whether the read was reported before or after the
  // timeout, so the transfer's distance from the FLUSH is only printed.
  task automatic errors_report_after_timeout();
    int q = 400;
    int link = 2;
    int timeout_value = 8;
    int start = random_range(0, 200000);
    int reads_before;
    int id;

    clean_queue(q);
    send_record(link, q, start, 3, 1'b0);
    wait_cycles(30);
    wait_idle(2000);
    register_write(ADDR_TIMEOUTS, 0);
    register_write(ADDR_TIMEOUT, timeout_value);
    set_reply(link, 0, 20);
    reads_before = reads_total[link];
    for (int i = 0; i < 48; i++) begin
      for (int other = 0; other < LINKS; other++) begin
        send_record(other, (q + 8 * (1 + 4 * i + other)) % QUEUES, random_range(0, 200000), 0, 1'b0);
      end
    end
    wait_cycles(4);
    id = send_flush(q, start, 3, STATUS_TIMEOUT, STATUS_TIMEOUT | STATUS_ERROR | STATUS_ECC);
    wait_flush(id, 1000);
    wait_idle(2000);
    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    if (reads_total[link] != reads_before + 1) begin
      fail($sformatf("stimulus: %0d reads on link %0d for the FLUSH, expected 1", reads_total[link] - reads_before, link));
    end else begin
      int r = read_count - 1;
      while (r > 0 && reads[r].link != link) r--;
      $display("errors: read of a FLUSH with TIMEOUT %0d transferred %0d cycles after the FLUSH",
               timeout_value, reads[r].t_xfer - flushes[id].t_xfer);
    end
    check_counter(ADDR_TIMEOUTS, 1, "TIMEOUTS after a read reported past its timeout");
    check_counter(ADDR_STRAY_COMPLETIONS, stray_expected, "STRAY_COMPLETIONS after a read reported past its timeout");

    // The read was restored
    flush_and_wait(q, start, 3, 1 << link, 7'h7F);
    flush_and_wait(q, start, 3, 0, 7'h7F);
  endtask

  // A silent link holds contexts until it is disabled
  task automatic errors_link_disable();
    int silent = 2;
    int accepted;
    register_write(ADDR_TIMEOUT, 200);
    set_reply_all(0, 100);
    set_reply(silent, 2, 1);
    background_queue_low = 1024;
    background_queue_high = 1279;
    background_record_percent = 50;
    background_flush_interval = 12;
    background_on = 1'b1;
    wait_cycles(2000);

    // Disable with a request waiting for read_ready
    read_ready_mode[silent] = 2;
    wait_cycles(60);
    register_write(ADDR_CTRL, 32'h1F & ~(1 << silent));
    read_ready_mode[silent] = 0;
    accepted = flushes_transferred;
    wait_cycles(800);
    if (flushes_transferred - accepted < 40) begin
      fail($sformatf("only %0d FLUSHes accepted after the silent link was disabled", flushes_transferred - accepted));
    end
    for (int i = 0; i < 4; i++) inject_completion(silent, random_range(0, CONTEXTS - 1), 1'b0);
    wait_cycles(400);

    set_reply(silent, 0, 100);
    register_write(ADDR_CTRL, 32'h1F);
    accepted = reads_total[silent];
    wait_cycles(1000);
    if (reads_total[silent] == accepted) fail("no reads on the link after it was enabled again");
    background_on = 1'b0;
    wait_idle(8000);
    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    set_reply_all(0, 16);
  endtask

  // Outputs held back by read_ready and flush_ack_ready
  task automatic errors_backpressure();
    int records_before;
    set_reply_all(0, 80);
    background_queue_low = 1024;
    background_queue_high = 1535;
    background_record_percent = 50;
    background_flush_interval = 10;
    background_on = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      for (int link = 0; link < LINKS; link++) read_ready_mode[link] = random_range(0, 2);
      ack_ready_mode = random_range(0, 2);
      records_before = records_total;
      wait_cycles(150);
      if (records_total - records_before < 100) fail($sformatf("records stalled under output backpressure (%0d in 150 cycles)", records_total - records_before));
      for (int link = 0; link < LINKS; link++) read_ready_mode[link] = 0;
      ack_ready_mode = 0;
      wait_cycles(100);
    end
    background_on = 1'b0;
    wait_idle(8000);
    set_reply_all(0, 16);
  endtask

  task automatic run_errors();
    start_up(TIMEOUT_RESET);
    set_reply_all(0, 16);
    fork
      background_traffic();
    join_none
    errors_registers();
    errors_ecc();
    errors_ecc_every_macro();
    errors_parity();
    errors_completions();
    errors_read_after_acknowledgment();
    errors_withdrawn_request();
    errors_report_after_timeout();
    errors_link_disable();
    errors_backpressure();
    final_checks();
  endtask

  // ===========================================================================
  // Run: resets
  // ===========================================================================

  task automatic reset_traffic(bit on);
    background_queue_low = 0;
    background_queue_high = 511;
    background_record_percent = 50;
    background_flush_interval = 8;
    background_on = on;
  endtask

  // Core reset alone, with reads outstanding and traffic offered throughout
  task automatic resets_core_alone(int pclk_cycles, bit hold_stale);
    int late_edge;
    int waiting_flush;

    reset_traffic(1'b1);
    wait_cycles(random_range(800, 1200));
    background_on = 1'b0;
    for (int link = 0; link < LINKS; link++) if (record_fifo[link].size() == 0) send_record(link, 5, 5, 0, 1'b0);
    assert_core_reset();
    repeat (pclk_cycles) @(posedge pclk);
    for (int link = 0; link < LINKS; link++) begin
      if (record_fifo[link].size() == 0) send_record(link, 5, 5, 0, 1'b0);
      first_record_edge[link] = -1;
      first_ready_edge[link] = -1;
    end
    #(0.1 * real'(random_range(0, 40)));
    release_core_reset();

    // Some stale completions wait until after the drain
    late_edge = rst_release_edge + SWEEP_CYCLES + TIMEOUT_RESET + 40;
    if (hold_stale) begin
      for (int link = 0; link < LINKS; link++) begin
        if (completion_fifo[link].size() > 0) begin
          completion_t c = completion_fifo[link][completion_fifo[link].size()-1];
          completion_fifo[link].delete(completion_fifo[link].size()-1);
          c.due = late_edge + link;
          completion_insert(link, c);
        end
      end
    end

    // An APB access in the first pclk cycle after the release
    register_expect(ADDR_CTRL, 32'hF, "CTRL after core reset");

    // Records waiting through the reset go in on the first ready cycle
    while (record_ready != 4'hF) @(posedge clk);
    wait_cycles(2);
    for (int link = 0; link < LINKS; link++) begin
      if (first_record_edge[link] != first_ready_edge[link]) begin
        fail($sformatf("link %0d record waiting through reset taken at edge %0d, first ready edge %0d",
                       link, first_record_edge[link], first_ready_edge[link]));
      end
    end
    register_expect(ADDR_STATUS, 32'h1, "STATUS during the drain");
    register_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after core reset");
    register_expect(ADDR_ECC_INJECT, 0, "ECC_INJECT after core reset");
    register_expect(ADDR_TIMEOUTS, 0, "TIMEOUTS after core reset");

    while (edge_count < late_edge + 10) @(posedge clk);
    wait_cycles(20);
    check_counter(ADDR_STRAY_COMPLETIONS, stray_expected, "STRAY_COMPLETIONS after the drain");

    // A FLUSH offered before FLUSH_EN goes in on the first open cycle
    waiting_flush = send_flush(7, 0, WHOLE, 7'h0F, 7'h7F);
    open_flush_port(TIMEOUT_RESET);
    wait_flush(waiting_flush, 4000);
    register_expect(ADDR_STATUS, 32'h7, "STATUS after FLUSH_EN");
  endtask

  // APB reset alone, in every phase of a register write
  task automatic resets_apb_alone();
    for (int phase = 0; phase < 8; phase++) begin
      int value = 500 + phase * 7;
      bit done = 1'b0;
      reset_traffic(1'b1);
      fork
        begin
          register_write(ADDR_TIMEOUT, 32'(value));
          done = 1'b1;
        end
        begin
          repeat (phase) @(negedge pclk);
          #(0.3 * real'(random_range(0, 30)));
          assert_apb_reset();
          repeat (phase % 2 == 0 ? 4 : 9) @(posedge pclk);
          #(0.1 * real'(random_range(0, 40)));
          release_apb_reset();
        end
      join
      if (!done) fail("register write lost across an APB reset");
      register_expect(ADDR_TIMEOUT, 32'(value), "TIMEOUT after an APB reset during its write");
      wait_cycles(200);
    end
    reset_traffic(1'b0);
    wait_idle(8000);
    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);
  endtask

  // Core reset in every phase of a register write, alone or with presetn
  task automatic resets_during_write(int phase, bit with_apb, int pclk_cycles);
    int value = 700 + phase;
    logic [31:0] readback;
    reset_traffic(1'b1);
    wait_cycles(random_range(300, 600));
    fork
      register_write(ADDR_TIMEOUT, 32'(value));
      begin
        repeat (phase) @(negedge pclk);
        #(0.3 * real'(random_range(0, 30)));
        background_on = 1'b0;
        if (with_apb && phase % 2 == 1) assert_apb_reset();
        assert_core_reset();
        if (with_apb && phase % 2 == 0) begin
          @(posedge pclk);
          assert_apb_reset();
        end
        repeat (pclk_cycles) @(posedge pclk);
        #(0.1 * real'(random_range(0, 40)));
        if (with_apb) release_apb_reset();
        #(0.1 * real'(random_range(0, 40)));
        release_core_reset();
      end
    join

    // The write lands either before the reset or after it
    register_read(ADDR_TIMEOUT, readback);
    if (readback != value && readback != TIMEOUT_RESET) begin
      fail($sformatf("TIMEOUT reads %0d after a reset during its write of %0d", readback, value));
    end
    timeout_model = int'(readback);
    open_flush_port(int'(readback));
    timeout_model = int'(readback);
    reset_traffic(1'b1);
    wait_cycles(300);
    reset_traffic(1'b0);
    wait_idle(8000);
  endtask

  // Core reset alone in each phase of a register read or write. An access
  // still open when the reset reaches the APB side must complete once, after
  // the reset, on the reset registers. The extra read before the access
  // changes which toggle state the crossing holds when the reset arrives.
  task automatic resets_during_access();
    reset_traffic(1'b0);
    wait_idle(8000);
    for (int iteration = 0; iteration < 32; iteration++) begin
      int phase = iteration % 8;
      bit write = iteration[3];
      bit extra = iteration[4];
      int pclk_cycles = (iteration % 4 < 2) ? 4 : 5 + phase;
      int old_value = 1000 + iteration;
      int new_value = 2000 + iteration;
      int expected;
      bit either;
      realtime assert_time;
      realtime release_time;
      logic [31:0] rdata;
      logic slverr;
      string what;

      register_write(ADDR_TIMEOUT, 32'(old_value));
      if (extra) register_expect(ADDR_TIMEOUT, 32'(old_value), "TIMEOUT before a core reset");
      fork
        apb_access(write, ADDR_TIMEOUT, 32'(new_value), rdata, slverr);
        begin
          repeat (phase) @(negedge pclk);
          #(0.3 * real'(random_range(0, 30)));
          assert_time = $realtime;
          assert_core_reset();
          repeat (pclk_cycles) @(posedge pclk);
          #(0.1 * real'(random_range(0, 40)));
          release_core_reset();
          release_time = $realtime;
        end
      join
      what = $sformatf("%s of TIMEOUT with a core reset %0d pclk cycles into it",
                       write ? "write" : "read", phase);
      if (slverr) fail($sformatf("%s: apb_slverr", what));

      // Held through the reset, finished before it, or too close to tell
      either = 1'b0;
      if (apb_done_time > release_time) begin
        expected = write ? new_value : TIMEOUT_RESET;
      end else if (apb_done_time < assert_time) begin
        expected = write ? TIMEOUT_RESET : old_value;
      end else begin
        expected = write ? new_value : old_value;
        either = 1'b1;
      end
      if (!write && rdata != expected && !(either && rdata == TIMEOUT_RESET)) begin
        fail($sformatf("%s returned %0d, expected %0d", what, rdata, expected));
      end

      // The next accesses, the first of them during the sweep
      register_read(ADDR_STATUS, rdata);
      if (apb_done_edge <= rst_release_edge + SWEEP_CYCLES && rdata !== 32'h0) begin
        fail($sformatf("STATUS %0h during the sweep, %0d cycles after the core reset", rdata,
                       apb_done_edge - rst_release_edge));
      end else if (apb_start_edge > rst_release_edge + SWEEP_CYCLES + 16 && rdata !== 32'h1) begin
        fail($sformatf("STATUS %0h after the sweep", rdata));
      end else if (rdata[31:1] !== 0) begin
        fail($sformatf("STATUS %0h early in the drain", rdata));
      end
      register_read(ADDR_TIMEOUT, rdata);
      if (write) begin
        if (rdata != expected && !(either && rdata == TIMEOUT_RESET)) begin
          fail($sformatf("%s: TIMEOUT reads %0d, expected %0d", what, rdata, expected));
        end
      end else if (rdata != TIMEOUT_RESET) begin
        fail($sformatf("%s: TIMEOUT reads %0d after the reset", what, rdata));
      end
      register_write(ADDR_TIMEOUT, 32'(3000 + iteration));
      register_expect(ADDR_TIMEOUT, 32'(3000 + iteration), "TIMEOUT written after a core reset");
      register_expect(ADDR_CTRL, 32'hF, "CTRL after a core reset during an access");
      wait_core_ready();
    end
    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    open_flush_port(TIMEOUT_RESET);
  endtask

  task automatic run_resets();
    // Both resets at their minimum from whatever state the design starts in
    reset_both(4);
    monitor_enabled = 1'b1;
    wait_core_ready();
    register_expect(ADDR_CTRL, 32'hF, "CTRL reset value");
    register_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT reset value");
    register_expect(ADDR_STATUS, 32'h1, "STATUS in the drain");
    register_expect(ADDR_ECC_CORRECTED, 0, "ECC_CORRECTED reset value");
    register_expect(ADDR_ECC_UNCORRECTED, 0, "ECC_UNCORRECTED reset value");
    register_expect(ADDR_PARITY_ERRORS, 0, "PARITY_ERRORS reset value");
    register_expect(ADDR_STRAY_COMPLETIONS, 0, "STRAY_COMPLETIONS reset value");
    register_expect(ADDR_TIMEOUTS, 0, "TIMEOUTS reset value");
    register_expect(ADDR_COMPLETION_ERRORS, 0, "COMPLETION_ERRORS reset value");
    register_expect(ADDR_ECC_INJECT, 0, "ECC_INJECT reset value");
    open_flush_port(TIMEOUT_RESET);
    set_reply_all(0, 400);
    fork
      background_traffic();
    join_none

    resets_core_alone(4, 1'b1);
    resets_apb_alone();
    for (int phase = 0; phase < 4; phase++) resets_during_write(phase * 2, 1'b0, 4 + phase);
    resets_during_write(1, 1'b1, 4);
    resets_during_write(6, 1'b1, 11);
    resets_during_access();
    resets_core_alone(13, 1'b0);
    final_checks();
  endtask

  // ===========================================================================
  // Run: contexts
  // ===========================================================================

  task automatic wait_transferred(int ids [$], int limit);
    int waited = 0;
    foreach (ids[i]) begin
      while (!flushes[ids[i]].transferred) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("FLUSH tag %0d not accepted within %0d cycles", flushes[ids[i]].tag, limit));
          return;
        end
      end
    end
  endtask

  task automatic wait_all(int ids [$], int limit);
    foreach (ids[i]) wait_flush(ids[i], limit);
  endtask

  // Acknowledgments held back past the timeout. Every read of these FLUSHes
  // completes long before TIMEOUT, so none may report a timeout. The
  // contexts fill from the lowest free one, so 120 FLUSHes use 0 to 119.
  task automatic contexts_held_acknowledgments();
    int ids [$];
    ack_ready_mode = 2;
    for (int q = 0; q < 120; q++) ids.push_back(send_flush(q, 0, WHOLE, 7'h0F, 7'h7F));
    wait_transferred(ids, 2000);
    wait_cycles(100 * 5 / 4 + 16 + 80);
    if (acks_seen > 1) fail($sformatf("%0d acknowledgments while flush_ack_ready was low", acks_seen));
    ack_ready_mode = 0;
    wait_all(ids, 4000);
    wait_idle(4000);
    check_counter(ADDR_TIMEOUTS, 0, "TIMEOUTS with acknowledgments held back");
  endtask

  // Parity errors on every link while 116 contexts have a read pending on
  // it. Those reads were issued before the error, so their good completions
  // must leave the flags set.
  task automatic contexts_parity_flags();
    int ids [$];
    int reads_before [LINKS];
    int waited = 0;
    bit issued;

    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    set_reply_all(0, 700);
    for (int link = 0; link < LINKS; link++) reads_before[link] = reads_total[link];
    for (int i = 0; i < 116; i++) ids.push_back(send_flush(200 + i, 0, WHOLE, 7'h0F, 7'h7F));
    do begin
      @(posedge clk);
      waited++;
      issued = 1'b1;
      for (int link = 0; link < LINKS; link++) begin
        if (reads_total[link] - reads_before[link] < 116) issued = 1'b0;
      end
    end while (!issued && waited < 3000);
    if (!issued) fail("reads of the parity FLUSHes not all issued");
    wait_cycles(4);
    for (int link = 0; link < LINKS; link++) send_record(link, 1800 + link, 0, 0, 1'b1);
    wait_cycles(20);
    check_counter(ADDR_STATUS, 32'hF7, "STATUS after a parity error on every link");
    set_reply_all(1, 16);
    wait_all(ids, 3000);
    wait_cycles(20);
    check_counter(ADDR_STATUS, 32'hF7, "STATUS after reads issued before the parity errors completed");

    // A failed read keeps the flags, a good one clears them
    flush_and_wait(0, 0, 10, 7'h2F, 7'h7F);
    check_counter(ADDR_STATUS, 32'hF7, "STATUS after failed reads");
    set_reply_all(0, 16);
    flush_and_wait(1, 0, 10, 7'h0F, 7'h7F);
    check_counter(ADDR_STATUS, 32'h07, "STATUS after good reads issued after the parity errors");
    flush_and_wait(2, 0, 10, 7'h00, 7'h7F);
    flush_and_wait(0, 0, 10, 7'h0F, 7'h7F);
    flush_and_wait(0, 0, 10, 7'h00, 7'h7F);

    check_counter(ADDR_PARITY_ERRORS, 32'h0101_0101, "PARITY_ERRORS");
    register_write(ADDR_PARITY_ERRORS, 32'h00FF_00FF);
    check_counter(ADDR_PARITY_ERRORS, 0, "PARITY_ERRORS after a write");
    check_counter(ADDR_COMPLETION_ERRORS, 4, "COMPLETION_ERRORS");
    register_write(ADDR_COMPLETION_ERRORS, 32'h0000_0001);
    check_counter(ADDR_COMPLETION_ERRORS, 0, "COMPLETION_ERRORS after a write");
  endtask

  // Restores from failed and timed-out reads while FLUSHes arrive as fast as
  // the port takes them. Each FLUSH reads one link of a queue that is dirty
  // there alone, and a second FLUSH of the range must find it restored.
  task automatic contexts_restores();
    int count = 192;
    int queues [192];
    int starts [192];
    int ids [$];

    register_write(ADDR_TIMEOUT, 100);
    for (int i = 0; i < count; i++) begin
      queues[i] = 512 + i;
      ids.push_back(send_flush(queues[i], 0, WHOLE, 7'h0F, 7'h7F));
    end
    wait_all(ids, 6000);
    wait_idle(4000);
    for (int i = 0; i < count; i++) begin
      starts[i] = random_range(0, 200000);
      send_record(i % LINKS, queues[i], starts[i], 7, 1'b0);
    end
    wait_cycles(80);
    wait_idle(4000);
    register_write(ADDR_COMPLETION_ERRORS, 0);
    register_write(ADDR_TIMEOUTS, 0);

    set_reply(0, 1, 20);
    set_reply(1, 1, 20);
    set_reply(2, 0, 160);
    set_reply(3, 0, 160);
    ids.delete();
    for (int i = 0; i < count; i++) begin
      int link = i % LINKS;
      int failure = link < 2 ? STATUS_ERROR : STATUS_TIMEOUT;
      ids.push_back(send_flush(queues[i], starts[i], 7, (1 << link) | failure, 7'h7F));
    end
    wait_all(ids, 8000);
    set_reply_all(0, 16);
    wait_idle(4000);
    check_counter(ADDR_COMPLETION_ERRORS, count / 2, "COMPLETION_ERRORS after the restore stream");
    check_counter(ADDR_TIMEOUTS, count / 2, "TIMEOUTS after the restore stream");
    register_write(ADDR_TIMEOUTS, 32'h0000_4000);
    check_counter(ADDR_TIMEOUTS, 0, "TIMEOUTS after a write");

    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    ids.delete();
    for (int i = 0; i < count; i++) ids.push_back(send_flush(queues[i], starts[i], 7, 1 << (i % LINKS), 7'h7F));
    wait_all(ids, 8000);
    ids.delete();
    for (int i = 0; i < count; i++) ids.push_back(send_flush(queues[i], starts[i], 7, 0, 7'h7F));
    wait_all(ids, 8000);
  endtask

  // Silent links keep every timed-out context allocated, so all 128 contexts
  // are taken and each one times out with a read pending on every link.
  task automatic contexts_silent_timeouts();
    int ids [$];
    int first_read = read_count;
    bit [CONTEXTS-1:0] seen [LINKS];
    int late [$];

    wait_idle(4000);
    register_write(ADDR_TIMEOUT, 100);
    register_write(ADDR_TIMEOUTS, 0);
    register_write(ADDR_COMPLETION_ERRORS, 0);
    set_reply_all(2, 1);
    for (int i = 0; i < CONTEXTS; i++) ids.push_back(send_flush(1024 + i, 0, WHOLE, 7'h1F, 7'h7F));
    wait_all(ids, 6000);

    for (int link = 0; link < LINKS; link++) seen[link] = '0;
    for (int r = first_read; r < read_count; r++) seen[reads[r].link][reads[r].context_id] = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      if (seen[link] != '1) begin
        fail($sformatf("stimulus: link %0d reads named contexts %h, wanted all 128", link, seen[link]));
      end
    end
    check_counter(ADDR_TIMEOUTS, CONTEXTS * LINKS, "TIMEOUTS after every context timed out on every link");

    // Late completions, half with the error bit
    for (int link = 0; link < LINKS; link++) begin
      late.delete();
      for (int c = 0; c < CONTEXTS; c++) if (outstanding[link][c] >= 0) late.push_back(outstanding[link][c]);
      if (late.size() != CONTEXTS) fail($sformatf("%0d reads pending on link %0d, expected 128", late.size(), link));
      foreach (late[i]) begin
        completion_t c;
        c.due = edge_count + 1 + i;
        c.read_index = late[i];
        c.context_id = 7'(reads[late[i]].context_id);
        c.error = i[0];
        completion_insert(link, c);
      end
    end
    set_reply_all(0, 16);
    wait_idle(4000);
    check_counter(ADDR_STRAY_COMPLETIONS, stray_expected, "STRAY_COMPLETIONS after late completions on every context");
    check_counter(ADDR_TIMEOUTS, CONTEXTS * LINKS, "TIMEOUTS after late completions");
    check_counter(ADDR_COMPLETION_ERRORS, 0, "COMPLETION_ERRORS after late completions with error");
    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    flush_and_wait(1024, 0, WHOLE, 7'h0F, 7'h7F);
  endtask

  task automatic run_contexts();
    start_up(100);
    strict_force = 1'b1;
    set_reply_all(0, 16);
    contexts_held_acknowledgments();
    contexts_parity_flags();
    contexts_restores();
    contexts_silent_timeouts();
    final_checks();
  endtask

  // ===========================================================================
  // Run: random
  // ===========================================================================

  task automatic random_episode_disable(int link);
    set_reply(link, 2, 1);
    wait_cycles(400);
    register_write(ADDR_CTRL, 32'h1F & ~(1 << link));
    wait_cycles(100);
    for (int i = 0; i < 3; i++) inject_completion(link, random_range(0, CONTEXTS - 1), chance(50));
    wait_cycles(300);
    set_reply(link, 0, random_range(1, 200));
    register_write(ADDR_CTRL, 32'h1F);
  endtask

  task automatic run_random();
    int pool [32];
    int phases = 18;
    int disable_phase = random_range(4, 12);
    logic [31:0] value;

    start_up(300);
    for (int i = 0; i < 32; i++) pool[i] = random_range(0, QUEUES - 1);

    fork
      begin
        int countdown = 0;
        while (!finishing) begin
          if (background_on) begin
            for (int link = 0; link < LINKS; link++) begin
              if (record_fifo[link].size() < 4 && chance(background_record_percent)) begin
                int q = chance(90) ? pool[random_range(0, 31)] : random_range(0, QUEUES - 1);
                int pages = chance(2) ? 1023 : random_range(0, 15);
                send_record(link, q, random_range(0, 3000), pages, chance(background_bad_percent));
              end
            end
            if (countdown <= 0) begin
              if (flush_fifo.size() < 8) begin
                int q = chance(90) ? pool[random_range(0, 31)] : random_range(0, QUEUES - 1);
                void'(send_flush(q, random_range(0, 3000), chance(15) ? WHOLE : random_range(0, 200), 0, 0));
              end
              countdown = random_range(1, 2 * background_flush_interval);
            end
            countdown--;
          end
          @(posedge clk);
        end
      end
    join_none

    background_on = 1'b1;
    background_bad_percent = 1;
    for (int phase = 0; phase < phases; phase++) begin
      background_record_percent = random_range(0, 3) * 33;
      background_flush_interval = random_range(3, 20);
      for (int link = 0; link < LINKS; link++) begin
        if (chance(85)) set_reply(link, 0, random_range(1, 250));
        else set_reply(link, 1, random_range(5, 100));
        read_ready_mode[link] = chance(70) ? 0 : random_range(1, 2);
      end
      ack_ready_mode = chance(70) ? 0 : random_range(1, 2);
      if (phase == disable_phase) begin
        fork
          random_episode_disable(random_range(0, 3));
        join_none
      end
      for (int step = 0; step < 4; step++) begin
        wait_cycles(random_range(60, 120));
        if (step == 1) begin
          for (int link = 0; link < LINKS; link++) read_ready_mode[link] = 0;
          ack_ready_mode = 0;
        end
        register_read(chance(50) ? ADDR_STATUS : ADDR_TIMEOUTS, value);
      end
      if (seed % 2 == 0 && phase == phases / 2) begin
        assert_apb_reset();
        repeat (random_range(4, 8)) @(posedge pclk);
        release_apb_reset();
      end
    end
    background_on = 1'b0;
    for (int link = 0; link < LINKS; link++) read_ready_mode[link] = 0;
    ack_ready_mode = 0;
    wait_cycles(1200);
    for (int link = 0; link < LINKS; link++) begin
      if (reply_mode[link] == 2) set_reply(link, 0, 10);
    end
    final_checks();
  endtask

  // ===========================================================================
  // Run: cases
  // ===========================================================================

  function automatic bit read_case(string path, ref command_t commands [$]);
    int fd = $fopen(path, "r");
    string line;
    if (fd == 0) return 1'b0;
    while ($fgets(line, fd) > 0) begin
      command_t command;
      string name;
      int count;
      int wait_value;
      int a0, a1, a2, a3, a4;
      if (comment_or_blank(line)) continue;

      // Missing arguments read as zero, because the scan stops at the end
      // of the text.
      count = $sscanf({line, " 0 0 0 0 0"}, "%d %s %h %h %h %h %h", wait_value, name, a0, a1, a2, a3, a4);
      if (count < 2) begin
        fail($sformatf("%s: cannot read line \"%s\"", path, line));
        continue;
      end
      command.wait_cycles = wait_value;
      command.name = name;
      command.arg[0] = a0;
      command.arg[1] = a1;
      command.arg[2] = a2;
      command.arg[3] = a3;
      command.arg[4] = a4;
      commands.push_back(command);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit comment_or_blank(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return 1'b1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

  logic [11:0] case_apb_addr [$];
  logic [31:0] case_apb_data [$];

  task automatic case_apb_worker();
    while (!finishing) begin
      if (case_apb_addr.size() > 0) begin
        register_write(case_apb_addr[0], case_apb_data[0]);
        void'(case_apb_addr.pop_front());
        void'(case_apb_data.pop_front());
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic play_case(string name, command_t commands [$]);
    int expected_status [int];
    int expected_reads [LINKS];
    int reads_start [LINKS];
    int timeout_value = TIMEOUT_RESET;
    int errors_before = errors;
    int waited;

    // A TIMEOUT written before the first FLUSH is set before the port opens
    foreach (commands[i]) begin
      if (commands[i].name == "flush") break;
      if (commands[i].name == "write" && commands[i].arg[0] == 8) timeout_value = commands[i].arg[1];
    end

    reset_both(4);
    monitor_enabled = 1'b1;
    set_reply_all(0, 16);
    open_flush_port(timeout_value);
    for (int link = 0; link < LINKS; link++) begin
      expected_reads[link] = -1;
      reads_start[link] = reads_total[link];
    end
    case_ack_status.delete();
    case_ack_extra = 0;
    case_active = 1'b1;

    foreach (commands[i]) begin
      command_t c = commands[i];
      wait_cycles(c.wait_cycles);
      case (c.name)
        "rec":          send_record(c.arg[0], c.arg[1], c.arg[2], c.arg[3], c.arg[4] != 0);
        "flush":        void'(send_flush_tagged(c.arg[0], c.arg[1], c.arg[2], c.arg[3], 0, 0));
        "reply":        set_reply(c.arg[0], c.arg[1], c.arg[2]);
        "write": begin
          case_apb_addr.push_back(12'(c.arg[0]));
          case_apb_data.push_back(32'(c.arg[1]));
          // A case need not read the corrupted row back
          if (c.arg[0] == ADDR_ECC_INJECT && c.arg[1][0]) begin
            if (c.arg[1][1]) uncorrected_slack++;
            else corrected_slack++;
          end
        end
        "expect":       expected_status[c.arg[0]] = c.arg[1];
        "expect_reads": expected_reads[c.arg[0]] = c.arg[1];
        "end":          break;
        default:        fail($sformatf("case %s: unknown command %s", name, c.name));
      endcase
    end

    // Every expected acknowledgment, then a little longer for extra ones
    waited = 0;
    forever begin
      bit complete = case_apb_addr.size() == 0;
      foreach (expected_status[tag]) if (!case_ack_status.exists(tag)) complete = 1'b0;
      if (complete) break;
      @(posedge clk);
      waited++;
      if (waited > 40000) break;
    end
    wait_cycles(200);
    case_active = 1'b0;

    foreach (expected_status[tag]) begin
      if (!case_ack_status.exists(tag)) begin
        fail($sformatf("case %s: no acknowledgment of tag %0h", name, tag));
      end else if (case_ack_status[tag] != expected_status[tag]) begin
        fail($sformatf("case %s: tag %0h status %02h, expected %02h", name, tag, case_ack_status[tag], expected_status[tag]));
      end
    end
    foreach (case_ack_status[tag]) begin
      if (!expected_status.exists(tag)) fail($sformatf("case %s: unexpected acknowledgment of tag %0h", name, tag));
    end
    if (case_ack_extra != 0) fail($sformatf("case %s: a tag was acknowledged twice", name));
    for (int link = 0; link < LINKS; link++) begin
      if (expected_reads[link] >= 0 && reads_total[link] - reads_start[link] != expected_reads[link]) begin
        fail($sformatf("case %s: %0d reads on link %0d, expected %0d", name,
                       reads_total[link] - reads_start[link], link, expected_reads[link]));
      end
    end
    $display("case %s: %s", name, errors == errors_before ? "pass" : "FAIL");
  endtask

  task automatic run_cases();
    string directory = "tests/cases";
    string line;
    string names [$];
    int fd;
    void'($value$plusargs("case_dir=%s", directory));
    fd = $fopen({directory, "/index"}, "r");
    if (fd == 0) begin
      fail($sformatf("%s/index cannot be opened", directory));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      string name;
      if (comment_or_blank(line)) continue;
      if ($sscanf(line, "%s", name) == 1) begin
        if (name.len() > 5 && name.substr(name.len() - 5, name.len() - 1) == ".case") begin
          name = name.substr(0, name.len() - 6);
        end
        names.push_back(name);
      end
    end
    $fclose(fd);
    if (names.size() == 0) fail("tests/cases/index lists no case");
    fork
      case_apb_worker();
    join_none
    foreach (names[i]) begin
      command_t commands [$];
      if (!read_case({directory, "/", names[i], ".case"}, commands)) begin
        fail($sformatf("case file %s/%s.case cannot be opened", directory, names[i]));
        continue;
      end
      play_case(names[i], commands);
    end
    $display("cases: %0d played", names.size());
    set_reply_all(0, 16);
    final_checks();
  endtask

  // ===========================================================================
  // Run: gates
  // ===========================================================================

  // Every event below meets a block that has been idle for at least this
  // many cycles, so that its clock gates have closed.
  localparam int IDLE_GAP = 100;

  // The specification bounds the timeout itself, not the restore and the
  // acknowledgment that follow it. The bench allows them 20 cycles.
  localparam int RESTORE_ACK_CYCLES = 20;

  int gates_timeouts = 0;
  int gates_completion_errors = 0;
  int gates_lookups [$];

  task automatic wait_quiet(int cycles);
    wait_idle(8000);
    while (apb_busy) @(posedge clk);
    wait_cycles(cycles);
  endtask

  // Lookup latency of the FLUSH that transfers next
  function automatic void arm_probe();
    probe_armed = 1'b1;
    probe_result = -1;
    probe_edge = -1;
  endfunction

  function automatic void check_probe(int id, string what);
    if (probe_result < 0) begin
      fail($sformatf("%s: no read request seen for FLUSH tag %0d", what, flushes[id].tag));
    end else begin
      gates_lookups.push_back(probe_result);
      if (probe_result > LOOKUP_LIMIT) fail($sformatf("%s: lookup took %0d cycles", what, probe_result));
    end
    probe_edge = -1;
  endfunction

  // A FLUSH that times out must do so no earlier than TIMEOUT cycles and no
  // later than 1.25 x TIMEOUT + 16 cycles after it is given a context, one
  // cycle after its transfer.
  function automatic void check_timeout_window(int id, string what);
    int given = flushes[id].t_xfer + 1;
    int limit = flushes[id].timeout_cycles;
    int latest = given + limit * 5 / 4 + 16;
    $display("gates: %s: TIMEOUT %0d, acknowledged with timeout %0d cycles after the context was given (timeout window %0d to %0d)",
             what, limit, flushes[id].t_ack - given, limit, latest - given);
    if (!flushes[id].status[4]) return;
    if (flushes[id].t_ack < given + limit) begin
      fail($sformatf("%s: timeout acknowledged %0d cycles after the context was given, before TIMEOUT %0d",
                     what, flushes[id].t_ack - given, limit));
    end
    if (flushes[id].t_ack > latest + RESTORE_ACK_CYCLES) begin
      fail($sformatf("%s: timeout acknowledged %0d cycles after the context was given, past %0d and %0d for the restore",
                     what, flushes[id].t_ack - given, latest - given, RESTORE_ACK_CYCLES));
    end
  endfunction

  // The late completion of the one read still pending on the link
  function automatic int late_completion(int link, int due);
    completion_t c;
    int found = -1;
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      if (outstanding[link][context_id] >= 0) begin
        if (found >= 0) fail($sformatf("stimulus: more than one read pending on link %0d", link));
        found = outstanding[link][context_id];
      end
    end
    if (found < 0) begin
      fail($sformatf("stimulus: no read pending on link %0d", link));
      return -1;
    end
    c.due = due;
    c.read_index = found;
    c.context_id = 7'(reads[found].context_id);
    c.error = 1'b0;
    completion_insert(link, c);
    return found;
  endfunction

  // A FLUSH offered 0 to 5 edges after the acknowledgment that frees the
  // last live context, to a queue of another bank and to the acknowledged
  // FLUSH's own queue. Reads complete long before the acknowledgment, so
  // its transfer frees the context.
  task automatic gates_flush_after_ack();
    for (int gap = 0; gap <= 5; gap++) begin
      for (int same = 0; same < 2; same++) begin
        int link_a = gap % LINKS;
        int link_b = (gap + 1 + same) % LINKS;
        int qa = 40 + gap * 20 + same * 9;
        int qb = same ? qa : qa + 5;
        int start = random_range(0, 200000);
        int first_id;
        int second_id;
        string which = "another";
        string what;

        if (same) which = "the same";
        what = $sformatf("FLUSH %0d edges after the last context was freed by an acknowledgment (%s queue)", gap, which);
        clean_queue(qa);
        if (!same) clean_queue(qb);
        send_record(link_a, qa, start, 3, 1'b0);
        send_record(link_b, qb, start + 5000, 3, 1'b0);
        wait_quiet(IDLE_GAP);

        first_id = send_flush(qa, start, 3, 1 << link_a, 7'h7F);
        while (!flushes[first_id].transferred) @(posedge clk);
        offer_gap = gap;
        offer_after_tag = flushes[first_id].tag;
        arm_probe();
        second_id = send_flush(qb, start + 5000, 3, 1 << link_b, 7'h7F);
        wait_flush(first_id, 4000);
        wait_flush(second_id, 4000);
        check_probe(second_id, what);
        if (flushes[second_id].t_xfer != flushes[first_id].t_ack + 1 + gap) begin
          fail($sformatf("stimulus: %s transferred at edge %0d, acknowledgment taken at edge %0d",
                         what, flushes[second_id].t_xfer, flushes[first_id].t_ack + 1));
        end
        offer_after_tag = -1;
      end
    end
  endtask

  // The last live context freed by a late completion, after its FLUSH timed
  // out and was acknowledged, and a FLUSH offered 0 to 5 edges after that
  // completion transfers.
  task automatic gates_flush_after_late_completion();
    register_write(ADDR_TIMEOUT, 100);
    for (int gap = 0; gap <= 5; gap++) begin
      int link_a = (gap + 2) % LINKS;
      int link_b = (gap + 3) % LINKS;
      int qa = 200 + gap * 20;
      int qb = qa + 3;
      int start = random_range(0, 200000);
      int first_id;
      int second_id;
      int late;
      int due;
      string what = $sformatf("FLUSH %0d edges after the last context was freed by a late completion", gap);

      clean_queue(qa);
      clean_queue(qb);
      send_record(link_a, qa, start, 3, 1'b0);
      send_record(link_b, qb, start, 3, 1'b0);
      set_reply(link_a, 2, 1);
      wait_quiet(IDLE_GAP);
      first_id = send_flush(qa, start, 3, (1 << link_a) | STATUS_TIMEOUT, 7'h7F);
      wait_flush(first_id, 1000);
      gates_timeouts++;
      check_timeout_window(first_id, $sformatf("timed-out FLUSH before the late completion %0d", gap));
      set_reply(link_a, 0, 16);

      // The context stays live until the completion, with the block idle
      wait_cycles(IDLE_GAP);
      due = edge_count + 3;
      late = late_completion(link_a, due);
      offer_edge = due + gap;
      arm_probe();
      second_id = send_flush(qb, start, 3, 1 << link_b, 7'h7F);
      wait_flush(second_id, 4000);
      check_probe(second_id, what);
      if (late >= 0 && reads[late].t_cpl != due) begin
        fail($sformatf("stimulus: late completion at edge %0d, wanted %0d", reads[late].t_cpl, due));
      end
      if (flushes[second_id].t_xfer != due + gap) begin
        fail($sformatf("stimulus: %s transferred at edge %0d, completion at edge %0d", what,
                       flushes[second_id].t_xfer, due));
      end
      offer_edge = 0;

      // The timed-out read restored the range
      flush_and_wait(qa, start, 3, 1 << link_a, 7'h7F);
      flush_and_wait(qa, start, 3, 0, 7'h7F);
    end
    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);
  endtask

  // The first FLUSH after several thousand idle cycles times out within its
  // window, with a short TIMEOUT and with the reset value.
  task automatic gates_timeout_after_long_idle();
    int idle_lengths [3] = '{3000, 4321, 3000};
    int timeouts [3] = '{100, 100, TIMEOUT_RESET};
    for (int i = 0; i < 3; i++) begin
      int link = 3 - i;
      int q = 330 + i * 10;
      int start = random_range(0, 200000);
      int id;
      string what = $sformatf("first FLUSH after %0d idle cycles", idle_lengths[i]);

      register_write(ADDR_TIMEOUT, timeouts[i]);
      clean_queue(q);
      send_record(link, q, start, 3, 1'b0);
      set_reply(link, 2, 1);
      wait_quiet(idle_lengths[i]);
      id = send_flush(q, start, 3, (1 << link) | STATUS_TIMEOUT, 7'h7F);
      wait_flush(id, timeouts[i] * 2 + 200);
      gates_timeouts++;
      check_timeout_window(id, what);

      // A late completion frees the context, and the range was restored
      set_reply(link, 0, 16);
      wait_cycles(IDLE_GAP);
      void'(late_completion(link, edge_count + 3));
      wait_quiet(IDLE_GAP);
      flush_and_wait(q, start, 3, 1 << link, 7'h7F);
      flush_and_wait(q, start, 3, 0, 7'h7F);
    end
    register_write(ADDR_TIMEOUT, TIMEOUT_RESET);
  endtask

  // Records that reach a link 1 to 6 edges after the last record of a burst
  // transferred there, once with the link alone and once with the other link
  // of its half sending to the same bank, which can leave records waiting
  // in the ingress FIFO after the last transfer.
  task automatic gates_records_after_burst();
    for (int crowded = 0; crowded < 2; crowded++) begin
      for (int gap = 1; gap <= (crowded ? 10 : 6); gap++) begin
        int link = gap % LINKS;
        int other = link ^ 1;
        int q_burst = 400 + crowded * 100 + gap * 8;
        int q_other = q_burst + 4;
        int q_late = q_burst + 1;
        int start = random_range(0, 200000);
        int last;
        int id;

        clean_queue(q_burst);
        clean_queue(q_late);
        if (crowded) clean_queue(q_other);
        wait_quiet(IDLE_GAP);
        for (int i = 0; i < 24; i++) begin
          send_record(link, q_burst, start + 2 * i, 0, 1'b0);
          if (crowded) send_record(other, q_other, start + 2 * i, 0, 1'b0);
        end
        while (record_fifo[link].size() != 0) @(posedge clk);
        last = last_record_edge[link];
        record_offer_edge[link] = last + gap;
        send_record(link, q_late, start, 1, 1'b0);
        while (record_fifo[link].size() != 0) @(posedge clk);
        record_offer_edge[link] = 0;
        if (!crowded && last_record_edge[link] != last + gap) begin
          fail($sformatf("stimulus: record at edge %0d, %0d edges after the burst, wanted %0d",
                         last_record_edge[link], last_record_edge[link] - last, gap));
        end
        wait_cycles(20);

        flush_and_wait(q_late, start, 1, 1 << link, 7'h7F);
        flush_and_wait(q_late, start, 1, 0, 7'h7F);
        flush_and_wait(q_burst, start, 46, 1 << link, 7'h7F);
        if (crowded) flush_and_wait(q_other, 0, WHOLE, 1 << other, 7'h7F);
      end
    end
  endtask

  // FLUSHes offered from 3 edges before to 10 edges after the last record
  // of a short burst on one link, so that for some offset the lookup
  // reaches the crossbar of that half in the cycle after it emptied. The
  // FLUSH names either the burst's queue, which at least the burst's first
  // record reached before it, or a queue dirty on the other link of the half.
  // The records contend with the lookup, so its latency is printed and not
  // held to the limit of 8 cycles.
  task automatic gates_lookup_after_records();
    for (int variant = 0; variant < 2; variant++) begin
      string latencies = "";
      string which = "burst's";
      for (int offset = -3; offset <= 10; offset++) begin
        int link = (offset + 3) % LINKS;
        int other = link ^ 1;
        int q_record = 600 + variant * 100 + (offset + 3) * 4;
        int q_lookup = q_record + 2;
        int start = random_range(0, 200000);
        int first_edge;
        int id;
        string what;

        if (variant) which = "other link's";
        what = $sformatf("FLUSH of the %s queue %0d edges after the last record of a burst", which, offset);
        clean_queue(q_record);
        if (variant) begin
          clean_queue(q_lookup);
          send_record(other, q_lookup, start + 100, 5, 1'b0);
        end
        wait_quiet(IDLE_GAP);

        first_edge = edge_count + 10;
        record_offer_edge[link] = first_edge;
        for (int i = 0; i < 4; i++) send_record(link, q_record, start + 3 * i, 1, 1'b0);
        offer_edge = first_edge + 3 + offset;
        arm_probe();
        if (variant) id = send_flush(q_lookup, start + 100, 5, 1 << other, 7'h7F);
        else id = send_flush(q_record, start, 11, 1 << link, 7'h7F);
        wait_flush(id, 4000);
        if (probe_result < 0) fail($sformatf("%s: no read request seen", what));
        latencies = {latencies, $sformatf(" %0d", probe_result)};
        probe_edge = -1;
        if (last_record_edge[link] != first_edge + 3 || flushes[id].t_xfer != first_edge + 3 + offset) begin
          fail($sformatf("stimulus: %s: records to edge %0d and FLUSH at edge %0d, wanted %0d and %0d", what,
                         last_record_edge[link], flushes[id].t_xfer, first_edge + 3, first_edge + 3 + offset));
        end
        record_offer_edge[link] = 0;
        offer_edge = 0;
        wait_quiet(20);
        clean_queue(q_record);
      end
      $display("gates: lookup cycles of FLUSHes of the %s queue at offsets -3 to 10:%s", which, latencies);
    end
  endtask

  // Each event meets an idle block: a stray completion, a completion with
  // error, a record with bad parity, a link disable and enable, and an APB
  // read and clear of every counter.
  task automatic gates_events_after_idle();
    int q = 900;
    int start = random_range(0, 200000);
    logic [11:0] counters [6] = '{ADDR_ECC_CORRECTED, ADDR_ECC_UNCORRECTED, ADDR_PARITY_ERRORS,
                                  ADDR_STRAY_COMPLETIONS, ADDR_TIMEOUTS, ADDR_COMPLETION_ERRORS};
    string names [6] = '{"ECC_CORRECTED", "ECC_UNCORRECTED", "PARITY_ERRORS",
                         "STRAY_COMPLETIONS", "TIMEOUTS", "COMPLETION_ERRORS"};

    // Stray completion
    wait_quiet(IDLE_GAP);
    inject_completion(1, 77, 1'b0);
    wait_quiet(IDLE_GAP);
    check_counter(ADDR_STRAY_COMPLETIONS, stray_expected, "STRAY_COMPLETIONS after a stray completion on an idle block");

    // Completion with error, then its restored range
    clean_queue(q);
    send_record(2, q, start, 3, 1'b0);
    set_reply(2, 1, 16);
    wait_quiet(IDLE_GAP);
    flush_and_wait(q, start, 3, 7'h24, 7'h7F);
    gates_completion_errors++;
    set_reply(2, 0, 16);
    wait_quiet(IDLE_GAP);
    flush_and_wait(q, start, 3, 7'h04, 7'h7F);
    flush_and_wait(q, start, 3, 7'h00, 7'h7F);

    // Record with bad parity: every FLUSH reads the link until a read
    // issued after the error completes
    clean_queue(q + 2);
    wait_quiet(IDLE_GAP);
    send_record(0, q + 1, start, 0, 1'b1);
    wait_quiet(IDLE_GAP);
    check_counter(ADDR_STATUS, 32'h17, "STATUS after a parity error on an idle block");
    wait_quiet(IDLE_GAP);
    flush_and_wait(q + 2, 0, 50, 7'h01, 7'h7F);
    check_counter(ADDR_STATUS, 32'h07, "STATUS after a good read issued after the parity error");
    flush_and_wait(q + 2, 0, 50, 7'h00, 7'h7F);

    // Link disable and enable, a completion on the disabled link, and a
    // FLUSH on each side of the enable
    clean_queue(q + 3);
    send_record(3, q + 3, start, 3, 1'b0);
    wait_quiet(IDLE_GAP);
    register_write(ADDR_CTRL, 32'h17);
    wait_quiet(IDLE_GAP);
    inject_completion(3, 9, 1'b0);
    wait_quiet(IDLE_GAP);
    flush_and_wait(q + 3, start, 3, STATUS_ERROR, 7'h7F);
    wait_quiet(IDLE_GAP);
    register_write(ADDR_CTRL, 32'h1F);
    wait_quiet(IDLE_GAP);
    flush_and_wait(q + 3, start, 3, 7'h08, 7'h7F);
    flush_and_wait(q + 3, start, 3, 7'h00, 7'h7F);

    // Every counter read, cleared and read again, each access on an idle block
    foreach (counters[i]) begin
      int expected;
      case (counters[i])
        ADDR_ECC_CORRECTED:     expected = corrected_expected;
        ADDR_ECC_UNCORRECTED:   expected = uncorrected_expected;
        ADDR_PARITY_ERRORS:     expected = parity_expected[0] | (parity_expected[1] << 8) |
                                           (parity_expected[2] << 16) | (parity_expected[3] << 24);
        ADDR_STRAY_COMPLETIONS: expected = stray_expected;
        ADDR_TIMEOUTS:          expected = gates_timeouts;
        default:                expected = gates_completion_errors;
      endcase
      wait_quiet(IDLE_GAP);
      check_counter(counters[i], expected, {names[i], " on an idle block"});
      wait_quiet(IDLE_GAP);
      register_write(counters[i], 32'h0);
      wait_quiet(IDLE_GAP);
      check_counter(counters[i], 0, {names[i], " after a write on an idle block"});
    end
    gates_timeouts = 0;
    gates_completion_errors = 0;
  endtask

  task automatic run_gates();
    int worst = 0;
    start_up(TIMEOUT_RESET);
    strict_force = 1'b1;
    set_reply_all(0, 16);
    fork
      background_traffic();
    join_none

    gates_flush_after_ack();
    gates_flush_after_late_completion();
    gates_timeout_after_long_idle();
    gates_records_after_burst();
    gates_lookup_after_records();
    gates_events_after_idle();

    // Normal traffic after all of it
    set_reply_all(0, 40);
    background_queue_low = 1024;
    background_queue_high = 2047;
    background_record_percent = 50;
    background_flush_interval = 8;
    background_on = 1'b1;
    wait_cycles(1500);
    background_on = 1'b0;

    foreach (gates_lookups[i]) if (gates_lookups[i] > worst) worst = gates_lookups[i];
    $display("gates: %0d lookups on an idle block, worst %0d cycles", gates_lookups.size(), worst);
    final_checks();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    real watchdog_ns;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (rng_state == 0) rng_state = 1;

    for (int link = 0; link < LINKS; link++) begin
      reply_mode[link] = 0;
      reply_delay[link] = 16;
      read_ready_mode[link] = 0;
      proof_value[link] = -1;
      proof_before[link] = -1;
      proof_edge[link] = -1;
      error_cpl_edge[link] = -1;
      read_held_edge[link] = -1;
      reads_total[link] = 0;
      last_record_edge[link] = -1;
      first_record_edge[link] = 0;
      first_ready_edge[link] = 0;
      record_stalls[link] = 0;
      link_records[link] = 0;
      record_data[link] = '0;
      record_offer_edge[link] = 0;
      cpl_data[link] = '0;
    end
    for (int t = 0; t < TAGS; t++) tag_queued[t] = 1'b0;
    model_core_reset();
    core_reset_pending = 1'b0;
    rst_assert_edge = 0;

    case (test_name)
      "lookup":     watchdog_ns = 20000.0;
      "throughput": watchdog_ns = 40000.0;
      "workload":   watchdog_ns = 40000.0;
      "random":     watchdog_ns = 60000.0;
      "cases":      watchdog_ns = 400000.0;
      "gates":      watchdog_ns = 80000.0;
      default:      watchdog_ns = 120000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        end_of_run();
      end
    join_none

    case (test_name)
      "lookup":     run_lookup();
      "throughput": run_throughput();
      "workload":   run_workload();
      "ordering":   run_ordering();
      "errors":     run_errors();
      "resets":     run_resets();
      "random":     run_random();
      "contexts":   run_contexts();
      "cases":      run_cases();
      "gates":      run_gates();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    end_of_run();
  end

endmodule
