// =============================================================================
// pfe_flush_tracker.sv   FLUSH contexts, completions, restores and acks
// =============================================================================

module pfe_flush_tracker
  import pfe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    reset_next,
  input  logic                                    scan_en,

  // Control and status
  input  logic [NUM_LINKS-1:0]                    link_enable,
  input  logic                                    flush_enable,
  input  logic [15:0]                             timeout,
  input  logic                                    sweep_done,
  output logic                                    drain_done,
  output logic                                    flush_open,

  // FLUSH port
  input  logic                                    flush_req_valid,
  output logic                                    flush_req_ready,
  input  logic [FLUSH_BITS-1:0]                   flush_req_data,

  // Acknowledgment port
  output logic                                    flush_ack_valid,
  input  logic                                    flush_ack_ready,
  output logic [ACK_BITS-1:0]                     flush_ack_data,

  // Completion ports
  input  logic [NUM_LINKS-1:0]                    cpl_valid,
  output logic [NUM_LINKS-1:0]                    cpl_ready,
  input  logic [NUM_LINKS-1:0][CPL_BITS-1:0]      cpl_data,

  // Record transfer counts of the ingress ports
  input  logic [NUM_LINKS-1:0][3:0]               transfer_count,

  // Spines, one for each half
  output logic [1:0]                              spine_valid,
  input  logic [1:0]                              spine_ready,
  output logic [1:0][1:0]                         spine_kind,
  output logic [1:0][CONTEXT_BITS-1:0]            spine_context,
  output logic [1:0][QUEUE_BITS-1:0]              spine_queue,
  output logic [1:0][PAGE_BITS-1:0]               spine_start,
  output logic [1:0][END_BITS-1:0]                spine_last,
  output logic [1:0]                              spine_whole,
  output logic [1:0][1:0]                         spine_force,
  output logic [1:0]                              spine_link,
  output logic [1:0][7:0]                         spine_snapshot,

  // Return path
  output logic                                    reserve,
  input  logic                                    reserve_ok,
  input  logic [1:0]                              report_valid,
  input  logic [1:0][CONTEXT_BITS-1:0]            report_context,
  input  logic [1:0][1:0]                         report_read,
  input  logic [1:0]                              report_error,
  input  logic [1:0]                              report_ecc,
  input  logic [NUM_LINKS-1:0]                    issue_valid,
  input  logic [NUM_LINKS-1:0][CONTEXT_BITS-1:0]  issue_context,
  input  logic [NUM_LINKS-1:0]                    read_valid,

  // Parity flags
  input  logic [NUM_LINKS-1:0]                    parity_event,
  output logic [NUM_LINKS-1:0]                    parity_clear,

  // Counted events
  output logic [NUM_LINKS-1:0]                    stray_event,
  output logic [7:0]                              timeout_event,
  output logic [NUM_LINKS-1:0]                    completion_error_event
);

  localparam int          GROUP_SIZE   = 16;
  localparam int          NUM_GROUPS   = NUM_CONTEXTS / GROUP_SIZE;
  localparam int          GROUP_BITS   = $clog2(NUM_GROUPS);
  localparam int          ACK_DEPTH    = 2;
  localparam logic [11:0] DRAIN_CYCLES = 12'd2126;

  // Lowest group with a candidate, as {found, context}
  function automatic logic [CONTEXT_BITS:0] first_group(input logic [NUM_GROUPS-1:0] any, input logic [NUM_GROUPS-1:0][3:0] index);
    logic [CONTEXT_BITS-1:0] number;
    number = '0;
    for (int group = NUM_GROUPS - 1; group >= 0; group--) begin
      if (any[group]) begin
        number = {GROUP_BITS'(group), index[group]};
      end
    end
    return {|any, number};
  endfunction

  // Lowest set bit of a context vector, as {found, index}
  function automatic logic [CONTEXT_BITS:0] first_set(input logic [NUM_CONTEXTS-1:0] bits);
    logic [NUM_GROUPS-1:0]      group_any;
    logic [NUM_GROUPS-1:0][3:0] group_index;
    logic [CONTEXT_BITS-1:0]    index;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      group_any[group]   = |bits[group*GROUP_SIZE +: GROUP_SIZE];
      group_index[group] = '0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
        if (bits[group*GROUP_SIZE + i]) begin
          group_index[group] = 4'(i);
        end
      end
    end
    index = '0;
    for (int group = NUM_GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        index = {GROUP_BITS'(group), group_index[group]};
      end
    end
    return {|group_any, index};
  endfunction

  // ---------------------------------------------------------------------------
  // Context state, gathered from the groups
  // ---------------------------------------------------------------------------

  logic [NUM_CONTEXTS-1:0]                     live;
  logic [NUM_CONTEXTS-1:0][NUM_LINKS-1:0]      pending;
  logic [NUM_CONTEXTS-1:0][NUM_LINKS-1:0]      after_parity;
  logic [NUM_CONTEXTS-1:0][NUM_LINKS-1:0]      owed;
  logic [NUM_CONTEXTS-1:0]                     timed_out;
  logic [NUM_CONTEXTS-1:0][STATUS_BITS-1:0]    status;
  logic [NUM_GROUPS-1:0][NUM_LINKS-1:0]        group_force;

  // Selected state and registered picks of each group
  logic [NUM_GROUPS-1:0][NUM_LINKS-1:0]        group_completion_pending;
  logic [NUM_GROUPS-1:0][NUM_LINKS-1:0]        group_completion_after;
  logic [NUM_GROUPS-1:0][NUM_LINKS-1:0]        group_completion_timed_out;
  logic [NUM_GROUPS-1:0][NUM_LINKS-1:0]        group_expire_pending;
  logic [NUM_GROUPS-1:0][1:0]                  group_report_timed_out;
  logic [NUM_GROUPS-1:0][NUM_LINKS-1:0]        group_restore_owed;
  logic [NUM_GROUPS-1:0]                       group_expire_any;
  logic [NUM_GROUPS-1:0][3:0]                  group_expire_index;
  logic [NUM_GROUPS-1:0]                       group_ack_any;
  logic [NUM_GROUPS-1:0][3:0]                  group_ack_index;
  logic [NUM_GROUPS-1:0]                       group_ack_next_any;
  logic [NUM_GROUPS-1:0][3:0]                  group_ack_next_index;
  logic [NUM_GROUPS-1:0]                       group_free_any;
  logic [NUM_GROUPS-1:0][3:0]                  group_free_index;
  logic [NUM_GROUPS-1:0]                       group_active;
  logic [NUM_GROUPS-1:0]                       group_updating;

  // Events registered for the groups
  logic                                        alloc_valid_q;
  logic [CONTEXT_BITS-1:0]                     alloc_context_q;
  logic [QUEUE_BITS-1:0]                       alloc_queue_q;
  logic [1:0]                                  report_valid_q;
  logic [1:0][CONTEXT_BITS-1:0]                report_context_q;
  logic [1:0][1:0]                             report_read_q;
  logic [1:0]                                  report_error_q;
  logic [1:0]                                  report_ecc_q;
  logic [NUM_LINKS-1:0]                        issue_valid_q;
  logic [NUM_LINKS-1:0][CONTEXT_BITS-1:0]      issue_context_q;
  logic [NUM_LINKS-1:0]                        completion_valid;
  logic [NUM_LINKS-1:0]                        parity_event_q;
  logic                                        expire_valid_q;
  logic [CONTEXT_BITS-1:0]                     expire_context_q;
  logic                                        restore_done_q;
  logic [CONTEXT_BITS-1:0]                     restore_context;
  logic [1:0]                                  restore_link;
  logic [1:0]                                  restore_done_link_q;
  logic                                        ack_mark_q;
  logic [CONTEXT_BITS-1:0]                     ack_context;
  logic [CONTEXT_BITS-1:0]                     ack_pointer;
  logic                                        ack_sent_q;
  logic [CONTEXT_BITS-1:0]                     ack_sent_context_q;
  logic [3:0]                                  epoch;

  // Completion port registers
  logic [NUM_LINKS-1:0]                        cpl_valid_q;
  logic [NUM_LINKS-1:0][CONTEXT_BITS-1:0]      cpl_context_q;
  logic [NUM_LINKS-1:0]                        cpl_error_q;

  // FLUSH port register
  logic                                        flush_valid;
  logic [TAG_BITS-1:0]                         flush_tag;
  logic [QUEUE_BITS-1:0]                       flush_queue;
  logic [PAGE_BITS-1:0]                        flush_start;
  logic [LENGTH_BITS-1:0]                      flush_pages;

  // Gated clocks
  logic                                        engine_clk;
  logic                                        spine_clk;
  logic                                        event_clk;
  logic                                        answer_clk;
  logic                                        drain_clk;

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_group
    pfe_context_group #(
      .GROUP (group),
      .SIZE  (GROUP_SIZE)
    ) u_group (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .link_enable        (link_enable),
      .epoch              (epoch),
      .alloc_valid        (alloc_valid_q),
      .alloc_context      (alloc_context_q),
      .alloc_queue        (alloc_queue_q),
      .report_valid       (report_valid_q),
      .report_context     (report_context_q),
      .report_read        (report_read_q),
      .report_error       (report_error_q),
      .report_ecc         (report_ecc_q),
      .issue_valid        (issue_valid_q),
      .issue_context      (issue_context_q),
      .completion_valid   (completion_valid),
      .completion_context (cpl_context_q),
      .completion_error   (cpl_error_q),
      .parity_event       (parity_event_q),
      .expire_valid       (expire_valid_q),
      .expire_context     (expire_context_q),
      .restore_done       (restore_done_q),
      .restore_context    (restore_context),
      .restore_link       (restore_done_link_q),
      .ack_mark           (ack_mark_q),
      .ack_mark_context   (ack_context),
      .ack_sent           (ack_sent_q),
      .ack_sent_context   (ack_sent_context_q),
      .ack_last_index     (ack_pointer[3:0]),
      .lookup_queue       (flush_queue),
      .force_links        (group_force[group]),
      .live               (live[group*GROUP_SIZE +: GROUP_SIZE]),
      .pending            (pending[group*GROUP_SIZE +: GROUP_SIZE]),
      .after_parity       (after_parity[group*GROUP_SIZE +: GROUP_SIZE]),
      .owed               (owed[group*GROUP_SIZE +: GROUP_SIZE]),
      .timed_out          (timed_out[group*GROUP_SIZE +: GROUP_SIZE]),
      .status             (status[group*GROUP_SIZE +: GROUP_SIZE]),
      .completion_pending   (group_completion_pending[group]),
      .completion_after     (group_completion_after[group]),
      .completion_timed_out (group_completion_timed_out[group]),
      .expire_pending       (group_expire_pending[group]),
      .report_timed_out     (group_report_timed_out[group]),
      .restore_owed         (group_restore_owed[group]),
      .active               (group_active[group]),
      .updating             (group_updating[group]),
      .expire_any           (group_expire_any[group]),
      .expire_index         (group_expire_index[group]),
      .ack_any              (group_ack_any[group]),
      .ack_index            (group_ack_index[group]),
      .ack_next_any         (group_ack_next_any[group]),
      .ack_next_index       (group_ack_next_index[group]),
      .free_any             (group_free_any[group]),
      .free_index           (group_free_index[group])
    );
  end

  // ---------------------------------------------------------------------------
  // Engine clock gate
  // ---------------------------------------------------------------------------

  // Engine gate, for the next free context, the restore, acknowledgment and
  // expiry engines and the timeout events. These registers move only for a
  // live context. An ack or expiry pick, an owed restore, a pending read and
  // a report each name one, a read is pending or a restore owed only while
  // its context is live, and an engine keeps its context live until its work
  // is done. The free picks, and next_free after them, follow a change of the
  // live flags by one and two edges. So the gate may stay closed when no
  // context was live before this edge or either of the two before it. A
  // group's active flag covers the two edges before, and the allocation flag
  // adds this one. The reset terms open the first two edges after reset, in
  // which the free picks and next_free take their first values.
  logic engine_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_open <= 1'b1;
    end else begin
      engine_open <= alloc_valid_q | (|group_active);
    end
  end

  pfe_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_open | reset),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // Sweep, drain and port opening
  // ---------------------------------------------------------------------------

  logic [11:0] drain_count;

  // Drain gate. The count and its flag load only while the drain has not
  // ended, and nothing but a reset clears drain_done again.
  pfe_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (~drain_done | reset),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (reset) begin
      drain_count <= '0;
      drain_done  <= 1'b0;
    end else if (sweep_done && !drain_done) begin
      drain_count <= drain_count + 12'd1;
      drain_done  <= drain_count == DRAIN_CYCLES - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_open <= 1'b0;
    end else begin
      flush_open <= sweep_done & drain_done & flush_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Context macro: tag, queue and range of each FLUSH
  // ---------------------------------------------------------------------------

  logic                       macro_read;
  logic [CONTEXT_BITS-1:0]    macro_read_address;
  logic [63:0]                macro_read_data;
  logic                       macro_write;
  logic [CONTEXT_BITS-1:0]    macro_write_address;
  logic [63:0]                macro_write_data;

  pfe_sram_tp128x64 u_context_macro (
    .clk           (clk),
    .read_enable   (macro_read),
    .read_address  (macro_read_address),
    .read_data     (macro_read_data),
    .write_enable  (macro_write),
    .write_address (macro_write_address),
    .write_data    (macro_write_data)
  );

  logic [TAG_BITS-1:0]    stored_tag;
  logic [QUEUE_BITS-1:0]  stored_queue;
  logic [PAGE_BITS-1:0]   stored_start;
  logic [LENGTH_BITS-1:0] stored_pages;

  assign {stored_tag, stored_queue, stored_start, stored_pages} = macro_read_data[FLUSH_BITS-1:0];

  // ---------------------------------------------------------------------------
  // FLUSH port and allocation
  // ---------------------------------------------------------------------------

  logic                    next_free_valid;
  logic [CONTEXT_BITS-1:0] next_free;
  logic                    flush_transfer;
  logic                    allocate;
  logic [1:0]              spine_free;
  logic [1:0]              restore_claim;
  logic [NUM_LINKS-1:0]    force_links;
  logic [END_BITS-1:0]     flush_last;
  logic                    flush_whole;
  logic                    flush_waiting;
  logic                    ready_next;

  assign flush_transfer = flush_req_valid & flush_req_ready;
  assign allocate       = flush_valid & next_free_valid & reserve_ok & (&spine_free) & ~(|restore_claim);
  assign flush_waiting  = flush_valid & ~allocate;
  assign reserve        = allocate;

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      {next_free_valid, next_free} <= '0;
    end else begin
      {next_free_valid, next_free} <= first_group(group_free_any, group_free_index);
    end
  end

  // Ready stays low for two cycles after an allocation, until the context
  // registers and the reservation counts show it. The port inputs pass only
  // the last gate before these flops.
  assign ready_next = flush_open & ~flush_waiting & ~allocate & ~alloc_valid_q & ~(&live) & reserve_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid     <= 1'b0;
      flush_req_ready <= 1'b0;
    end else begin
      flush_valid     <= flush_transfer | flush_waiting;
      flush_req_ready <= ready_next & ~flush_transfer & ~reset_next;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_transfer) begin
      {flush_tag, flush_queue, flush_start, flush_pages} <= flush_req_data;
    end
  end

  always_comb begin
    force_links = '0;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      force_links = force_links | group_force[group];
    end
  end

  assign flush_last  = END_BITS'(flush_start) + END_BITS'(flush_pages);
  assign flush_whole = flush_pages == '1;

  assign macro_write         = allocate;
  assign macro_write_address = next_free;
  assign macro_write_data    = 64'({flush_tag, flush_queue, flush_start, flush_pages});

  always_ff @(posedge spine_clk) begin
    if (reset) begin
      alloc_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= allocate;
    end
  end

  always_ff @(posedge spine_clk) begin
    if (allocate) begin
      alloc_context_q <= next_free;
      alloc_queue_q   <= flush_queue;
    end
  end

  // ---------------------------------------------------------------------------
  // Restore engine
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    RESTORE_IDLE,
    RESTORE_READ,
    RESTORE_CAPTURE,
    RESTORE_SEND,
    RESTORE_WAIT,
    RESTORE_SETTLE
  } restore_state_t;

  restore_state_t          restore_state;
  restore_state_t          restore_state_next;
  logic [NUM_CONTEXTS-1:0] owed_any;
  logic                    restore_found;
  logic [CONTEXT_BITS-1:0] restore_pick;
  logic [QUEUE_BITS-1:0]   restore_queue;
  logic [PAGE_BITS-1:0]    restore_start;
  logic [END_BITS-1:0]     restore_last;
  logic                    restore_whole;
  logic [NUM_LINKS-1:0]    restore_owed;
  logic [NUM_LINKS-1:0]    restore_remaining;
  logic [1:0]              restore_next_link;
  logic [1:0]              restore_load;
  logic [1:0]              spine_accept;
  logic [1:0]              spine_restore;
  logic                    restore_accepted;

  always_comb begin
    for (int context_number = 0; context_number < NUM_CONTEXTS; context_number++) begin
      owed_any[context_number] = |owed[context_number];
    end
  end

  // Round robin from the last context restored, as a fixed order would
  // starve the high contexts while the low ones are freed and refilled. The
  // pointer is a register of its own to keep the compares off
  // restore_context, which is on the spine gate's path.
  logic [CONTEXT_BITS-1:0] restore_pointer;
  logic [NUM_CONTEXTS-1:0] owed_next;
  logic                    owed_next_found;
  logic [CONTEXT_BITS-1:0] owed_next_pick;
  logic                    owed_first_found;
  logic [CONTEXT_BITS-1:0] owed_first_pick;

  always_comb begin
    for (int context_number = 0; context_number < NUM_CONTEXTS; context_number++) begin
      owed_next[context_number] = owed_any[context_number] & (CONTEXT_BITS'(context_number) > restore_pointer);
    end
  end

  assign {owed_next_found, owed_next_pick}   = first_set(owed_next);
  assign {owed_first_found, owed_first_pick} = first_set(owed_any);
  assign restore_found                       = owed_first_found;
  assign restore_pick                        = owed_next_found ? owed_next_pick : owed_first_pick;
  always_comb begin
    restore_owed = '0;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      restore_owed = restore_owed | group_restore_owed[group];
    end
  end

  // Every owed link of the context is restored from one read of the macro.
  always_comb begin
    restore_remaining = restore_owed;
    if (restore_state == RESTORE_WAIT) begin
      restore_remaining[restore_link] = 1'b0;
    end
    restore_next_link = '0;
    for (int link = NUM_LINKS - 1; link >= 0; link--) begin
      if (restore_remaining[link]) begin
        restore_next_link = 2'(link);
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_claim
    assign restore_claim[half] = restore_state == RESTORE_SEND && restore_link[1] == half;
    assign restore_load[half]  = restore_claim[half] & spine_free[half];
  end

  assign restore_accepted = restore_state == RESTORE_WAIT && |(spine_accept & spine_restore);

  // The next state is also a term of the spine gate's enable.
  always_comb begin
    restore_state_next = restore_state;
    case (restore_state)
      RESTORE_IDLE: begin
        if (restore_found) begin
          restore_state_next = RESTORE_READ;
        end
      end
      RESTORE_READ: begin
        restore_state_next = RESTORE_CAPTURE;
      end
      RESTORE_CAPTURE: begin
        restore_state_next = RESTORE_SEND;
      end
      RESTORE_SEND: begin
        if (|restore_load) begin
          restore_state_next = RESTORE_WAIT;
        end
      end
      RESTORE_WAIT: begin
        if (restore_accepted && restore_remaining != '0) begin
          restore_state_next = RESTORE_SEND;
        end else if (restore_accepted) begin
          restore_state_next = RESTORE_SETTLE;
        end
      end
      default: begin
        restore_state_next = RESTORE_IDLE;
      end
    endcase
  end

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      restore_state <= RESTORE_IDLE;
    end else begin
      restore_state <= restore_state_next;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      restore_pointer <= '0;
    end else if (restore_state == RESTORE_SETTLE) begin
      restore_pointer <= restore_context;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (restore_state == RESTORE_IDLE) begin
      restore_context <= restore_pick;
    end
    if (restore_state == RESTORE_CAPTURE || restore_accepted) begin
      restore_link <= restore_next_link;
    end
    if (restore_accepted) begin
      restore_done_link_q <= restore_link;
    end
    if (restore_state == RESTORE_CAPTURE) begin
      restore_queue <= stored_queue;
      restore_start <= stored_start;
      restore_last  <= END_BITS'(stored_start) + END_BITS'(stored_pages);
      restore_whole <= stored_pages == '1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      restore_done_q <= 1'b0;
    end else begin
      restore_done_q <= restore_accepted;
    end
  end

  // ---------------------------------------------------------------------------
  // Spine registers
  // ---------------------------------------------------------------------------

  // Spine gate, for both spine registers and the allocation event. A spine
  // register loads on an allocation, which needs the FLUSH port register, or
  // on a restore load, which needs the restore engine in its send state, and
  // it empties only while valid. The allocation flag falls at the edge after
  // an allocation, when both spine registers are still valid. The enable is
  // a register of the port's valid flag, the send state and the spine valid
  // flags as they will stand after the edge.
  logic spine_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_open <= 1'b1;
    end else begin
      spine_open <= flush_transfer | flush_waiting | allocate | (|restore_load)
                  | (|(spine_valid & ~spine_ready)) | (restore_state_next == RESTORE_SEND);
    end
  end

  pfe_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (spine_open | reset),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  for (genvar half = 0; half < 2; half++) begin : g_spine
    assign spine_free[half]   = ~spine_valid[half] | spine_ready[half];
    assign spine_accept[half] = spine_valid[half] & spine_ready[half];

    always_ff @(posedge spine_clk) begin
      if (reset) begin
        spine_valid[half]   <= 1'b0;
        spine_restore[half] <= 1'b0;
      end else if (allocate || restore_load[half]) begin
        spine_valid[half]   <= 1'b1;
        spine_restore[half] <= restore_load[half];
      end else if (spine_accept[half]) begin
        spine_valid[half]   <= 1'b0;
        spine_restore[half] <= 1'b0;
      end
    end

    always_ff @(posedge spine_clk) begin
      if (allocate) begin
        spine_kind[half]     <= OP_LOOKUP;
        spine_context[half]  <= next_free;
        spine_queue[half]    <= flush_queue;
        spine_start[half]    <= flush_start;
        spine_last[half]     <= flush_last;
        spine_whole[half]    <= flush_whole;
        spine_force[half]    <= force_links[2*half +: 2];
        spine_link[half]     <= 1'b0;
        spine_snapshot[half] <= {transfer_count[2*half+1], transfer_count[2*half]};
      end else if (restore_load[half]) begin
        spine_kind[half]     <= OP_RESTORE;
        spine_context[half]  <= restore_context;
        spine_queue[half]    <= restore_queue;
        spine_start[half]    <= restore_start;
        spine_last[half]     <= restore_last;
        spine_whole[half]    <= restore_whole;
        spine_force[half]    <= '0;
        spine_link[half]     <= restore_link[0];
        spine_snapshot[half] <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledgment engine
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ACK_IDLE,
    ACK_READ,
    ACK_DATA
  } ack_state_t;

  ack_state_t                                ack_state;
  logic                                      ack_found;
  logic [CONTEXT_BITS-1:0]                   ack_pick;
  logic                                      ack_start;
  logic                                      ack_read;
  logic [STATUS_BITS-1:0]                    ack_status;
  logic [ACK_DEPTH-1:0][ACK_BITS-1:0]        fifo_word;
  logic [ACK_DEPTH-1:0][CONTEXT_BITS-1:0]    fifo_context;
  logic [$clog2(ACK_DEPTH):0]                fifo_count;
  logic                                      fifo_head;
  logic                                      fifo_tail;
  logic                                      fifo_push;
  logic                                      fifo_pop;
  logic                                      ack_transfer;
  logic [CONTEXT_BITS-1:0]                   ack_port_context;

  // The group picks are a cycle old. A marked context is still offered until
  // its mark is applied, but the engine is idle again only after that.
  // Round robin from the last context acknowledged: the rest of its group,
  // then the groups above it in turn, then its group from the bottom.
  // The pointer loads a cycle after the pick, as the mark does, so that the
  // groups' next picks are registered against it by the time the engine is
  // idle again. It also keeps the compares off ack_context, which addresses
  // the macro.
  logic [GROUP_BITS-1:0] ack_pointer_group;

  assign ack_pointer_group = ack_pointer[CONTEXT_BITS-1 -: GROUP_BITS];
  assign ack_found         = |group_ack_any;

  always_comb begin
    logic [GROUP_BITS-1:0] group;
    ack_pick = {ack_pointer_group, group_ack_index[ack_pointer_group]};
    for (int step = NUM_GROUPS - 1; step >= 1; step--) begin
      group = ack_pointer_group + GROUP_BITS'(step);
      if (group_ack_any[group]) begin
        ack_pick = {group, group_ack_index[group]};
      end
    end
    if (group_ack_next_any[ack_pointer_group]) begin
      ack_pick = {ack_pointer_group, group_ack_next_index[ack_pointer_group]};
    end
  end

  assign ack_start = ack_state == ACK_IDLE && ack_found && fifo_count < ($clog2(ACK_DEPTH)+1)'(ACK_DEPTH);
  assign ack_read  = ack_state == ACK_READ && restore_state != RESTORE_READ;
  assign fifo_push = ack_state == ACK_DATA;

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      ack_state  <= ACK_IDLE;
      ack_mark_q <= 1'b0;
    end else begin
      ack_mark_q <= ack_start;
      case (ack_state)
        ACK_IDLE: begin
          if (ack_start) begin
            ack_state <= ACK_READ;
          end
        end
        ACK_READ: begin
          if (ack_read) begin
            ack_state <= ACK_DATA;
          end
        end
        default: begin
          ack_state <= ACK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      ack_pointer <= '0;
    end else if (ack_mark_q) begin
      ack_pointer <= ack_context;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (ack_start) begin
      ack_context <= ack_pick;
    end
    if (ack_read) begin
      ack_status <= status[ack_context];
    end
  end

  // Macro read port: the restore engine first
  assign macro_read         = restore_state == RESTORE_READ || ack_read;
  assign macro_read_address = restore_state == RESTORE_READ ? restore_context : ack_context;

  // Acknowledgment FIFO and port register
  assign ack_transfer = flush_ack_valid & flush_ack_ready;
  assign fifo_pop     = fifo_count != '0 && (!flush_ack_valid || flush_ack_ready);

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      fifo_count <= '0;
      fifo_head  <= 1'b0;
      fifo_tail  <= 1'b0;
    end else begin
      fifo_count <= fifo_count + ($clog2(ACK_DEPTH)+1)'(fifo_push) - ($clog2(ACK_DEPTH)+1)'(fifo_pop);
      if (fifo_push) begin
        fifo_tail <= ~fifo_tail;
      end
      if (fifo_pop) begin
        fifo_head <= ~fifo_head;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (fifo_push) begin
      fifo_word[fifo_tail]    <= {stored_tag, ack_status};
      fifo_context[fifo_tail] <= ack_context;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reset_next) begin
      flush_ack_valid <= 1'b0;
    end else if (fifo_pop) begin
      flush_ack_valid <= 1'b1;
    end else if (ack_transfer) begin
      flush_ack_valid <= 1'b0;
    end
  end

  // The port registers stay on the free clock with the block's other port
  // registers.
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      flush_ack_data <= fifo_word[fifo_head];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (fifo_pop) begin
      ack_port_context <= fifo_context[fifo_head];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      ack_sent_q <= 1'b0;
    end else begin
      ack_sent_q <= ack_transfer;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (ack_transfer) begin
      ack_sent_context_q <= ack_port_context;
    end
  end

  // ---------------------------------------------------------------------------
  // Timeout
  // ---------------------------------------------------------------------------

  // A context expires at the ninth tick after its allocation, with a tick
  // every TIMEOUT / 8 cycles rounded up. That lands between TIMEOUT and
  // 1.125 x TIMEOUT + 9 cycles, and expiries are then taken one a cycle.
  logic [13:0]             tick_period;
  logic [13:0]             tick_count;
  logic [NUM_GROUPS-1:0]   expire_offer;
  logic                    expire_found;
  logic [CONTEXT_BITS-1:0] expire_pick;

  assign tick_period = 14'((17'(timeout) + 17'd7) >> 3);

  // The tick counter and the epoch stay on the free clock. Stopping them
  // while no context is live would move the ticks against a later
  // allocation, and with them the cycle in which that FLUSH times out.
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
      epoch      <= '0;
    end else if (tick_count + 14'd1 >= tick_period) begin
      tick_count <= '0;
      epoch      <= epoch + 4'd1;
    end else begin
      tick_count <= tick_count + 14'd1;
    end
  end

  // A group pick loaded at the edge that took its context is still offered
  // for one cycle, so it is masked by the last expiry.
  always_comb begin
    for (int group = 0; group < NUM_GROUPS; group++) begin
      expire_offer[group] = group_expire_any[group]
                          & ~(expire_valid_q && expire_context_q == {GROUP_BITS'(group), group_expire_index[group]});
    end
  end

  assign {expire_found, expire_pick} = first_group(expire_offer, group_expire_index);

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      expire_valid_q <= 1'b0;
    end else begin
      expire_valid_q <= expire_found;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (expire_found) begin
      expire_context_q <= expire_pick;
    end
  end

  // ---------------------------------------------------------------------------
  // Reports, issued reads and parity events
  // ---------------------------------------------------------------------------

  // Event gate, for the registered reports, issued reads and parity events,
  // and for the parity answer of a completion. Each source register (report,
  // read port register, parity event) changes only at an edge after which
  // its valid flag is high, and a read issues only from a valid read port
  // register. So a copy changes only while a valid flag is high, or at the
  // edge after, when the copy of the flag falls. The enable takes the valid
  // flags as they are and a register of them from the cycle before. The
  // parity answer looks back one cycle further, through parity_event_q.
  logic event_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_open <= 1'b1;
    end else begin
      event_open <= (|report_valid) | (|read_valid) | (|parity_event) | (|parity_event_q);
    end
  end

  pfe_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_open | (|report_valid) | (|read_valid) | (|parity_event) | reset),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (reset) begin
      report_valid_q <= '0;
      issue_valid_q  <= '0;
      parity_event_q <= '0;
    end else begin
      report_valid_q <= report_valid;
      issue_valid_q  <= issue_valid;
      parity_event_q <= parity_event;
    end
  end

  always_ff @(posedge event_clk) begin
    report_context_q <= report_context;
    report_read_q    <= report_read;
    report_error_q   <= report_error;
    report_ecc_q     <= report_ecc;
    issue_context_q  <= issue_context;
  end

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------

  logic [NUM_LINKS-1:0] completion_pending;
  logic [NUM_LINKS-1:0] completion_late;
  logic [NUM_LINKS-1:0] completion_after;
  logic [NUM_LINKS-1:0] clear_candidate;
  logic [NUM_LINKS-1:0] parity_clear_q;

  // Each ready flop holds itself, so that synthesis keeps one flop for each
  // link next to its pin instead of merging the four. The sweep never ends
  // twice without a reset in between.
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_ready   <= '0;
      cpl_valid_q <= '0;
    end else begin
      cpl_ready   <= (cpl_ready | {NUM_LINKS{sweep_done}}) & ~{NUM_LINKS{reset_next}};
      cpl_valid_q <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (cpl_valid[link] && cpl_ready[link]) begin
        cpl_context_q[link] <= cpl_data[link][CPL_BITS-1:1];
        cpl_error_q[link]   <= cpl_data[link][0];
      end
    end
  end

  // Completions during the drain or on a disabled link are dropped.
  assign completion_valid = cpl_valid_q & link_enable & {NUM_LINKS{drain_done}};

  // Each group's answer for the completion is registered before the answers
  // are combined, because the context number fans out to all eight groups.
  // The events therefore leave one cycle after the groups apply the
  // completion, from the state that the groups saw.
  logic [NUM_GROUPS-1:0][NUM_LINKS-1:0] group_pending_q;
  logic [NUM_GROUPS-1:0][NUM_LINKS-1:0] group_after_q;
  logic [NUM_GROUPS-1:0][NUM_LINKS-1:0] group_timed_out_q;
  logic [NUM_LINKS-1:0]                 expire_match_q;
  logic [NUM_LINKS-1:0]                 answer_cpl_q;
  logic [NUM_LINKS-1:0]                 answer_valid_q;
  logic [NUM_LINKS-1:0]                 answer_error_q;
  logic [NUM_LINKS-1:0]                 answer_clean_q;

  // Answer gate, for the registered completion answers and the events and
  // clear made from them. The completion port register changes only at a
  // completion, which sets cpl_valid_q, a group's state only at an edge that
  // opens the group's gate, and the expiry match needs expire_valid_q. The
  // answers follow those by one edge, and the events and the clear rise at
  // the edge after answer_cpl_q is set and fall at the next. The enable
  // takes cpl_valid_q and expire_valid_q as they are, and a register of
  // them, of answer_cpl_q and of the group gate enables from the cycle
  // before.
  logic answer_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_open <= 1'b1;
    end else begin
      answer_open <= (|cpl_valid_q) | (|answer_cpl_q) | expire_valid_q | (|group_updating);
    end
  end

  pfe_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_open | (|cpl_valid_q) | expire_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (reset) begin
      answer_cpl_q   <= '0;
      answer_valid_q <= '0;
    end else begin
      answer_cpl_q   <= cpl_valid_q;
      answer_valid_q <= completion_valid;
    end
  end

  always_ff @(posedge answer_clk) begin
    group_pending_q   <= group_completion_pending;
    group_after_q     <= group_completion_after;
    group_timed_out_q <= group_completion_timed_out;
    answer_error_q    <= cpl_error_q;
    for (int link = 0; link < NUM_LINKS; link++) begin
      expire_match_q[link] <= expire_valid_q && (expire_context_q == cpl_context_q[link]);
    end
  end

  // Parity events of the completion's cycle and the one before have not
  // reached the groups' after flags
  always_ff @(posedge event_clk) begin
    answer_clean_q <= ~parity_event_q & ~parity_event;
  end

  always_comb begin
    completion_pending   = '0;
    completion_after     = '0;
    completion_late      = expire_match_q;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      completion_pending = completion_pending | group_pending_q[group];
      completion_after   = completion_after | group_after_q[group];
      completion_late    = completion_late | group_timed_out_q[group];
    end
  end

  always_ff @(posedge answer_clk) begin
    if (reset) begin
      stray_event            <= '0;
      completion_error_event <= '0;
    end else begin
      stray_event            <= answer_cpl_q & ~(answer_valid_q & completion_pending);
      completion_error_event <= answer_valid_q & completion_pending & ~completion_late & answer_error_q;
    end
  end

  // A good completion clears the parity flag only for a read issued after the
  // last parity error. Errors from the completion's cycle up to the clear
  // hold the flag.
  assign clear_candidate = answer_valid_q & completion_pending & ~completion_late & ~answer_error_q
                         & completion_after & answer_clean_q & ~parity_event;

  always_ff @(posedge answer_clk) begin
    if (reset) begin
      parity_clear_q <= '0;
    end else begin
      parity_clear_q <= clear_candidate;
    end
  end

  assign parity_clear = parity_clear_q & ~parity_event;

  // ---------------------------------------------------------------------------
  // Timed-out reads
  // ---------------------------------------------------------------------------

  // Counted events leave from registers, so that the context lookups stay
  // out of the counter adders. The reads pending at an expiry are first
  // registered for each group, because the expiring context goes out to all
  // eight groups and their answers come back to one OR, which missed the
  // clock by 75 ps in the placement of this version. Those reads are
  // therefore counted one cycle after the other timeout events. The
  // registers change only in a cycle in which a context is live or was live
  // at the edge before, when the engine gate is open.
  logic [7:0]                           timeout_found;
  logic [1:0]                           report_timed_out;
  logic [NUM_GROUPS-1:0][NUM_LINKS-1:0] group_expire_pending_q;

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      group_expire_pending_q <= '0;
    end else begin
      group_expire_pending_q <= group_expire_pending;
    end
  end

  always_comb begin
    timeout_found    = '0;
    report_timed_out = '0;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      timeout_found[3:0] = timeout_found[3:0] | group_expire_pending_q[group];
      report_timed_out   = report_timed_out | group_report_timed_out[group];
    end
    for (int half = 0; half < 2; half++) begin
      if (report_timed_out[half] || (report_valid_q[half] && expire_valid_q && expire_context_q == report_context_q[half])) begin
        timeout_found[4 + 2*half +: 2] = report_read_q[half];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      timeout_event <= '0;
    end else begin
      timeout_event <= timeout_found;
    end
  end

endmodule
