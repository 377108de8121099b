// =============================================================================
// pfe_record_ready_tb.sv  Record rate past a bank queue head wait
// =============================================================================

module pfe_record_ready_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int LINKS          = 4;
  localparam int SWEEP_CYCLES   = 256;
  localparam int TIMEOUT_RESET  = 2126;

  // Schedule of design review finding R-1. Queues 8 and 16 share bank 0,
  // half 0 and its macro, in rows 2 and 4 with four banks.
  localparam int STREAM_QUEUE   = 8;
  localparam int STREAM_RECORDS = 64;
  localparam int STREAM_PAGES   = 4;
  localparam int OTHER_QUEUE    = 16;
  localparam int OTHER_RECORDS  = 2;
  localparam int OTHER_SPACING  = 4;
  localparam int OTHER_PAGE     = 2000;

  // Default offsets of the first link-1 record into the stream
  localparam int FIRST_OFFSET   = 4;
  localparam int LAST_OFFSET    = 44;

  localparam int IDLE_CYCLES    = 48;
  localparam int ACCEPT_LIMIT   = 200;
  localparam int REPLY_DELAY    = 16;
  localparam int ACK_LIMIT      = 1000;
  localparam int PRINT_LIMIT    = 30;
  localparam real WATCHDOG_NS   = 50000.0;

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;

  localparam logic [31:0] CTRL_OPEN   = 32'h1F;
  localparam int          WHOLE       = 1023;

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

  int errors = 0;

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
      $display("record_ready: %0d check failures", errors);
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
  // Record sources
  // ===========================================================================

  bit stream_active = 1'b0;
  int stream_offset = 0;
  int stream_cycle  = 0;
  int stream_sent   = 0;
  int other_sent    = 0;
  int ready_low     = 0;
  int last_transfer = 0;

  function automatic logic [39:0] record_word(int q, int start, int pages_minus_one);
    logic [39:0] word;
    word = {11'(q), 18'(start), 10'(pages_minus_one), 1'b0};
    word[0] = ^word[39:1];
    return word;
  endfunction

  // Inputs change at the falling edge. A record whose valid and ready are
  // both high here transfers at the next rising edge, because record_ready
  // is registered.
  always @(negedge clk) begin
    record_valid[0] = 1'b0;
    record_valid[1] = 1'b0;
    record_data[0]  = '0;
    record_data[1]  = '0;

    if (stream_active) begin

      // Link 0 stream
      if (stream_sent < STREAM_RECORDS) begin
        record_valid[0] = 1'b1;
        record_data[0]  = record_word(STREAM_QUEUE, STREAM_PAGES * stream_sent, STREAM_PAGES - 1);
        if (!record_ready[0]) begin
          ready_low++;
          fail($sformatf("offset %0d: link0_record_ready low in stream cycle %0d with record %0d of %0d offered",
                         stream_offset, stream_cycle, stream_sent, STREAM_RECORDS));
        end else begin
          stream_sent++;
          last_transfer = stream_cycle;
        end
      end

      // Link 1 records, each offered from its own cycle until it transfers
      if (other_sent < OTHER_RECORDS && stream_cycle >= stream_offset + OTHER_SPACING * other_sent) begin
        record_valid[1] = 1'b1;
        record_data[1]  = record_word(OTHER_QUEUE, OTHER_PAGE + other_sent, 0);
        if (!record_ready[1]) begin
          fail($sformatf("offset %0d: link1_record_ready low in stream cycle %0d, so the link-1 records are not %0d cycles apart",
                         stream_offset, stream_cycle, OTHER_SPACING));
        end else begin
          other_sent++;
        end
      end

      stream_cycle++;
    end
  end

  // ===========================================================================
  // Link controllers and transport
  // ===========================================================================

  // Every read is taken at once and completed without error REPLY_DELAY
  // cycles after its transfer.
  int       reply_due [LINKS][$];
  int       reply_context [LINKS][$];
  int       reads_seen [LINKS];
  bit [6:0] ack_status;
  int       ack_tag = -1;

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      record_data[link] = '0;
      cpl_data[link]    = '0;
      reads_seen[link]  = 0;
    end
  end

  always @(negedge clk) begin
    read_ready      = rst_n ? 4'hF : 4'h0;
    flush_ack_ready = rst_n;

    for (int link = 0; link < LINKS; link++) begin
      if (read_valid[link] && read_ready[link]) begin
        reply_due[link].push_back(edge_count + REPLY_DELAY);
        reply_context[link].push_back(int'(read_data[link][23:17]));
        reads_seen[link]++;
      end

      cpl_valid[link] = 1'b0;
      cpl_data[link]  = '0;
      if (reply_due[link].size() > 0 && reply_due[link][0] <= edge_count) begin
        cpl_valid[link] = 1'b1;
        cpl_data[link]  = {7'(reply_context[link][0]), 1'b0};
        if (cpl_ready[link]) begin
          void'(reply_due[link].pop_front());
          void'(reply_context[link].pop_front());
        end
      end
    end

    if (flush_ack_valid && flush_ack_ready) begin
      ack_tag    = int'(flush_ack_data[15:7]);
      ack_status = flush_ack_data[6:0];
    end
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

  // Both resets for 8 pclk cycles, twice their minimum. The record ports
  // open after the sweep, and the FLUSH port after the drain and FLUSH_EN.
  task automatic start_up();
    logic [31:0] value;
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

    while (edge_count < release_edge + SWEEP_CYCLES + TIMEOUT_RESET) @(posedge clk);
    waited = 0;
    do begin
      register_read(ADDR_STATUS, value);
      waited++;
    end while (!value[1] && waited < 200);
    if (value[1:0] != 2'b11) fail($sformatf("STATUS %0h after the drain, expected sweep and drain done", value));

    register_write(ADDR_CTRL, CTRL_OPEN);
    register_read(ADDR_CTRL, value);
    if (value != CTRL_OPEN) fail($sformatf("CTRL reads %0h, expected %0h", value, CTRL_OPEN));
    register_read(ADDR_STATUS, value);
    if (!value[2]) fail($sformatf("STATUS %0h, FLUSH port not open after FLUSH_EN", value));
  endtask

  // ===========================================================================
  // FLUSH
  // ===========================================================================

  int next_tag = 0;

  // One FLUSH at a time, so no older FLUSH of its queue forces a read
  task automatic flush_expect(int q, int start, int pages_minus_one, bit [6:0] expected, string what);
    int tag = next_tag;
    int waited = 0;
    next_tag++;
    ack_tag = -1;

    @(negedge clk);
    flush_req_valid = 1'b1;
    flush_req_data  = {9'(tag), 11'(q), 18'(start), 10'(pages_minus_one)};
    while (!flush_req_ready && waited < ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    flush_req_valid = 1'b0;
    flush_req_data  = '0;

    while (ack_tag != tag && waited < ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ack_tag != tag) begin
      fail($sformatf("%s: FLUSH of queue %0d not acknowledged within %0d cycles", what, q, ACK_LIMIT));
    end else if (ack_status != expected) begin
      fail($sformatf("%s: FLUSH of queue %0d pages %0d+%0d status %07b, expected %07b",
                     what, q, start, pages_minus_one, ack_status, expected));
    end
  endtask

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // One sub-case: the stream on link 0, the first link-1 record in the
  // stream cycle given by the offset and the second four cycles later.
  // Every stream cycle must find link0_record_ready high.
  task automatic play_offset(int offset);
    @(posedge clk);
    stream_offset = offset;
    stream_cycle  = 0;
    stream_sent   = 0;
    other_sent    = 0;
    ready_low     = 0;
    last_transfer = 0;
    stream_active = 1'b1;

    while ((stream_sent < STREAM_RECORDS || other_sent < OTHER_RECORDS)
           && stream_cycle < STREAM_RECORDS + ACCEPT_LIMIT) begin
      @(posedge clk);
    end
    stream_active = 1'b0;

    if (stream_sent != STREAM_RECORDS || other_sent != OTHER_RECORDS) begin
      fail($sformatf("offset %0d: %0d of %0d link-0 and %0d of %0d link-1 records accepted within %0d cycles",
                     offset, stream_sent, STREAM_RECORDS, other_sent, OTHER_RECORDS,
                     STREAM_RECORDS + ACCEPT_LIMIT));
    end
    $display("offset %2d: %0d link-0 records in %0d cycles, %0d link-1 records, link0_record_ready low %0d cycles",
             offset, stream_sent, last_transfer + 1, other_sent, ready_low);

    repeat (IDLE_CYCLES) @(posedge clk);
  endtask

  initial begin
    int first_offset;
    int last_offset;

    if (!$value$plusargs("first_offset=%d", first_offset)) first_offset = FIRST_OFFSET;
    if (!$value$plusargs("last_offset=%d", last_offset)) last_offset = LAST_OFFSET;

    start_up();

    // Clean both queues on every link after the sweep's all-dirty rows
    flush_expect(STREAM_QUEUE, 0, WHOLE, 7'h0F, "after the sweep");
    flush_expect(OTHER_QUEUE, 0, WHOLE, 7'h0F, "after the sweep");

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      play_offset(offset);
    end

    // Link 0 holds pages 0 to 255 of queue 8, link 1 two pages of queue 16
    flush_expect(STREAM_QUEUE, STREAM_PAGES * STREAM_RECORDS - 1, 0, 7'h01, "last stream page");
    flush_expect(STREAM_QUEUE, STREAM_PAGES * STREAM_RECORDS, WHOLE - 1, 7'h00, "past the stream pages");
    flush_expect(STREAM_QUEUE, 0, WHOLE, 7'h01, "stream queue");
    flush_expect(OTHER_QUEUE, 0, WHOLE, 7'h02, "link-1 queue");

    repeat (REPLY_DELAY + 8) @(posedge clk);
    for (int link = 0; link < LINKS; link++) begin
      if (reply_due[link].size() != 0) fail($sformatf("link %0d: %0d completions not taken", link, reply_due[link].size()));
    end
    $display("record_ready: offsets %0d to %0d, reads %0d %0d %0d %0d, %0d cycles",
             first_offset, last_offset, reads_seen[0], reads_seen[1], reads_seen[2], reads_seen[3], edge_count);
    end_of_run();
  end

endmodule
