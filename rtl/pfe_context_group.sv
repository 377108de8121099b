// =============================================================================
// pfe_context_group.sv   Sixteen flush contexts behind one clock gate
// =============================================================================

module pfe_context_group
  import pfe_pkg::*;
#(
  parameter int GROUP = 0,
  parameter int SIZE  = 16
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,
  input  logic [NUM_LINKS-1:0]                    link_enable,
  input  logic [3:0]                              epoch,

  // Events, applied at the next edge
  input  logic                                    alloc_valid,
  input  logic [CONTEXT_BITS-1:0]                 alloc_context,
  input  logic [QUEUE_BITS-1:0]                   alloc_queue,

  input  logic [1:0]                              report_valid,
  input  logic [1:0][CONTEXT_BITS-1:0]            report_context,
  input  logic [1:0][1:0]                         report_read,
  input  logic [1:0]                              report_error,
  input  logic [1:0]                              report_ecc,

  input  logic [NUM_LINKS-1:0]                    issue_valid,
  input  logic [NUM_LINKS-1:0][CONTEXT_BITS-1:0]  issue_context,

  input  logic [NUM_LINKS-1:0]                    completion_valid,
  input  logic [NUM_LINKS-1:0][CONTEXT_BITS-1:0]  completion_context,
  input  logic [NUM_LINKS-1:0]                    completion_error,

  input  logic [NUM_LINKS-1:0]                    parity_event,

  input  logic                                    expire_valid,
  input  logic [CONTEXT_BITS-1:0]                 expire_context,

  input  logic                                    restore_done,
  input  logic [CONTEXT_BITS-1:0]                 restore_context,
  input  logic [1:0]                              restore_link,

  input  logic                                    ack_mark,
  input  logic [CONTEXT_BITS-1:0]                 ack_mark_context,
  input  logic                                    ack_sent,
  input  logic [CONTEXT_BITS-1:0]                 ack_sent_context,
  input  logic [3:0]                              ack_last_index,

  // Same-queue check
  input  logic [QUEUE_BITS-1:0]                   lookup_queue,
  output logic [NUM_LINKS-1:0]                    force_links,

  // Context state
  output logic [SIZE-1:0]                         live,
  output logic [SIZE-1:0][NUM_LINKS-1:0]          pending,
  output logic [SIZE-1:0][NUM_LINKS-1:0]          after_parity,
  output logic [SIZE-1:0][NUM_LINKS-1:0]          owed,
  output logic [SIZE-1:0]                         timed_out,
  output logic [SIZE-1:0][STATUS_BITS-1:0]        status,

  // State of the contexts named by events, zero outside the group
  output logic [NUM_LINKS-1:0]                    completion_pending,
  output logic [NUM_LINKS-1:0]                    completion_after,
  output logic [NUM_LINKS-1:0]                    completion_timed_out,
  output logic [NUM_LINKS-1:0]                    expire_pending,
  output logic [1:0]                              report_timed_out,
  output logic [NUM_LINKS-1:0]                    restore_owed,

  // Clock gate state for the tracker
  output logic                                    active,
  output logic                                    updating,

  // Lowest candidate of the group, registered
  output logic                                    expire_any,
  output logic [3:0]                              expire_index,
  output logic                                    ack_any,
  output logic [3:0]                              ack_index,
  output logic                                    ack_next_any,
  output logic [3:0]                              ack_next_index,
  output logic                                    free_any,
  output logic [3:0]                              free_index
);

  localparam logic [3:0] EXPIRE_TICKS = 4'd9;

  logic [SIZE-1:0][QUEUE_BITS-1:0]     queue;
  logic [SIZE-1:0][3:0]                start_epoch;
  logic [SIZE-1:0][1:0]                reported;
  logic [SIZE-1:0]                     acked;
  logic [SIZE-1:0]                     sent;

  logic [SIZE-1:0]                     allocate;
  logic [SIZE-1:0]                     live_next;
  logic [SIZE-1:0][1:0]                reported_next;
  logic [SIZE-1:0][NUM_LINKS-1:0]      pending_next;
  logic [SIZE-1:0][NUM_LINKS-1:0]      after_next;
  logic [SIZE-1:0][NUM_LINKS-1:0]      owed_next;
  logic [SIZE-1:0]                     timed_out_next;
  logic [SIZE-1:0]                     acked_next;
  logic [SIZE-1:0]                     sent_next;
  logic [SIZE-1:0][STATUS_BITS-1:0]    status_next;

  // ---------------------------------------------------------------------------
  // Event decode
  // ---------------------------------------------------------------------------

  localparam int INDEX_BITS = $clog2(SIZE);

  // Each event is decoded once for the group rather than compared in every
  // context.
  function automatic logic [SIZE-1:0] decode(input logic valid, input logic [CONTEXT_BITS-1:0] number);
    logic [SIZE-1:0] hits;
    hits = '0;
    if (valid && number[CONTEXT_BITS-1:INDEX_BITS] == (CONTEXT_BITS-INDEX_BITS)'(GROUP)) begin
      hits[number[INDEX_BITS-1:0]] = 1'b1;
    end
    return hits;
  endfunction

  logic [SIZE-1:0]                  alloc_hits;
  logic [SIZE-1:0]                  expire_hits;
  logic [SIZE-1:0]                  restore_hits;
  logic [SIZE-1:0]                  mark_hits;
  logic [SIZE-1:0]                  sent_hits;
  logic [1:0][SIZE-1:0]             report_hits;
  logic [NUM_LINKS-1:0][SIZE-1:0]   issue_hits;
  logic [NUM_LINKS-1:0][SIZE-1:0]   completion_hits;

  always_comb begin
    alloc_hits   = decode(alloc_valid, alloc_context);
    expire_hits  = decode(expire_valid, expire_context);
    restore_hits = decode(restore_done, restore_context);
    mark_hits    = decode(ack_mark, ack_mark_context);
    sent_hits    = decode(ack_sent, ack_sent_context);
    for (int half = 0; half < 2; half++) begin
      report_hits[half] = decode(report_valid[half], report_context[half]);
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      issue_hits[link]      = decode(issue_valid[link], issue_context[link]);
      completion_hits[link] = decode(completion_valid[link], completion_context[link]);
    end
  end

  // ---------------------------------------------------------------------------
  // Next state of each context
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      logic                    expire;
      logic                    late;
      logic                    restore;
      logic [1:0]              report_hit;
      logic [NUM_LINKS-1:0]    reported_read;
      logic [NUM_LINKS-1:0]    issued;
      logic [NUM_LINKS-1:0]    completed;
      logic [NUM_LINKS-1:0]    retired;
      logic [NUM_LINKS-1:0]    failed;

      allocate[i] = alloc_hits[i];
      expire      = expire_hits[i];
      restore     = restore_hits[i];

      // A completion in the cycle of the timeout counts as late.
      late = timed_out[i] | expire;

      for (int half = 0; half < 2; half++) begin
        report_hit[half]             = report_hits[half][i];
        reported_read[2*half +: 2]   = report_hit[half] ? report_read[half] : 2'b00;
      end

      for (int link = 0; link < NUM_LINKS; link++) begin
        issued[link]    = issue_hits[link][i];
        completed[link] = completion_hits[link][i] && pending[i][link];
        retired[link]   = !link_enable[link] && pending[i][link];
      end

      failed = (completed & completion_error) | retired;

      // Reads
      reported_next[i] = reported[i] | report_hit;
      pending_next[i]  = (pending[i] & ~completed & ~retired) | reported_read;

      // Restores owed. A read pending at the timeout, or reported after it,
      // is restored as timed out, and its completion or retirement later
      // only frees it.
      owed_next[i] = owed[i];
      if (restore) begin
        owed_next[i][restore_link] = 1'b0;
      end
      if (late) begin
        owed_next[i] = owed_next[i] | reported_read | (expire ? pending[i] : '0);
      end else begin
        owed_next[i] = owed_next[i] | failed;
      end

      // Reads issued after the last parity error of their link
      after_next[i] = (after_parity[i] | issued) & ~parity_event;

      // Acknowledgment status
      status_next[i]      = status[i];
      status_next[i][3:0] = status[i][3:0] | issued;
      status_next[i][4]   = status[i][4] | (expire & |pending[i]) | (late & |reported_read);
      status_next[i][5]   = status[i][5] | (~late & |failed) | |(report_hit & report_error);
      status_next[i][6]   = status[i][6] | |(report_hit & report_ecc);

      timed_out_next[i] = timed_out[i] | expire;
      acked_next[i]     = acked[i] | mark_hits[i];
      sent_next[i]      = sent[i] | sent_hits[i];

      // Freed once acknowledged with no read left pending
      live_next[i] = live[i] & ~(sent_next[i] & pending_next[i] == '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  function automatic logic in_group(input logic valid, input logic [CONTEXT_BITS-1:0] number);
    return valid && number[CONTEXT_BITS-1:INDEX_BITS] == (CONTEXT_BITS-INDEX_BITS)'(GROUP);
  endfunction

  logic retire_waiting;
  logic retire_request;
  logic event_here;
  logic gated_clk;
  logic pick_clk;

  always_comb begin
    retire_waiting = 1'b0;
    for (int i = 0; i < SIZE; i++) begin
      retire_waiting = retire_waiting | |(pending[i] & ~link_enable);
    end
  end

  always_ff @(posedge pick_clk) begin
    if (reset) begin
      retire_request <= 1'b1;
    end else begin
      retire_request <= retire_waiting;
    end
  end

  // Every event input comes from a register in the tracker, so this decode
  // opens the gate for exactly the edge that applies the event.
  always_comb begin
    event_here = |parity_event;
    event_here = event_here | in_group(alloc_valid, alloc_context);
    event_here = event_here | in_group(expire_valid, expire_context);
    event_here = event_here | in_group(restore_done, restore_context);
    event_here = event_here | in_group(ack_mark, ack_mark_context);
    event_here = event_here | in_group(ack_sent, ack_sent_context);
    for (int half = 0; half < 2; half++) begin
      event_here = event_here | in_group(report_valid[half], report_context[half]);
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      event_here = event_here | in_group(issue_valid[link], issue_context[link]);
      event_here = event_here | in_group(completion_valid[link], completion_context[link]);
    end
  end

  assign updating = retire_request | event_here | reset;

  pfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (updating),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Pick gate, for the candidate picks and the retire request. Their inputs
  // that move without a group event (the epoch, an expiry taken, a pending
  // read on a disabled link) act only through a live context, and a read is
  // pending only on a live context. With no context live before this edge
  // or the one before, every pick and the request load the same constant at
  // both edges ({0, 0}, {0, 0}, {1, 0} and 0), so the gate may stay closed.
  // `active` holds the live contexts before the last edge and, through the
  // allocation, after it. Its reset term opens the first edge after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b1;
    end else begin
      active <= (|live) | in_group(alloc_valid, alloc_context);
    end
  end

  pfe_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < SIZE; i++) begin
      if (reset) begin
        live[i]      <= 1'b0;
        reported[i]  <= '0;
        pending[i]   <= '0;
        owed[i]      <= '0;
        timed_out[i] <= 1'b0;
        acked[i]     <= 1'b0;
        sent[i]      <= 1'b0;
      end else if (allocate[i]) begin
        live[i]      <= 1'b1;
        reported[i]  <= '0;
        pending[i]   <= '0;
        owed[i]      <= '0;
        timed_out[i] <= 1'b0;
        acked[i]     <= 1'b0;
        sent[i]      <= 1'b0;
      end else begin
        live[i]      <= live_next[i];
        reported[i]  <= reported_next[i];
        pending[i]   <= pending_next[i];
        owed[i]      <= owed_next[i];
        timed_out[i] <= timed_out_next[i];
        acked[i]     <= acked_next[i];
        sent[i]      <= sent_next[i];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < SIZE; i++) begin
      if (allocate[i]) begin
        queue[i]        <= alloc_queue;
        start_epoch[i]  <= epoch;
        after_parity[i] <= '0;
        status[i]       <= '0;
      end else begin
        after_parity[i] <= after_next[i];
        status[i]       <= status_next[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    force_links = '0;
    for (int i = 0; i < SIZE; i++) begin
      logic [NUM_LINKS-1:0] unproven;
      // A timed-out read that is still outstanding proves nothing more once
      // its restore has entered the bank, so only its owed flag counts.
      unproven = (timed_out[i] ? '0 : pending[i]) | owed[i] | {{2{~reported[i][1]}}, {2{~reported[i][0]}}};
      if (live[i] && queue[i] == lookup_queue) begin
        force_links = force_links | unproven;
      end
    end
  end

  // Selected state. The completion selects leave out the valid flag, which
  // holds the link enable, and the tracker applies it after the OR.
  logic [SIZE-1:0]                  restore_select;
  logic [NUM_LINKS-1:0][SIZE-1:0]   completion_select;

  always_comb begin
    restore_select = decode(1'b1, restore_context);
    for (int link = 0; link < NUM_LINKS; link++) begin
      completion_select[link] = decode(1'b1, completion_context[link]);
    end
  end

  always_comb begin
    completion_pending   = '0;
    completion_after     = '0;
    completion_timed_out = '0;
    expire_pending       = '0;
    report_timed_out     = '0;
    restore_owed         = '0;
    for (int i = 0; i < SIZE; i++) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        completion_pending[link]   = completion_pending[link] | (completion_select[link][i] & pending[i][link]);
        completion_after[link]     = completion_after[link] | (completion_select[link][i] & after_parity[i][link]);
        completion_timed_out[link] = completion_timed_out[link] | (completion_select[link][i] & timed_out[i]);
      end
      for (int half = 0; half < 2; half++) begin
        report_timed_out[half] = report_timed_out[half] | (report_hits[half][i] & timed_out[i]);
      end
      expire_pending = expire_pending | (expire_hits[i] ? pending[i] : '0);
      restore_owed   = restore_owed | (restore_select[i] ? owed[i] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate picks
  // ---------------------------------------------------------------------------

  function automatic logic [4:0] lowest(input logic [SIZE-1:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = SIZE - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return {|bits, index};
  endfunction

  logic [SIZE-1:0] expired;
  logic [SIZE-1:0] ack_ready;
  logic [SIZE-1:0] ack_ready_next;

  // The expiry taken in the previous cycle is not applied yet, so it is
  // masked here to avoid taking it twice.
  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      expired[i]   = live[i] & ~timed_out[i] & ~expire_hits[i] & (4'(epoch - start_epoch[i]) >= EXPIRE_TICKS);
      ack_ready[i] = live[i] & (&reported[i]) & (owed[i] == '0) & ((pending[i] == '0) | timed_out[i]) & ~acked[i];
    end
  end

  // Ready contexts above the last one acknowledged, for the tracker's round
  // robin. Only the group of that context uses this pick.
  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      ack_ready_next[i] = ack_ready[i] & (4'(i) > ack_last_index);
    end
  end

  always_ff @(posedge pick_clk) begin
    if (reset) begin
      {expire_any, expire_index}     <= '0;
      {ack_any, ack_index}           <= '0;
      {ack_next_any, ack_next_index} <= '0;
      {free_any, free_index}         <= '0;
    end else begin
      {expire_any, expire_index}     <= lowest(expired);
      {ack_any, ack_index}           <= lowest(ack_ready);
      {ack_next_any, ack_next_index} <= lowest(ack_ready_next);
      {free_any, free_index}         <= lowest(~live);
    end
  end

endmodule
