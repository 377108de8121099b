// =============================================================================
// pfe.sv                 Masterton-PFE persistence flush engine
// =============================================================================

module pfe
  import pfe_pkg::*;
(
  // South, links 0 to 3 from west to east
  input  logic                    link0_record_valid,
  output logic                    link0_record_ready,
  input  logic [RECORD_BITS-1:0]  link0_record_data,
  output logic                    link0_read_valid,
  input  logic                    link0_read_ready,
  output logic [READ_BITS-1:0]    link0_read_data,
  input  logic                    link0_cpl_valid,
  output logic                    link0_cpl_ready,
  input  logic [CPL_BITS-1:0]     link0_cpl_data,

  input  logic                    link1_record_valid,
  output logic                    link1_record_ready,
  input  logic [RECORD_BITS-1:0]  link1_record_data,
  output logic                    link1_read_valid,
  input  logic                    link1_read_ready,
  output logic [READ_BITS-1:0]    link1_read_data,
  input  logic                    link1_cpl_valid,
  output logic                    link1_cpl_ready,
  input  logic [CPL_BITS-1:0]     link1_cpl_data,

  input  logic                    link2_record_valid,
  output logic                    link2_record_ready,
  input  logic [RECORD_BITS-1:0]  link2_record_data,
  output logic                    link2_read_valid,
  input  logic                    link2_read_ready,
  output logic [READ_BITS-1:0]    link2_read_data,
  input  logic                    link2_cpl_valid,
  output logic                    link2_cpl_ready,
  input  logic [CPL_BITS-1:0]     link2_cpl_data,

  input  logic                    link3_record_valid,
  output logic                    link3_record_ready,
  input  logic [RECORD_BITS-1:0]  link3_record_data,
  output logic                    link3_read_valid,
  input  logic                    link3_read_ready,
  output logic [READ_BITS-1:0]    link3_read_data,
  input  logic                    link3_cpl_valid,
  output logic                    link3_cpl_ready,
  input  logic [CPL_BITS-1:0]     link3_cpl_data,

  // North
  input  logic                    flush_req_valid,
  output logic                    flush_req_ready,
  input  logic [FLUSH_BITS-1:0]   flush_req_data,
  output logic                    flush_ack_valid,
  input  logic                    flush_ack_ready,
  output logic [ACK_BITS-1:0]     flush_ack_data,
  input  logic                    clk,
  input  logic                    rst_n,

  // East
  input  logic                    apb_sel,
  input  logic                    apb_enable,
  input  logic                    apb_write,
  input  logic [11:0]             apb_addr,
  input  logic [31:0]             apb_wdata,
  output logic [31:0]             apb_rdata,
  output logic                    apb_ready,
  output logic                    apb_slverr,
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic reset;
  logic preset;
  logic core_reset_pclk;

  pfe_reset_sync u_core_reset (
    .clk           (clk),
    .test_mode     (test_mode),
    .reset_n_async (rst_n),
    .reset_sync    (reset)
  );

  pfe_reset_sync u_apb_reset (
    .clk           (pclk),
    .test_mode     (test_mode),
    .reset_n_async (presetn),
    .reset_sync    (preset)
  );

  // The APB side of the crossing is also cleared by the core reset.
  pfe_reset_sync u_core_reset_pclk (
    .clk           (pclk),
    .test_mode     (test_mode),
    .reset_n_async (rst_n),
    .reset_sync    (core_reset_pclk)
  );

  // Every unit takes its own copy of the core reset, so that each reset net
  // stays within its unit. The copies pass through pfe_reset_copy because
  // synthesis would merge equal flops of one module into one. They are all
  // of equal length, so every unit enters and leaves reset in the same cycle.
  logic [NUM_LINKS-1:0] ingress_reset;
  logic [NUM_LINKS-1:0] ingress_reset_next;
  logic [1:0]           crossbar_reset;
  logic [NUM_BANKS-1:0] bank_reset;
  logic                 return_reset;
  logic                 return_reset_next;
  logic                 tracker_reset;
  logic                 tracker_reset_next;
  logic                 register_reset;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_ingress_reset
    pfe_reset_copy u_reset (
      .clk        (clk),
      .test_mode  (test_mode),
      .reset_in   (reset),
      .reset      (ingress_reset[link]),
      .reset_next (ingress_reset_next[link])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_crossbar_reset
    pfe_reset_copy u_reset (
      .clk        (clk),
      .test_mode  (test_mode),
      .reset_in   (reset),
      .reset      (crossbar_reset[half]),
      .reset_next ()
    );
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_reset
    pfe_reset_copy u_reset (
      .clk        (clk),
      .test_mode  (test_mode),
      .reset_in   (reset),
      .reset      (bank_reset[bank]),
      .reset_next ()
    );
  end

  pfe_reset_copy u_return_reset (
    .clk        (clk),
    .test_mode  (test_mode),
    .reset_in   (reset),
    .reset      (return_reset),
    .reset_next (return_reset_next)
  );

  pfe_reset_copy u_tracker_reset (
    .clk        (clk),
    .test_mode  (test_mode),
    .reset_in   (reset),
    .reset      (tracker_reset),
    .reset_next (tracker_reset_next)
  );

  pfe_reset_copy u_register_reset (
    .clk        (clk),
    .test_mode  (test_mode),
    .reset_in   (reset),
    .reset      (register_reset),
    .reset_next ()
  );

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Link ports
  // ---------------------------------------------------------------------------

  logic [NUM_LINKS-1:0]                   record_valid;
  logic [NUM_LINKS-1:0]                   record_ready;
  logic [NUM_LINKS-1:0][RECORD_BITS-1:0]  record_data;
  logic [NUM_LINKS-1:0]                   read_valid;
  logic [NUM_LINKS-1:0]                   read_ready;
  logic [NUM_LINKS-1:0][READ_BITS-1:0]    read_data;
  logic [NUM_LINKS-1:0]                   cpl_valid;
  logic [NUM_LINKS-1:0]                   cpl_ready;
  logic [NUM_LINKS-1:0][CPL_BITS-1:0]     cpl_data;

  assign record_valid[0]     = link0_record_valid;
  assign record_data[0]      = link0_record_data;
  assign link0_record_ready = record_ready[0];
  assign link0_read_valid   = read_valid[0];
  assign link0_read_data    = read_data[0];
  assign read_ready[0]       = link0_read_ready;
  assign cpl_valid[0]        = link0_cpl_valid;
  assign cpl_data[0]         = link0_cpl_data;
  assign link0_cpl_ready    = cpl_ready[0];

  assign record_valid[1]     = link1_record_valid;
  assign record_data[1]      = link1_record_data;
  assign link1_record_ready = record_ready[1];
  assign link1_read_valid   = read_valid[1];
  assign link1_read_data    = read_data[1];
  assign read_ready[1]       = link1_read_ready;
  assign cpl_valid[1]        = link1_cpl_valid;
  assign cpl_data[1]         = link1_cpl_data;
  assign link1_cpl_ready    = cpl_ready[1];

  assign record_valid[2]     = link2_record_valid;
  assign record_data[2]      = link2_record_data;
  assign link2_record_ready = record_ready[2];
  assign link2_read_valid   = read_valid[2];
  assign link2_read_data    = read_data[2];
  assign read_ready[2]       = link2_read_ready;
  assign cpl_valid[2]        = link2_cpl_valid;
  assign cpl_data[2]         = link2_cpl_data;
  assign link2_cpl_ready    = cpl_ready[2];

  assign record_valid[3]     = link3_record_valid;
  assign record_data[3]      = link3_record_data;
  assign link3_record_ready = record_ready[3];
  assign link3_read_valid   = read_valid[3];
  assign link3_read_data    = read_data[3];
  assign read_ready[3]       = link3_read_ready;
  assign cpl_valid[3]        = link3_cpl_valid;
  assign cpl_data[3]         = link3_cpl_data;
  assign link3_cpl_ready    = cpl_ready[3];

  // ---------------------------------------------------------------------------
  // Shared status
  // ---------------------------------------------------------------------------

  logic [NUM_LINKS-1:0]                   link_enable;
  logic                                   flush_enable;
  logic [15:0]                            timeout;
  logic [NUM_BANKS-1:0]                   bank_sweep_done;
  logic                                   sweep_done;
  logic                                   drain_done;
  logic                                   flush_open;
  logic [NUM_LINKS-1:0]                   parity_flag;
  logic [NUM_LINKS-1:0]                   parity_event;
  logic [NUM_LINKS-1:0]                   parity_clear;

  assign sweep_done = &bank_sweep_done;

  // ---------------------------------------------------------------------------
  // Record ingress
  // ---------------------------------------------------------------------------

  logic [NUM_LINKS-1:0]                   ingress_valid;
  logic [NUM_LINKS-1:0]                   ingress_ready;
  logic [NUM_LINKS-1:0][QUEUE_BITS-1:0]   ingress_queue;
  logic [NUM_LINKS-1:0][PAGE_BITS-1:0]    ingress_start;
  logic [NUM_LINKS-1:0][END_BITS-1:0]     ingress_last;
  logic [NUM_LINKS-1:0]                   ingress_parity_ok;
  logic [NUM_LINKS-1:0][3:0]              transfer_count;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_ingress
    pfe_record_ingress u_ingress (
      .clk            (clk),
      .reset          (ingress_reset[link]),
      .reset_next     (ingress_reset_next[link]),
      .scan_en        (scan_en),
      .open           (sweep_done),
      .record_valid   (record_valid[link]),
      .record_ready   (record_ready[link]),
      .record_data    (record_data[link]),
      .transfer_count (transfer_count[link]),
      .out_valid      (ingress_valid[link]),
      .out_ready      (ingress_ready[link]),
      .out_queue      (ingress_queue[link]),
      .out_start      (ingress_start[link]),
      .out_last       (ingress_last[link]),
      .out_parity_ok  (ingress_parity_ok[link])
    );
  end

  // ---------------------------------------------------------------------------
  // Crossbars, one for each half
  // ---------------------------------------------------------------------------

  logic [1:0]                                    spine_valid;
  logic [1:0]                                    spine_ready;
  logic [1:0][1:0]                               spine_kind;
  logic [1:0][CONTEXT_BITS-1:0]                  spine_context;
  logic [1:0][QUEUE_BITS-1:0]                    spine_queue;
  logic [1:0][PAGE_BITS-1:0]                     spine_start;
  logic [1:0][END_BITS-1:0]                      spine_last;
  logic [1:0]                                    spine_whole;
  logic [1:0][1:0]                               spine_force;
  logic [1:0]                                    spine_link;
  logic [1:0][7:0]                               spine_snapshot;

  logic [1:0][NUM_BANKS-1:0]                     crossbar_op_valid;
  logic [1:0][NUM_BANKS-1:0]                     crossbar_op_ready;
  logic [1:0][NUM_BANKS-1:0][1:0]                crossbar_op_kind;
  logic [1:0][NUM_BANKS-1:0]                     crossbar_op_link;
  logic [1:0][NUM_BANKS-1:0][ROW_BITS-1:0]       crossbar_op_row;
  logic [1:0][NUM_BANKS-1:0][PAGE_BITS-1:0]      crossbar_op_start;
  logic [1:0][NUM_BANKS-1:0][END_BITS-1:0]       crossbar_op_last;
  logic [1:0][NUM_BANKS-1:0]                     crossbar_op_whole;
  logic [1:0][NUM_BANKS-1:0][CONTEXT_BITS-1:0]   crossbar_op_context;
  logic [1:0][NUM_BANKS-1:0][1:0]                crossbar_op_force;

  for (genvar half = 0; half < 2; half++) begin : g_crossbar
    pfe_crossbar u_crossbar (
      .clk             (clk),
      .reset           (crossbar_reset[half]),
      .scan_en         (scan_en),
      .in_valid        (ingress_valid[2*half +: 2]),
      .in_ready        (ingress_ready[2*half +: 2]),
      .in_queue        (ingress_queue[2*half +: 2]),
      .in_start        (ingress_start[2*half +: 2]),
      .in_last         (ingress_last[2*half +: 2]),
      .in_parity_ok    (ingress_parity_ok[2*half +: 2]),
      .transfer_count  (transfer_count[2*half +: 2]),
      .spine_valid     (spine_valid[half]),
      .spine_ready     (spine_ready[half]),
      .spine_kind      (spine_kind[half]),
      .spine_context   (spine_context[half]),
      .spine_queue     (spine_queue[half]),
      .spine_start     (spine_start[half]),
      .spine_last      (spine_last[half]),
      .spine_whole     (spine_whole[half]),
      .spine_force     (spine_force[half]),
      .spine_link      (spine_link[half]),
      .spine_snapshot  (spine_snapshot[half]),
      .parity_clear    (parity_clear[2*half +: 2]),
      .parity_flag     (parity_flag[2*half +: 2]),
      .parity_event    (parity_event[2*half +: 2]),
      .bank_op_valid   (crossbar_op_valid[half]),
      .bank_op_ready   (crossbar_op_ready[half]),
      .bank_op_kind    (crossbar_op_kind[half]),
      .bank_op_link    (crossbar_op_link[half]),
      .bank_op_row     (crossbar_op_row[half]),
      .bank_op_start   (crossbar_op_start[half]),
      .bank_op_last    (crossbar_op_last[half]),
      .bank_op_whole   (crossbar_op_whole[half]),
      .bank_op_context (crossbar_op_context[half]),
      .bank_op_force   (crossbar_op_force[half])
    );
  end

  // ---------------------------------------------------------------------------
  // Summary banks
  // ---------------------------------------------------------------------------

  logic [NUM_BANKS-1:0][1:0]                     result_valid;
  logic [NUM_BANKS-1:0][1:0]                     result_ready;
  logic [NUM_BANKS-1:0][1:0][CONTEXT_BITS-1:0]   result_context;
  logic [NUM_BANKS-1:0][1:0][QUEUE_BITS-1:0]     result_queue;
  logic [NUM_BANKS-1:0][1:0][1:0]                result_read;
  logic [NUM_BANKS-1:0][1:0]                     result_error;
  logic [NUM_BANKS-1:0][1:0]                     result_ecc;
  logic [NUM_BANKS-1:0][1:0]                     ecc_corrected;
  logic [NUM_BANKS-1:0][1:0]                     ecc_uncorrected;
  logic [NUM_BANKS-1:0][1:0]                     inject_done;
  logic                                          inject_arm;
  logic                                          inject_double;
  logic [5:0]                                    inject_bit;
  logic [2:0]                                    inject_bank;
  logic                                          inject_half;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [1:0] op_ready;

    assign crossbar_op_ready[0][bank] = op_ready[0];
    assign crossbar_op_ready[1][bank] = op_ready[1];

    pfe_bank #(
      .BANK (bank)
    ) u_bank (
      .clk             (clk),
      .reset           (bank_reset[bank]),
      .scan_en         (scan_en),
      .link_enable     (link_enable),
      .sweep_done      (bank_sweep_done[bank]),
      .op_valid        ({crossbar_op_valid[1][bank], crossbar_op_valid[0][bank]}),
      .op_ready        (op_ready),
      .op_kind         ({crossbar_op_kind[1][bank], crossbar_op_kind[0][bank]}),
      .op_link         ({crossbar_op_link[1][bank], crossbar_op_link[0][bank]}),
      .op_row          ({crossbar_op_row[1][bank], crossbar_op_row[0][bank]}),
      .op_start        ({crossbar_op_start[1][bank], crossbar_op_start[0][bank]}),
      .op_last         ({crossbar_op_last[1][bank], crossbar_op_last[0][bank]}),
      .op_whole        ({crossbar_op_whole[1][bank], crossbar_op_whole[0][bank]}),
      .op_context      ({crossbar_op_context[1][bank], crossbar_op_context[0][bank]}),
      .op_force        ({crossbar_op_force[1][bank], crossbar_op_force[0][bank]}),
      .result_valid    (result_valid[bank]),
      .result_ready    (result_ready[bank]),
      .result_context  (result_context[bank]),
      .result_queue    (result_queue[bank]),
      .result_read     (result_read[bank]),
      .result_error    (result_error[bank]),
      .result_ecc      (result_ecc[bank]),
      .ecc_corrected   (ecc_corrected[bank]),
      .ecc_uncorrected (ecc_uncorrected[bank]),
      .inject_arm      (inject_arm),
      .inject_double   (inject_double),
      .inject_bit      (inject_bit),
      .inject_bank     (inject_bank),
      .inject_half     (inject_half),
      .inject_done     (inject_done[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Return path
  // ---------------------------------------------------------------------------

  logic                                   reserve;
  logic                                   reserve_ok;
  logic [1:0]                             report_valid;
  logic [1:0][CONTEXT_BITS-1:0]           report_context;
  logic [1:0][1:0]                        report_read;
  logic [1:0]                             report_error;
  logic [1:0]                             report_ecc;
  logic [NUM_LINKS-1:0]                   issue_valid;
  logic [NUM_LINKS-1:0][CONTEXT_BITS-1:0] issue_context;

  pfe_return u_return (
    .clk                 (clk),
    .reset               (return_reset),
    .reset_next          (return_reset_next),
    .scan_en             (scan_en),
    .link_enable         (link_enable),
    .bank_result_valid   (result_valid),
    .bank_result_ready   (result_ready),
    .bank_result_context (result_context),
    .bank_result_queue   (result_queue),
    .bank_result_read    (result_read),
    .bank_result_error   (result_error),
    .bank_result_ecc     (result_ecc),
    .reserve             (reserve),
    .reserve_ok          (reserve_ok),
    .report_valid        (report_valid),
    .report_context      (report_context),
    .report_read         (report_read),
    .report_error        (report_error),
    .report_ecc          (report_ecc),
    .issue_valid         (issue_valid),
    .issue_context       (issue_context),
    .read_valid          (read_valid),
    .read_ready          (read_ready),
    .read_data           (read_data)
  );

  // ---------------------------------------------------------------------------
  // Flush tracker
  // ---------------------------------------------------------------------------

  logic [NUM_LINKS-1:0]                   stray_event;
  logic [7:0]                             timeout_event;
  logic [NUM_LINKS-1:0]                   completion_error_event;

  pfe_flush_tracker u_tracker (
    .clk                    (clk),
    .reset                  (tracker_reset),
    .reset_next             (tracker_reset_next),
    .scan_en                (scan_en),
    .link_enable            (link_enable),
    .flush_enable           (flush_enable),
    .timeout                (timeout),
    .sweep_done             (sweep_done),
    .drain_done             (drain_done),
    .flush_open             (flush_open),
    .flush_req_valid        (flush_req_valid),
    .flush_req_ready        (flush_req_ready),
    .flush_req_data         (flush_req_data),
    .flush_ack_valid        (flush_ack_valid),
    .flush_ack_ready        (flush_ack_ready),
    .flush_ack_data         (flush_ack_data),
    .cpl_valid              (cpl_valid),
    .cpl_ready              (cpl_ready),
    .cpl_data               (cpl_data),
    .transfer_count         (transfer_count),
    .spine_valid            (spine_valid),
    .spine_ready            (spine_ready),
    .spine_kind             (spine_kind),
    .spine_context          (spine_context),
    .spine_queue            (spine_queue),
    .spine_start            (spine_start),
    .spine_last             (spine_last),
    .spine_whole            (spine_whole),
    .spine_force            (spine_force),
    .spine_link             (spine_link),
    .spine_snapshot         (spine_snapshot),
    .reserve                (reserve),
    .reserve_ok             (reserve_ok),
    .report_valid           (report_valid),
    .report_context         (report_context),
    .report_read            (report_read),
    .report_error           (report_error),
    .report_ecc             (report_ecc),
    .issue_valid            (issue_valid),
    .issue_context          (issue_context),
    .read_valid             (read_valid),
    .parity_event           (parity_event),
    .parity_clear           (parity_clear),
    .stray_event            (stray_event),
    .timeout_event          (timeout_event),
    .completion_error_event (completion_error_event)
  );

  // ---------------------------------------------------------------------------
  // Registers and APB crossing
  // ---------------------------------------------------------------------------

  logic        access;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  pfe_cdc u_cdc (
    .pclk            (pclk),
    .preset          (preset),
    .core_reset_pclk (core_reset_pclk),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .clk             (clk),
    .reset           (register_reset),
    .scan_en         (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  pfe_apb_regs u_registers (
    .clk                    (clk),
    .reset                  (register_reset),
    .scan_en                (scan_en),
    .access                 (access),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_wdata           (access_wdata),
    .access_rdata           (access_rdata),
    .access_error           (access_error),
    .link_enable            (link_enable),
    .flush_enable           (flush_enable),
    .timeout                (timeout),
    .sweep_done             (sweep_done),
    .drain_done             (drain_done),
    .flush_open             (flush_open),
    .parity_flag            (parity_flag),
    .ecc_corrected          (ecc_corrected),
    .ecc_uncorrected        (ecc_uncorrected),
    .parity_event           (parity_event),
    .stray_event            (stray_event),
    .timeout_event          (timeout_event),
    .completion_error_event (completion_error_event),
    .inject_arm             (inject_arm),
    .inject_double          (inject_double),
    .inject_bit             (inject_bit),
    .inject_bank            (inject_bank),
    .inject_half            (inject_half),
    .inject_done            (inject_done)
  );

endmodule
