// =============================================================================
// pfe_xcheck_tb.sv       Four-state control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module pfe_xcheck_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CLK_PERIOD_NS  = 0.941;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int  RESET_PCLK     = 4;
  localparam int  SWEEP_CYCLES   = 256;
  localparam int  TIMEOUT_RESET  = 2126;
  localparam int  TAIL_CYCLES    = 64;
  localparam int  PRINT_LIMIT    = 20;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic        rst_n   = 1'b0;
  logic        presetn = 1'b0;

  logic [3:0]  record_ready;
  logic [3:0]  read_valid;
  logic [23:0] read_data [4];
  logic [3:0]  cpl_ready;

  logic        flush_req_ready;
  logic        flush_ack_valid;
  logic [15:0] flush_ack_data;

  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [7:0]  scan_out;

  pfe dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .link0_record_valid (1'b0),
    .link0_record_ready (record_ready[0]),
    .link0_record_data  (40'd0),
    .link0_read_valid   (read_valid[0]),
    .link0_read_ready   (1'b0),
    .link0_read_data    (read_data[0]),
    .link0_cpl_valid    (1'b0),
    .link0_cpl_ready    (cpl_ready[0]),
    .link0_cpl_data     (8'd0),
    .link1_record_valid (1'b0),
    .link1_record_ready (record_ready[1]),
    .link1_record_data  (40'd0),
    .link1_read_valid   (read_valid[1]),
    .link1_read_ready   (1'b0),
    .link1_read_data    (read_data[1]),
    .link1_cpl_valid    (1'b0),
    .link1_cpl_ready    (cpl_ready[1]),
    .link1_cpl_data     (8'd0),
    .link2_record_valid (1'b0),
    .link2_record_ready (record_ready[2]),
    .link2_record_data  (40'd0),
    .link2_read_valid   (read_valid[2]),
    .link2_read_ready   (1'b0),
    .link2_read_data    (read_data[2]),
    .link2_cpl_valid    (1'b0),
    .link2_cpl_ready    (cpl_ready[2]),
    .link2_cpl_data     (8'd0),
    .link3_record_valid (1'b0),
    .link3_record_ready (record_ready[3]),
    .link3_record_data  (40'd0),
    .link3_read_valid   (read_valid[3]),
    .link3_read_ready   (1'b0),
    .link3_read_data    (read_data[3]),
    .link3_cpl_valid    (1'b0),
    .link3_cpl_ready    (cpl_ready[3]),
    .link3_cpl_data     (8'd0),
    .flush_req_valid    (1'b0),
    .flush_req_ready    (flush_req_ready),
    .flush_req_data     (48'd0),
    .flush_ack_valid    (flush_ack_valid),
    .flush_ack_ready    (1'b0),
    .flush_ack_data     (flush_ack_data),
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_sel            (1'b0),
    .apb_enable         (1'b0),
    .apb_write          (1'b0),
    .apb_addr           (12'd0),
    .apb_wdata          (32'd0),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  // Both resets are asserted from time zero, while every flop is still
  // unknown, and released together after the specification's minimum.
  bit judging = 1'b0;

  initial begin
    #(RESET_PCLK * PCLK_PERIOD_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    judging = 1'b1;
  end

  // ===========================================================================
  // Judging
  // ===========================================================================

  int core_cycles = 0;
  int pclk_cycles = 0;
  int unknown     = 0;
  int first_cycle = -1;
  string first_output = "none";

  task automatic judge(input string name, input logic value, input int cycle);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (first_cycle < 0) begin
        first_cycle  = cycle;
        first_output = name;
      end
      if (unknown <= PRINT_LIMIT) begin
        $display("XCHECK unknown %s = %b at %0.3f ns (cycle %0d)", name, value, $realtime, cycle);
      end
    end
  endtask

  task automatic judge_data(input string name, input logic valid, input logic [23:0] data, input int cycle);
    if (valid === 1'b1 && ^data === 1'bx) begin
      judge(name, 1'bx, cycle);
    end
  endtask

  // Core outputs on the falling edge, away from the rising edge's updates
  always @(negedge clk) begin
    if (judging) begin
      core_cycles++;
      for (int link = 0; link < 4; link++) begin
        judge($sformatf("link%0d_record_ready", link), record_ready[link], core_cycles);
        judge($sformatf("link%0d_read_valid", link), read_valid[link], core_cycles);
        judge($sformatf("link%0d_cpl_ready", link), cpl_ready[link], core_cycles);
        judge_data($sformatf("link%0d_read_data", link), read_valid[link], read_data[link], core_cycles);
      end
      judge("flush_req_ready", flush_req_ready, core_cycles);
      judge("flush_ack_valid", flush_ack_valid, core_cycles);
      judge_data("flush_ack_data", flush_ack_valid, {8'd0, flush_ack_data}, core_cycles);
    end
  end

  always @(negedge pclk) begin
    if (judging) begin
      pclk_cycles++;
      judge("apb_ready", apb_ready, pclk_cycles);
      judge("apb_slverr", apb_slverr, pclk_cycles);
    end
  end

  // ===========================================================================
  // Run length
  // ===========================================================================

  // The default runs through the sweep and the completion drain, when the
  // core ports change state for the last time without traffic.
  initial begin
    int limit;
    if (!$value$plusargs("core_cycles=%d", limit)) begin
      limit = SWEEP_CYCLES + TIMEOUT_RESET + TAIL_CYCLES;
    end
    wait (judging);
    wait (core_cycles == limit);
    @(negedge pclk);
    $display("XCHECK summary core_cycles %0d pclk_cycles %0d unknown %0d first_cycle %0d first_output %s",
             core_cycles, pclk_cycles, unknown, first_cycle, first_output);
    $finish;
  end

endmodule
