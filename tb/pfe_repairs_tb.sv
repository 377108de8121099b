// =============================================================================
// pfe_repairs_tb.sv      Context fairness, reset edges and disable reads
// =============================================================================

module pfe_repairs_tb;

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
  localparam int MAX_FLUSHES   = 16384;
  localparam int PRINT_LIMIT   = 30;
  localparam real WATCHDOG_NS  = 400000.0;

  // A unit takes the core reset at the fourth clk edge after rst_n falls,
  // and its port outputs are low from that edge on.
  localparam int UNIT_RESET_EDGE = 4;

  // Wait bound of the restore runs, from transfer to acknowledgment. A
  // FLUSH is given a context one cycle after its transfer, its lookup takes
  // up to 8 cycles, and it times out at most 1.25 x TIMEOUT + 16 cycles
  // after it was given the context. Its restores and then its
  // acknowledgment wait behind at most one turn of each of the other 127
  // contexts, allowed 16 cycles for four restores and 4 cycles for an
  // acknowledgment.
  localparam int RESTORE_TURN  = 16;
  localparam int ACK_TURN      = 4;

  // Once a FLUSH is ready to be served, each of the other contexts takes at
  // most one turn ahead of it. Later FLUSHes that transferred while it still
  // waited for its reads or its timeout come on top, at most one for every
  // four cycles of that wait (the FLUSH port's rate), or for every eight
  // where the source offers no more.
  localparam int PASS_LIMIT    = CONTEXTS - 1;
  localparam int PORT_CYCLES   = 4;

  // Interface specification 6.3: with flush_ack_ready high, flush_ack_valid
  // rises at most 4 x n + 7 cycles after the FLUSH's last completion, where
  // n acknowledgments are taken ahead of it.
  localparam int ACK_LATENCY   = 7;

  localparam logic [11:0] ADDR_CTRL              = 12'h000;
  localparam logic [11:0] ADDR_STATUS            = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT           = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUTS          = 12'h020;

  localparam logic [31:0] CTRL_OPEN      = 32'h1F;
  localparam int          STATUS_ERROR   = 32;

  // FLUSH sources
  localparam int SOURCE_NONE    = 0;
  localparam int SOURCE_RESTORE = 1;
  localparam int SOURCE_RANDOM  = 2;
  localparam int SOURCE_LOOSE   = 3;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef struct {
    int       due;
    bit [6:0] context_number;
    bit       error;
    int       flush;
  } completion_t;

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

  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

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

  initial begin
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string test_name = "none";
  int    errors    = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("CHECK FAILED cycle %0d (%0t): %s", edge_count, $realtime, message);
    end
  endfunction

  task automatic end_of_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d check failures", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run not finished after %0.0f ns", WATCHDOG_NS));
    end_of_run();
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  // Port behaviour, set by each test
  int  read_percent        = 100;
  int  reply_low           = 16;
  int  reply_high          = 16;
  int  reply_error_percent = 0;
  int  ack_percent         = 100;
  int  record_percent      = 0;
  bit  read_hold   [LINKS];
  bit  reply_drop  [LINKS];

  // FLUSH source
  int  source          = SOURCE_NONE;
  int  source_gap      = 0;
  int  source_percent  = 100;
  int  source_queue    = 0;
  int  not_before_edge = 0;

  // Records
  logic [39:0] record_fifo [LINKS][$];
  int          records_pushed [LINKS];
  int          records_sent   [LINKS];

  // FLUSHes, in transfer order
  int       flush_count = 0;
  int       flush_fifo[$];
  int       outstanding[$];
  int       tag_owner   [TAGS];
  int       queue_owner [QUEUES];
  int       next_tag = 0;
  bit       track    = 1'b1;

  int       flush_tag          [MAX_FLUSHES];
  int       flush_queue        [MAX_FLUSHES];
  int       flush_start        [MAX_FLUSHES];
  int       flush_pages        [MAX_FLUSHES];
  int       flush_record_link  [MAX_FLUSHES];
  int       flush_record_index [MAX_FLUSHES];
  int       flush_transfer     [MAX_FLUSHES];
  int       flush_ack_edge     [MAX_FLUSHES];
  int       flush_valid_edge   [MAX_FLUSHES];
  int       flush_acks_at_valid[MAX_FLUSHES];
  bit [6:0] flush_status       [MAX_FLUSHES];
  int       flush_context      [MAX_FLUSHES];
  bit [3:0] flush_reads        [MAX_FLUSHES];
  int       flush_pending      [MAX_FLUSHES];
  bit       flush_failed_read  [MAX_FLUSHES];
  int       flush_last_cpl     [MAX_FLUSHES];
  int       flush_acks_at_cpl  [MAX_FLUSHES];
  int       flush_passed       [MAX_FLUSHES];
  bit       flush_reported     [MAX_FLUSHES];

  // Reads and completions
  completion_t completion_list [LINKS][$];
  int          read_sequence   [LINKS];
  int          reads_seen      [LINKS];
  bit          stray_completions = 1'b0;

  // Fairness checks and figures
  bit  fairness       = 1'b0;
  bit  restore_test   = 1'b0;
  bit  exact_status   = 1'b0;
  int  expect_status  = -1;
  int  timeout_cycles = TIMEOUT_RESET;
  int  port_gap       = PORT_CYCLES;
  int  wait_limit     = 0;
  int  acks_total     = 0;
  int  longest_wait   = 0;
  int  longest_flush  = -1;
  int  most_passed    = 0;
  int  most_flush     = -1;
  int  pass_margin    = 1000000;

  // Acknowledgment wait with flush_ack_ready held high
  bit  measure_ack_wait    = 1'b0;
  int  ack_wait_count      = 0;
  int  ack_wait_max        = 0;
  int  ack_wait_between    = 0;
  int  ack_wait_excess     = -1000000;
  int  restore_wait_count  = 0;
  int  restore_wait_max    = 0;
  int  restore_wait_excess = -1000000;

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      record_data[link]    = '0;
      cpl_data[link]       = '0;
      read_hold[link]      = 1'b0;
      reply_drop[link]     = 1'b0;
      records_pushed[link] = 0;
      records_sent[link]   = 0;
      read_sequence[link]  = 0;
      reads_seen[link]     = 0;
    end
    for (int tag = 0; tag < TAGS; tag++) tag_owner[tag] = -1;
    for (int q = 0; q < QUEUES; q++) queue_owner[q] = -1;
  end

  // ===========================================================================
  // Records and FLUSHes
  // ===========================================================================

  function automatic logic [39:0] record_word(int q, int start, int pages_minus_one);
    logic [39:0] word;
    word = {11'(q), 18'(start), 10'(pages_minus_one), 1'b0};
    word[0] = ^word[39:1];
    return word;
  endfunction

  function automatic int push_record(int link, int q, int start, int pages_minus_one);
    record_fifo[link].push_back(record_word(q, start, pages_minus_one));
    records_pushed[link]++;
    return records_pushed[link];
  endfunction

  // A tracked FLUSH takes a tag and a queue that no outstanding FLUSH holds,
  // so that its acknowledgment and its read requests name it alone.
  function automatic int new_flush(int q, int start, int pages_minus_one, int record_link);
    int id = flush_count;
    int tag = -1;
    flush_count++;

    for (int step = 0; step < TAGS && tag < 0; step++) begin
      if (tag_owner[(next_tag + step) % TAGS] < 0) tag = (next_tag + step) % TAGS;
    end
    if (tag < 0) begin
      fail("no free tag");
      tag = 0;
    end
    next_tag = (tag + 1) % TAGS;
    if (track) begin
      tag_owner[tag] = id;
      queue_owner[q] = id;
    end

    flush_tag[id]           = tag;
    flush_queue[id]         = q;
    flush_start[id]         = start;
    flush_pages[id]         = pages_minus_one;
    flush_record_link[id]   = record_link;
    flush_record_index[id]  = 0;
    flush_transfer[id]      = -1;
    flush_ack_edge[id]      = -1;
    flush_valid_edge[id]    = -1;
    flush_acks_at_valid[id] = 0;
    flush_status[id]        = '0;
    flush_context[id]       = -1;
    flush_reads[id]         = '0;
    flush_pending[id]       = 0;
    flush_failed_read[id]   = 1'b0;
    flush_last_cpl[id]      = -1;
    flush_acks_at_cpl[id]   = 0;
    flush_passed[id]        = 0;
    flush_reported[id]      = 1'b0;

    // A FLUSH just after a record waits until the record has transferred
    if (record_link >= 0) begin
      flush_record_index[id] = push_record(record_link, q,
                                           start + random_range(0, 64),
                                           random_range(0, 63));
    end

    flush_fifo.push_back(id);
    return id;
  endfunction

  function automatic int free_queue();
    int q = random_range(0, QUEUES - 1);
    while (queue_owner[q] >= 0) q = (q + 1) % QUEUES;
    return q;
  endfunction

  // One new FLUSH from the running source
  function automatic void source_step();
    int q;
    int start;
    int pages_minus_one;
    if (flush_fifo.size() != 0 || !chance(source_percent)) return;
    if (flush_count >= MAX_FLUSHES - 1) return;

    case (source)
      SOURCE_RESTORE: begin
        void'(new_flush(source_queue, 0, WHOLE - 1, -1));
        source_queue = (source_queue + 1) % QUEUES;
      end
      SOURCE_RANDOM: begin
        q = free_queue();
        start = random_range(0, 4095);
        pages_minus_one = chance(20) ? WHOLE : random_range(0, 255);
        void'(new_flush(q, start, pages_minus_one, chance(50) ? random_range(0, LINKS - 1) : -1));
      end
      SOURCE_LOOSE: begin
        void'(new_flush(random_range(0, QUEUES - 1), random_range(0, 262143),
                        random_range(0, WHOLE), -1));
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void remove_outstanding(int id);
    for (int i = 0; i < outstanding.size(); i++) begin
      if (outstanding[i] == id) begin
        outstanding.delete(i);
        return;
      end
    end
  endfunction

  // ===========================================================================
  // Port events
  // ===========================================================================

  function automatic void on_flush_transfer(int at_edge);
    int id = flush_fifo.pop_front();
    flush_transfer[id] = at_edge;
    not_before_edge = at_edge + source_gap;
    if (track) outstanding.push_back(id);
  endfunction

  function automatic void on_read(int link, logic [23:0] data, int at_edge);
    int context_number = int'(data[23:17]);
    int q = int'(data[16:6]);
    int id = -1;
    completion_t reply;

    reads_seen[link]++;
    if (track) begin
      if (int'(data[5:0]) != read_sequence[link]) begin
        fail($sformatf("link %0d: request sequence %0d, expected %0d", link, data[5:0], read_sequence[link]));
      end
      read_sequence[link] = (int'(data[5:0]) + 1) % 64;

      id = queue_owner[q];
      if (id < 0 || flush_transfer[id] < 0) begin
        fail($sformatf("link %0d: request for queue %0d, context %0d, with no FLUSH of that queue outstanding",
                       link, q, context_number));
        id = -1;
      end else begin
        if (flush_context[id] >= 0 && flush_context[id] != context_number) begin
          fail($sformatf("FLUSH %0d (tag %0d): requests name contexts %0d and %0d",
                         id, flush_tag[id], flush_context[id], context_number));
        end
        if (flush_reads[id][link]) begin
          fail($sformatf("FLUSH %0d (tag %0d): second request on link %0d", id, flush_tag[id], link));
        end
        flush_context[id] = context_number;
        flush_reads[id][link] = 1'b1;
        flush_pending[id]++;
      end
    end

    if (!reply_drop[link]) begin
      reply.due            = at_edge + random_range(reply_low, reply_high);
      reply.context_number = 7'(context_number);
      reply.error          = chance(reply_error_percent);
      reply.flush          = id;
      begin
        int place = completion_list[link].size();
        while (place > 0 && completion_list[link][place - 1].due > reply.due) place--;
        completion_list[link].insert(place, reply);
      end
    end
  endfunction

  function automatic void release_queue(int id);
    if (flush_ack_edge[id] >= 0 && flush_pending[id] == 0 && queue_owner[flush_queue[id]] == id) begin
      queue_owner[flush_queue[id]] = -1;
    end
  endfunction

  function automatic void on_completion(completion_t reply, int at_edge);
    int id = reply.flush;
    if (id < 0) return;
    flush_pending[id]--;
    flush_last_cpl[id]    = at_edge;
    flush_acks_at_cpl[id] = acks_total;
    if (reply.error) flush_failed_read[id] = 1'b1;
    release_queue(id);
  endfunction

  function automatic void check_status(int id, bit [6:0] status);
    if (expect_status >= 0 && status != 7'(expect_status)) begin
      fail($sformatf("FLUSH %0d (tag %0d, queue %0d): status %02h, expected %02h",
                     id, flush_tag[id], flush_queue[id], status, expect_status));
    end

    // Without timeouts the read bits name every request, and error follows
    // the completions
    if (exact_status) begin
      if (status[3:0] != flush_reads[id] || status[6] || status[4]
          || status[5] != flush_failed_read[id] || flush_pending[id] != 0) begin
        fail($sformatf("FLUSH %0d (tag %0d, queue %0d): status %02h with requests %04b, %0d reads pending, failed read %0d",
                       id, flush_tag[id], flush_queue[id], status, flush_reads[id], flush_pending[id],
                       flush_failed_read[id]));
      end
    end
  endfunction

  // Cycles from the transfer to the point where the FLUSH is ready to be
  // served: its timeout in the restore runs, else its last completion, with
  // a restore turn after a failed read.
  function automatic int pass_bound(int id);
    int before_ready;
    if (restore_test) begin
      before_ready = (5 * timeout_cycles) / 4 + 17;
    end else if (flush_reads[id] == 0 || flush_last_cpl[id] < 0) begin
      before_ready = LOOKUP_LIMIT;
    end else begin
      before_ready = flush_last_cpl[id] - flush_transfer[id] + (flush_failed_read[id] ? RESTORE_TURN : 0);
    end
    return PASS_LIMIT + (before_ready + port_gap - 1) / port_gap;
  endfunction

  function automatic void on_ack(logic [15:0] data, int at_edge);
    int tag = int'(data[15:7]);
    int id;
    int waited;

    acks_total++;
    if (!track) return;

    id = tag_owner[tag];
    if (id < 0 || flush_transfer[id] < 0) begin
      fail($sformatf("acknowledgment with tag %0d names no outstanding FLUSH", tag));
      return;
    end

    flush_ack_edge[id] = at_edge;
    flush_status[id]   = data[6:0];
    tag_owner[tag]     = -1;
    remove_outstanding(id);
    release_queue(id);
    check_status(id, data[6:0]);

    // Every outstanding FLUSH transferred before this one is passed by it
    foreach (outstanding[i]) begin
      if (outstanding[i] < id) flush_passed[outstanding[i]]++;
    end
    if (fairness && flush_passed[id] > pass_bound(id)) begin
      fail($sformatf("FLUSH %0d (tag %0d, context %0d, transferred at cycle %0d) passed by %0d later FLUSHes, more than %0d",
                     id, flush_tag[id], flush_context[id], flush_transfer[id], flush_passed[id], pass_bound(id)));
    end

    waited = at_edge - flush_transfer[id];
    if (waited > longest_wait) begin
      longest_wait  = waited;
      longest_flush = id;
    end
    if (pass_bound(id) - flush_passed[id] < pass_margin) pass_margin = pass_bound(id) - flush_passed[id];
    if (flush_passed[id] > most_passed) begin
      most_passed = flush_passed[id];
      most_flush  = id;
    end

    // Ready point: the last completion, with the restore of a failed read
    // included in the second figure
    if (measure_ack_wait && flush_reads[id] != 0 && flush_last_cpl[id] >= 0
        && flush_valid_edge[id] >= flush_last_cpl[id] && !data[4]) begin
      int ready_wait = flush_valid_edge[id] - flush_last_cpl[id];
      int between    = flush_acks_at_valid[id] - flush_acks_at_cpl[id];
      if (!flush_failed_read[id]) begin
        ack_wait_count++;
        if (ready_wait > ack_wait_max) begin
          ack_wait_max     = ready_wait;
          ack_wait_between = between;
        end
        if (ready_wait - 4 * between > ack_wait_excess) ack_wait_excess = ready_wait - 4 * between;
      end else begin
        restore_wait_count++;
        if (ready_wait > restore_wait_max) restore_wait_max = ready_wait;
        if (ready_wait - 4 * between > restore_wait_excess) restore_wait_excess = ready_wait - 4 * between;
      end
    end
  endfunction

  // Wait check on every outstanding FLUSH
  function automatic void check_waits(int at_edge);
    if (!fairness || wait_limit <= 0) return;
    foreach (outstanding[i]) begin
      int id = outstanding[i];
      if (!flush_reported[id] && at_edge - flush_transfer[id] > wait_limit) begin
        flush_reported[id] = 1'b1;
        fail($sformatf("FLUSH %0d (tag %0d, context %0d, transferred at cycle %0d) not acknowledged within %0d cycles, passed by %0d later FLUSHes",
                       id, flush_tag[id], flush_context[id], flush_transfer[id], wait_limit, flush_passed[id]));
      end
    end
  endfunction

  // ===========================================================================
  // Reset watch
  // ===========================================================================

  // From the fourth edge after rst_n falls until the sweep has ended every
  // ready and valid output of the core ports must be low. The record and
  // completion ports may open from the end of the sweep, and the FLUSH side
  // stays low until FLUSH_EN is written again.
  localparam int GROUP_RECORD = 0;
  localparam int GROUP_FLUSH  = 1;
  localparam int GROUP_CPL    = 2;
  localparam int GROUP_READ   = 3;
  localparam int GROUP_ACK    = 4;

  bit    reset_watch      = 1'b0;
  int    reset_fall_edge  = 0;
  int    reset_rise_edge  = -1;
  bit    sweep_ended      = 1'b0;
  int    sweep_end_edge   = 0;
  bit    flush_side_quiet = 1'b0;
  int    late_high     [5];
  int    late_transfer [5];
  int    early_transfer[5];
  int    late_high_total     = 0;
  int    late_transfer_total = 0;
  string group_name [5] = '{"record", "FLUSH", "completion", "read request", "acknowledgment"};

  function automatic void watch_group(int group, bit out_high, bit transfer, int edges, string what);
    if (out_high) begin
      late_high[group]++;
      late_high_total++;
      fail($sformatf("%s high %0d clk edges after rst_n fell (%s)", what, edges, group_name[group]));
    end
    if (transfer) begin
      late_transfer[group]++;
      late_transfer_total++;
      fail($sformatf("%s transfer at clk edge %0d after rst_n fell", group_name[group], edges + 1));
    end
  endfunction

  // Outputs at this falling edge stand from the last rising edge, which is
  // edge number `edges` after rst_n fell. A handshake seen here transfers at
  // edge edges + 1.
  function automatic void check_reset_ports();
    int  edges;
    bit  in_sweep;
    if (!reset_watch) return;
    edges = edge_count - reset_fall_edge;

    if (edges < UNIT_RESET_EDGE) begin
      for (int link = 0; link < LINKS; link++) begin
        if (record_valid[link] && record_ready[link]) early_transfer[GROUP_RECORD]++;
        if (cpl_valid[link] && cpl_ready[link]) early_transfer[GROUP_CPL]++;
        if (read_valid[link] && read_ready[link]) early_transfer[GROUP_READ]++;
      end
      if (flush_req_valid && flush_req_ready) early_transfer[GROUP_FLUSH]++;
      if (flush_ack_valid && flush_ack_ready) early_transfer[GROUP_ACK]++;
      return;
    end

    // The sweep lasts 256 cycles after the release, so no port may open
    // before then.
    in_sweep = !sweep_ended;
    if (in_sweep && reset_rise_edge >= 0 && edge_count >= reset_rise_edge + SWEEP_CYCLES
        && (record_ready != 0 || cpl_ready != 0)) begin
      sweep_ended    = 1'b1;
      sweep_end_edge = edge_count;
      in_sweep       = 1'b0;
    end

    if (in_sweep) begin
      for (int link = 0; link < LINKS; link++) begin
        watch_group(GROUP_RECORD, record_ready[link], record_valid[link] && record_ready[link], edges,
                    $sformatf("link%0d_record_ready", link));
        watch_group(GROUP_CPL, cpl_ready[link], cpl_valid[link] && cpl_ready[link], edges,
                    $sformatf("link%0d_cpl_ready", link));
      end
    end
    if (in_sweep || flush_side_quiet) begin
      for (int link = 0; link < LINKS; link++) begin
        watch_group(GROUP_READ, read_valid[link], read_valid[link] && read_ready[link], edges,
                    $sformatf("link%0d_read_valid", link));
      end
      watch_group(GROUP_FLUSH, flush_req_ready, flush_req_valid && flush_req_ready, edges, "flush_req_ready");
      watch_group(GROUP_ACK, flush_ack_valid, flush_ack_valid && flush_ack_ready, edges, "flush_ack_valid");
    end
  endfunction

  // ===========================================================================
  // Cycle engine
  // ===========================================================================

  // Test 4 pulse: read_ready of one held link is high in the single cycle
  // that ends at edge apb_start_edge + pulse_offset + 1.
  bit pulse_armed   = 1'b0;
  int pulse_link    = 0;
  int pulse_offset  = 0;
  int apb_start_edge = -1000000;

  // Inputs change at the falling edge, and a handshake judged here
  // transfers at the next rising edge.
  always @(negedge clk) begin
    int next_edge;
    int id;
    int record_link;

    next_edge = edge_count + 1;

    // Records
    for (int link = 0; link < LINKS; link++) begin
      if (record_percent > 0 && record_fifo[link].size() == 0 && chance(record_percent)) begin
        void'(push_record(link, random_range(0, QUEUES - 1), random_range(0, 262143), random_range(0, 63)));
      end
      record_valid[link] = record_fifo[link].size() != 0;
      record_data[link]  = record_valid[link] ? record_fifo[link][0] : '0;
    end

    // FLUSH source
    if (source != SOURCE_NONE) source_step();
    flush_req_valid = 1'b0;
    flush_req_data  = '0;
    if (flush_fifo.size() != 0 && next_edge >= not_before_edge) begin
      id   = flush_fifo[0];
      record_link = flush_record_link[id];
      if (record_link < 0 || records_sent[record_link] >= flush_record_index[id]) begin
        flush_req_valid = 1'b1;
        flush_req_data  = {9'(flush_tag[id]), 11'(flush_queue[id]), 18'(flush_start[id]), 10'(flush_pages[id])};
      end
    end

    // Link controllers
    for (int link = 0; link < LINKS; link++) begin
      if (read_hold[link]) begin
        read_ready[link] = pulse_armed && link == pulse_link && edge_count - apb_start_edge == pulse_offset;
      end else begin
        read_ready[link] = chance(read_percent);
      end

      cpl_valid[link] = 1'b0;
      cpl_data[link]  = '0;
      if (stray_completions) begin
        cpl_valid[link] = 1'b1;
        cpl_data[link]  = {7'(random_range(0, CONTEXTS - 1)), 1'b0};
      end else if (completion_list[link].size() != 0 && completion_list[link][0].due <= next_edge) begin
        cpl_valid[link] = 1'b1;
        cpl_data[link]  = {completion_list[link][0].context_number, completion_list[link][0].error};
      end
    end

    // Transport
    flush_ack_ready = chance(ack_percent);

    check_reset_ports();

    // Handshakes
    for (int link = 0; link < LINKS; link++) begin
      if (record_valid[link] && record_ready[link]) begin
        void'(record_fifo[link].pop_front());
        records_sent[link]++;
      end
    end

    if (flush_req_valid && flush_req_ready) on_flush_transfer(next_edge);

    for (int link = 0; link < LINKS; link++) begin
      if (read_valid[link] && read_ready[link]) on_read(link, read_data[link], next_edge);
    end

    for (int link = 0; link < LINKS; link++) begin
      if (cpl_valid[link] && cpl_ready[link] && !stray_completions) begin
        on_completion(completion_list[link].pop_front(), next_edge);
      end
    end

    if (flush_ack_valid && track) begin
      id = tag_owner[int'(flush_ack_data[15:7])];
      if (id >= 0 && flush_valid_edge[id] < 0) begin
        flush_valid_edge[id]    = edge_count;
        flush_acks_at_valid[id] = acks_total;
      end
    end
    if (flush_ack_valid && flush_ack_ready) on_ack(flush_ack_data, next_edge);

    check_waits(next_edge);
  end

  // ===========================================================================
  // APB
  // ===========================================================================

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    apb_start_edge = edge_count;
    @(negedge pclk);
    apb_enable = 1'b1;
    while (apb_ready !== 1'b1 && waited < 4000) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_ready !== 1'b1) fail($sformatf("APB access to %03h never completed", addr));
    if (apb_slverr !== 1'b0) fail($sformatf("APB access to %03h completed with apb_slverr", addr));
    rdata = apb_rdata;
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    apb_access(1'b1, addr, data, rdata);
  endtask

  task automatic register_read(input logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, '0, data);
  endtask

  // ===========================================================================
  // Start-up
  // ===========================================================================

  task automatic wait_drain(int release_edge);
    logic [31:0] value;
    int waited = 0;
    while (edge_count < release_edge + SWEEP_CYCLES + TIMEOUT_RESET) @(posedge clk);
    do begin
      register_read(ADDR_STATUS, value);
      waited++;
    end while (!value[1] && waited < 200);
    if (value[1:0] != 2'b11) fail($sformatf("STATUS %0h after the drain, expected sweep and drain done", value));
  endtask

  task automatic open_flush_port();
    logic [31:0] value;
    register_write(ADDR_CTRL, CTRL_OPEN);
    register_read(ADDR_STATUS, value);
    if (!value[2]) fail($sformatf("STATUS %0h, FLUSH port not open after FLUSH_EN", value));
  endtask

  // Both resets for 8 pclk cycles, twice their minimum. Queues below
  // fill_queues are made all-dirty on every link during the drain by one
  // record of 1,024 pages each.
  task automatic start_up(int fill_queues);
    int waited = 0;
    int release_edge;

    repeat (8) @(posedge pclk);
    #3.1 presetn = 1'b1;
    #1.7 rst_n = 1'b1;
    release_edge = edge_count;

    while (record_ready != 4'hF && waited < SWEEP_CYCLES + 200) begin
      @(posedge clk);
      waited++;
    end
    if (record_ready != 4'hF) fail("record ports not ready after the sweep");

    for (int q = 0; q < fill_queues; q++) begin
      for (int link = 0; link < LINKS; link++) void'(push_record(link, q, 0, WHOLE));
    end

    wait_drain(release_edge);

    waited = 0;
    while (records_sent[0] + records_sent[1] + records_sent[2] + records_sent[3]
           != records_pushed[0] + records_pushed[1] + records_pushed[2] + records_pushed[3]
           && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) fail("saturating records not accepted");
  endtask

  task automatic wait_outstanding(int limit, string what);
    int waited = 0;
    while ((outstanding.size() != 0 || flush_fifo.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    foreach (outstanding[i]) begin
      int id = outstanding[i];
      fail($sformatf("%s: FLUSH %0d (tag %0d, context %0d, transferred at cycle %0d) never acknowledged, passed by %0d later FLUSHes",
                     what, id, flush_tag[id], flush_context[id], flush_transfer[id], flush_passed[id]));
    end
    if (flush_fifo.size() != 0) fail($sformatf("%s: %0d FLUSHes never transferred", what, flush_fifo.size()));
  endtask

  // ===========================================================================
  // Test 1: restores in turn
  // ===========================================================================

  // Every lookup reads all four links of an all-dirty queue, and every read
  // times out before its completion returns, so every FLUSH owes four
  // restores.
  task automatic restore_order();
    int          timeout = 64;
    int          reply = 400;
    int          load = 14000;
    int          load_start;
    int          first;
    int          flushes;
    int          waited_total = 0;
    logic [31:0] value;

    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("reply=%d", reply));
    void'($value$plusargs("load=%d", load));

    start_up(load / 8 + 16);
    register_write(ADDR_TIMEOUT, 32'(timeout));
    register_read(ADDR_TIMEOUT, value);
    if (value != 32'(timeout)) fail($sformatf("TIMEOUT reads %0d, expected %0d", value, timeout));
    open_flush_port();
    register_write(ADDR_TIMEOUTS, '0);

    reply_low      = reply;
    reply_high     = reply;
    expect_status  = 'h1F;
    restore_test   = 1'b1;
    timeout_cycles = timeout;
    port_gap       = 8;
    wait_limit     = (5 * timeout) / 4 + 16 + 1 + LOOKUP_LIMIT + (CONTEXTS - 1) * (RESTORE_TURN + ACK_TURN);
    fairness       = 1'b1;

    first        = flush_count;
    load_start   = edge_count;
    source_gap   = 8;
    source_queue = 0;
    source       = SOURCE_RESTORE;
    while (edge_count < load_start + load) @(posedge clk);
    source = SOURCE_NONE;
    flushes = 0;
    for (int id = first; id < flush_count; id++) begin
      if (flush_transfer[id] >= 0 && flush_transfer[id] <= load_start + load) flushes++;
    end

    wait_outstanding(wait_limit + reply, "restore_order");
    repeat (reply + 64) @(posedge clk);

    for (int id = first; id < flush_count; id++) begin
      if (flush_ack_edge[id] >= 0) waited_total += flush_ack_edge[id] - flush_transfer[id];
    end
    register_read(ADDR_TIMEOUTS, value);
    if (value != 32'(4 * (flush_count - first))) begin
      fail($sformatf("TIMEOUTS %0d, expected %0d for %0d FLUSHes of four reads", value, 4 * (flush_count - first),
                     flush_count - first));
    end

    $display("restore_order: TIMEOUT %0d, completions after %0d cycles, %0d FLUSHes transferred in a %0d-cycle load (%0d per 1000 cycles), TIMEOUTS %0d",
             timeout, reply, flushes, load, (1000 * flushes) / load, value);
    if (longest_flush >= 0) begin
      $display("restore_order: longest wait %0d cycles (FLUSH %0d, context %0d, transferred %0d cycles into the load), mean %0d, bound %0d",
               longest_wait, longest_flush, flush_context[longest_flush], flush_transfer[longest_flush] - load_start,
               waited_total / (flush_count - first), wait_limit);
    end
    $display("restore_order: most later FLUSHes acknowledged first %0d (FLUSH %0d), bound %0d, least margin to the bound %0d",
             most_passed, most_flush, pass_bound(0), pass_margin);
  endtask

  // ===========================================================================
  // Test 2: acknowledgments in turn
  // ===========================================================================

  task automatic ack_order();
    int load = 20000;
    int measure = 6000;
    int stalled_percent = 10;
    int load_start;
    int first;

    void'($value$plusargs("ack_percent=%d", stalled_percent));
    void'($value$plusargs("load=%d", load));

    start_up(0);
    open_flush_port();

    reply_low           = 2;
    reply_high          = 60;
    reply_error_percent = 2;
    fairness            = 1'b1;
    exact_status        = 1'b1;
    wait_limit          = 0;
    ack_percent         = stalled_percent;

    // Fairness with the acknowledgment port mostly stalled
    first      = flush_count;
    load_start = edge_count;
    source_gap = 0;
    source     = SOURCE_RANDOM;
    while (edge_count < load_start + load) @(posedge clk);
    source = SOURCE_NONE;
    ack_percent = 100;
    wait_outstanding(4000, "ack_order");

    $display("ack_order: flush_ack_ready in %0d%% of cycles: %0d FLUSHes and %0d acknowledgments in %0d cycles, reads %0d %0d %0d %0d",
             stalled_percent, flush_count - first, acks_total, load,
             reads_seen[0], reads_seen[1], reads_seen[2], reads_seen[3]);
    if (longest_flush >= 0) begin
      $display("ack_order: longest wait %0d cycles (FLUSH %0d, context %0d, transferred %0d cycles into the load), most later FLUSHes acknowledged first %0d (FLUSH %0d, bound %0d), least margin to the bound %0d",
               longest_wait, longest_flush, flush_context[longest_flush], flush_transfer[longest_flush] - load_start,
               most_passed, most_flush, most_flush >= 0 ? pass_bound(most_flush) : PASS_LIMIT, pass_margin);
    end

    // Acknowledgment wait with the port always ready
    longest_wait     = 0;
    longest_flush    = -1;
    most_passed      = 0;
    most_flush       = -1;
    pass_margin      = 1000000;
    measure_ack_wait = 1'b1;
    first            = flush_count;
    load_start       = edge_count;
    source           = SOURCE_RANDOM;
    while (edge_count < load_start + measure) @(posedge clk);
    source = SOURCE_NONE;
    wait_outstanding(4000, "ack_order, port ready");

    $display("ack_order: flush_ack_ready high: %0d FLUSHes in %0d cycles, most later FLUSHes acknowledged first %0d, least margin to the bound %0d",
             flush_count - first, measure, most_passed, pass_margin);
    $display("ack_order: last completion to flush_ack_valid, %0d FLUSHes: longest %0d cycles with %0d acknowledgments between, most of wait - 4 x acknowledgments between %0d",
             ack_wait_count, ack_wait_max, ack_wait_between, ack_wait_excess);
    $display("ack_order: failed read's completion to flush_ack_valid, restore included, %0d FLUSHes: longest %0d cycles, most of wait - 4 x acknowledgments between %0d",
             restore_wait_count, restore_wait_max, restore_wait_excess);
    if (ack_wait_count == 0) begin
      fail("ack_order: no FLUSH measured from its last completion with flush_ack_ready high");
    end
    if (ack_wait_excess > ACK_LATENCY) begin
      fail($sformatf("ack_order: flush_ack_valid %0d cycles beyond 4 x n after the last completion, more than %0d",
                     ack_wait_excess, ACK_LATENCY));
    end
  endtask

  // ===========================================================================
  // Test 3: core ports at a unit's reset
  // ===========================================================================

  task automatic reset_pulse(int index);
    real phase;
    real length;
    int  waited = 0;

    @(posedge clk);
    phase  = clk_period_ns * (0.05 + 0.85 * real'(random_range(0, 1000)) / 1000.0);
    length = 40.0 + 5.0 * real'(random_range(0, 1000)) / 1000.0;
    #(phase);

    for (int group = 0; group < 5; group++) begin
      late_high[group]      = 0;
      late_transfer[group]  = 0;
      early_transfer[group] = 0;
    end
    reset_fall_edge   = edge_count;
    reset_rise_edge   = -1;
    sweep_ended       = 1'b0;
    flush_side_quiet  = 1'b1;
    reset_watch       = 1'b1;
    stray_completions = 1'b1;
    rst_n = 1'b0;

    #(length);
    rst_n = 1'b1;
    reset_rise_edge = edge_count;

    while (!sweep_ended && waited < SWEEP_CYCLES + 64) begin
      @(posedge clk);
      waited++;
    end
    if (!sweep_ended) fail($sformatf("reset %0d: record and completion ports not open %0d cycles after the release",
                                     index, SWEEP_CYCLES + 64));

    // The controllers drop every read held from before the reset
    stray_completions = 1'b0;
    for (int link = 0; link < LINKS; link++) completion_list[link].delete();

    wait_drain(reset_rise_edge);
    flush_side_quiet = 1'b0;
    open_flush_port();
    reset_watch = 1'b0;

    $display("reset %0d: rst_n fell %0.3f ns after a clk edge for %0.2f ns; ports open %0d cycles after the release",
             index, phase, length, sweep_end_edge - reset_rise_edge);
    $display("reset %0d: transfers at edges 1 to %0d: %0d records, %0d FLUSHes, %0d completions, %0d requests, %0d acknowledgments",
             index, UNIT_RESET_EDGE, early_transfer[GROUP_RECORD], early_transfer[GROUP_FLUSH], early_transfer[GROUP_CPL],
             early_transfer[GROUP_READ], early_transfer[GROUP_ACK]);
    $display("reset %0d: transfers from edge %0d on: %0d records, %0d FLUSHes, %0d completions, %0d requests, %0d acknowledgments; outputs high %0d",
             index, UNIT_RESET_EDGE + 1, late_transfer[GROUP_RECORD], late_transfer[GROUP_FLUSH], late_transfer[GROUP_CPL],
             late_transfer[GROUP_READ], late_transfer[GROUP_ACK],
             late_high[0] + late_high[1] + late_high[2] + late_high[3] + late_high[4]);
  endtask

  task automatic reset_ports();
    int resets = 6;
    void'($value$plusargs("resets=%d", resets));

    track = 1'b0;
    start_up(0);
    open_flush_port();

    record_percent = 90;
    read_percent   = 50;
    reply_low      = 2;
    reply_high     = 60;
    ack_percent    = 80;
    source_percent = 30;
    source         = SOURCE_LOOSE;

    for (int index = 1; index <= resets; index++) begin
      repeat (random_range(200, 600)) @(posedge clk);
      reset_pulse(index);
    end
    repeat (200) @(posedge clk);

    $display("reset_ports: %0d resets, %0d transfers and %0d high outputs from edge %0d on, reads %0d %0d %0d %0d, %0d acknowledgments",
             resets, late_transfer_total, late_high_total, UNIT_RESET_EDGE + 1,
             reads_seen[0], reads_seen[1], reads_seen[2], reads_seen[3], acks_total);
  endtask

  // ===========================================================================
  // Test 4: requests that meet a link disable
  // ===========================================================================

  int disable_transfers   = 0;
  int disable_missing_bit = 0;

  task automatic wait_ack(int id, int limit, string what);
    int waited = 0;
    while (flush_ack_edge[id] < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (flush_ack_edge[id] < 0) fail($sformatf("%s: FLUSH %0d of queue %0d not acknowledged within %0d cycles",
                                               what, id, flush_queue[id], limit));
  endtask

  // One trial on one queue: the request of link `link` waits at its port
  // while LINK_EN[link] is cleared. With pulse set, read_ready rises for
  // the one cycle `offset` edges after the write's first APB cycle.
  // fall_offset gives the edge, counted the same way, after which read_valid
  // was seen low.
  task automatic disable_trial(int trial, int link, bit pulse, int offset, output int fall_offset);
    int q = 64 + trial;
    int id;
    int waited = 0;
    int reads_before;
    bit transferred;
    bit [6:0] expected;
    bit seen_low;

    fall_offset = -1;

    // Clean the queue on every link
    id = new_flush(q, 0, WHOLE, -1);
    wait_ack(id, 400, "cleaning FLUSH");
    if (flush_status[id] != 7'h0F) fail($sformatf("cleaning FLUSH of queue %0d: status %02h, expected 0f", q, flush_status[id]));
    repeat (8) @(posedge clk);

    // Dirty one link and hold its request at the port
    void'(push_record(link, q, 500, 3));
    while (record_fifo[link].size() != 0) @(posedge clk);
    read_hold[link]  = 1'b1;
    reply_drop[link] = 1'b1;
    id = new_flush(q, 500, 3, -1);
    while (!(read_valid[link] && int'(read_data[link][16:6]) == q) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!read_valid[link]) fail($sformatf("trial %0d: no request for queue %0d waiting on link %0d", trial, q, link));
    reads_before = reads_seen[link];

    apb_start_edge = -1000000;
    pulse_link     = link;
    pulse_offset   = offset;
    pulse_armed    = pulse;
    fork
      register_write(ADDR_CTRL, CTRL_OPEN & ~(32'h1 << link));
      begin
        seen_low = 1'b0;
        @(posedge apb_sel);
        while (!seen_low) begin
          @(negedge clk);
          if (!read_valid[link]) begin
            seen_low = 1'b1;
            fall_offset = edge_count - apb_start_edge;
          end
        end
      end
    join
    wait_ack(id, 200, "disable trial");
    pulse_armed = 1'b0;

    transferred = reads_seen[link] != reads_before;
    expected    = STATUS_ERROR | (transferred ? (7'h1 << link) : 7'h0);
    if (transferred) disable_transfers++;
    if (flush_ack_edge[id] >= 0) begin
      if (transferred && flush_status[id][5] && !flush_status[id][link]) begin
        disable_missing_bit++;
        fail($sformatf("trial %0d: link %0d request of FLUSH %0d (context %0d) transferred %0d edges into the CTRL write, acknowledgment status %02h has error without read%0d",
                       trial, link, id, flush_context[id], offset + 1, flush_status[id], link));
      end else if (flush_status[id] != expected) begin
        fail($sformatf("trial %0d: FLUSH %0d status %02h, expected %02h (request %s)",
                       trial, id, flush_status[id], expected, transferred ? "transferred" : "withdrawn"));
      end
    end

    // Enable the link again once its controller holds no read
    read_hold[link]  = 1'b0;
    reply_drop[link] = 1'b0;
    register_write(ADDR_CTRL, CTRL_OPEN);
    repeat (24) @(posedge clk);

    $display("trial %2d: link %0d, pulse %s, read_valid low %0d edges into the write, request %s, status %02h",
             trial, link, pulse ? $sformatf("ending at edge %0d", offset + 1) : "none", fall_offset,
             transferred ? "transferred" : "withdrawn", flush_status[id]);
  endtask

  task automatic disable_read();
    int trials = 48;
    int fall_offset;
    int earliest = 1000000;
    int latest = -1;
    int trial = 0;
    void'($value$plusargs("trials=%d", trials));

    start_up(0);
    open_flush_port();

    // Calibration without a pulse: where read_valid falls
    for (int link = 0; link < LINKS; link++) begin
      disable_trial(trial, link, 1'b0, 0, fall_offset);
      trial++;
      if (fall_offset < earliest) earliest = fall_offset;
      if (fall_offset > latest) latest = fall_offset;
    end

    // A pulse ending at edge F transfers in the first cycle in which the
    // core's enable is low, where F is the edge after which read_valid is
    // seen low. The pulses are swept from four edges before the earliest F
    // to two after the latest.
    for (int index = 0; index < trials; index++) begin
      int span = latest - earliest + 7;
      int offset = earliest - 5 + index % span;
      disable_trial(trial, (index / span) % LINKS, 1'b1, offset, fall_offset);
      trial++;
    end

    $display("disable_read: %0d trials, read_valid low %0d to %0d edges into the CTRL write, %0d requests transferred, %0d acknowledgments without their read bit",
             trial, earliest, latest, disable_transfers, disable_missing_bit);
  endtask

  // ===========================================================================
  // Schedule
  // ===========================================================================

  initial begin
    int seed = 1;
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (!$value$plusargs("test=%s", test_name)) test_name = "restore_order";

    case (test_name)
      "restore_order": restore_order();
      "ack_order":     ack_order();
      "reset_ports":   reset_ports();
      "disable_read":  disable_read();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles", test_name, edge_count);
    end_of_run();
  end

endmodule
