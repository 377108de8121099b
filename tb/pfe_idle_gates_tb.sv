// =============================================================================
// pfe_idle_gates_tb.sv   Clock-gate enables after traffic and idle
// =============================================================================

`timescale 1ns/1ps

package pfe_idle_gates_pkg;

  // Toggled once by the bench, after the idle cycles
  bit sample = 1'b0;

endpackage

// Bound into every clock-gate wrapper
module pfe_idle_gate_probe (
  input logic enable
);

  always @(posedge pfe_idle_gates_pkg::sample) begin
    $display("IDLE_GATE %m %b", enable);
  end

endmodule

bind pfe_clock_gate pfe_idle_gate_probe u_idle_probe (.enable(enable));

module pfe_idle_gates_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CLK_PERIOD_NS  = 0.941;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int  RESET_PCLK     = 8;
  localparam int  SWEEP_CYCLES   = 256;
  localparam int  DRAIN_CYCLES   = 2126;
  localparam int  TIMEOUT        = 200;
  localparam int  REPLY_CYCLES   = 24;
  localparam int  WATCHDOG_NS    = 40000;

  localparam logic [11:0] ADDR_CTRL     = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT  = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUTS = 12'h020;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic        rst_n   = 1'b0;
  logic        presetn = 1'b0;

  logic [3:0]  record_valid = '0;
  logic [3:0]  record_ready;
  logic [39:0] record_data [4];
  logic [3:0]  read_valid;
  logic [3:0]  read_ready = '0;
  logic [23:0] read_data [4];
  logic [3:0]  cpl_valid = '0;
  logic [3:0]  cpl_ready;
  logic [7:0]  cpl_data [4];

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
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Sources and sinks
  // ===========================================================================

  logic [39:0] record_queue [4][$];
  logic [47:0] flush_queue [$];
  int          completion_due [4][$];
  logic [7:0]  completion_word [4][$];
  bit [3:0]    link_silent = '0;
  logic [6:0]  silent_context [4];
  bit [3:0]    link_error = '0;
  int          flushes_sent = 0;
  int          acks_taken = 0;
  int          reads_taken = 0;
  int          last_activity = 0;

  function automatic logic [39:0] record_word(int queue, int start, int pages_minus_one, bit bad);
    logic [39:0] word;
    word = {11'(queue), 18'(start), 10'(pages_minus_one), 1'b0};
    word[0] = (^word[39:1]) ^ bad;
    return word;
  endfunction

  // Inputs change on the falling edge, away from the sampling edge
  always @(negedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (record_valid[link] && record_ready[link]) void'(record_queue[link].pop_front());
      record_valid[link] = record_queue[link].size() > 0;
      record_data[link]  = record_valid[link] ? record_queue[link][0] : '0;

      if (read_valid[link] && read_ready[link]) begin
        reads_taken++;
        if (link_silent[link]) begin
          silent_context[link] = read_data[link][23:17];
        end else begin
          completion_due[link].push_back(cycle + REPLY_CYCLES);
          completion_word[link].push_back({read_data[link][23:17], link_error[link]});
        end
      end
      read_ready[link] = 1'b1;

      if (cpl_valid[link] && cpl_ready[link]) begin
        void'(completion_due[link].pop_front());
        void'(completion_word[link].pop_front());
      end
      cpl_valid[link] = completion_due[link].size() > 0 && completion_due[link][0] <= cycle;
      cpl_data[link]  = cpl_valid[link] ? completion_word[link][0] : '0;
    end

    if (flush_req_valid && flush_req_ready) void'(flush_queue.pop_front());
    flush_req_valid = flush_queue.size() > 0;
    flush_req_data  = flush_req_valid ? flush_queue[0] : '0;

    if (flush_ack_valid && flush_ack_ready) acks_taken++;
    flush_ack_ready = 1'b1;

    if (record_valid != 0 || flush_req_valid || cpl_valid != 0 || read_valid != 0 || flush_ack_valid || apb_sel) begin
      last_activity = cycle;
    end
  end

  task automatic send_flush(int tag, int queue, int start, int pages_minus_one);
    flush_queue.push_back({9'(tag), 11'(queue), 18'(start), 10'(pages_minus_one)});
    flushes_sent++;
  endtask

  // ===========================================================================
  // APB
  // ===========================================================================

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge pclk);
    apb_sel   = 1'b1;
    apb_write = write;
    apb_addr  = addr;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    while (apb_ready !== 1'b1) @(negedge pclk);
    rdata = apb_rdata;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  task automatic register_read(input logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, '0, data);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic wait_until_quiet(int limit);
    int waited = 0;
    while (acks_taken != flushes_sent || flush_queue.size() != 0 || read_valid != 0 ||
           completion_due[0].size() + completion_due[1].size() + completion_due[2].size() +
           completion_due[3].size() != 0 || record_valid != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        $display("IDLE_GATES error traffic still open after %0d cycles: %0d of %0d FLUSHes acknowledged",
                 limit, acks_taken, flushes_sent);
        $finish;
      end
    end
  endtask

  initial begin
    int idle_cycles;
    logic [31:0] value;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 64;

    // Resets and configuration
    repeat (RESET_PCLK) @(posedge pclk);
    presetn = 1'b1;
    #3.3;
    rst_n = 1'b1;
    repeat (SWEEP_CYCLES + DRAIN_CYCLES + 20) @(posedge clk);
    do register_read(ADDR_STATUS, value); while (!value[1]);
    register_write(ADDR_TIMEOUT, TIMEOUT);
    register_write(ADDR_CTRL, 32'h1F);
    while (!flush_req_ready) @(posedge clk);

    // Records on every link, one with bad parity, then FLUSHes that read
    // every link, one completion with error
    for (int i = 0; i < 16; i++) begin
      for (int link = 0; link < 4; link++) begin
        record_queue[link].push_back(record_word(8 * i + link, 100 * i, 3, 1'b0));
      end
    end
    record_queue[0].push_back(record_word(500, 0, 0, 1'b1));
    repeat (40) @(posedge clk);
    link_error[2] = 1'b1;
    for (int i = 0; i < 16; i++) send_flush(i, 8 * i + i % 4, 0, 1023);
    wait_until_quiet(4000);
    link_error[2] = 1'b0;

    // A read that times out, its late completion, and a stray completion
    link_silent[3] = 1'b1;
    record_queue[3].push_back(record_word(700, 50, 0, 1'b0));
    repeat (20) @(posedge clk);
    send_flush(20, 700, 0, 1023);
    while (acks_taken != flushes_sent) @(posedge clk);
    link_silent[3] = 1'b0;
    completion_due[3].push_back(cycle + 4);
    completion_word[3].push_back({silent_context[3], 1'b0});
    completion_due[1].push_back(cycle + 6);
    completion_word[1].push_back({7'd99, 1'b0});
    wait_until_quiet(4000);
    register_read(ADDR_TIMEOUTS, value);
    wait_until_quiet(4000);

    // Idle, then every gate enable once. The last input change was sampled
    // at edge last_activity + 1.
    do @(negedge clk); while (cycle < last_activity + 1 + idle_cycles);
    $display("IDLE_GATES summary flushes %0d acknowledged %0d reads %0d idle_cycles %0d",
             flushes_sent, acks_taken, reads_taken, cycle - last_activity - 1);
    pfe_idle_gates_pkg::sample = 1'b1;
    #(CLK_PERIOD_NS / 4.0);
    $display("IDLE_GATES done");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS * 1.0);
    $display("IDLE_GATES error watchdog at %0d ns", WATCHDOG_NS);
    $finish;
  end

endmodule
