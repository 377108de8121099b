// =============================================================================
// pfe_crossbar.sv        Request crossbar of one link half
// =============================================================================

module pfe_crossbar
  import pfe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // Records from the half's two ingress units
  input  logic [1:0]                             in_valid,
  output logic [1:0]                             in_ready,
  input  logic [1:0][QUEUE_BITS-1:0]             in_queue,
  input  logic [1:0][PAGE_BITS-1:0]              in_start,
  input  logic [1:0][END_BITS-1:0]               in_last,
  input  logic [1:0]                             in_parity_ok,
  input  logic [1:0][3:0]                        transfer_count,

  // Lookups and restores from the tracker
  input  logic                                   spine_valid,
  output logic                                   spine_ready,
  input  logic [1:0]                             spine_kind,
  input  logic [CONTEXT_BITS-1:0]                spine_context,
  input  logic [QUEUE_BITS-1:0]                  spine_queue,
  input  logic [PAGE_BITS-1:0]                   spine_start,
  input  logic [END_BITS-1:0]                    spine_last,
  input  logic                                   spine_whole,
  input  logic [1:0]                             spine_force,
  input  logic                                   spine_link,
  input  logic [7:0]                             spine_snapshot,

  // Parity flags of the half's links
  input  logic [1:0]                             parity_clear,
  output logic [1:0]                             parity_flag,
  output logic [1:0]                             parity_event,

  // To the bank queues
  output logic [NUM_BANKS-1:0]                   bank_op_valid,
  input  logic [NUM_BANKS-1:0]                   bank_op_ready,
  output logic [NUM_BANKS-1:0][1:0]              bank_op_kind,
  output logic [NUM_BANKS-1:0]                   bank_op_link,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]     bank_op_row,
  output logic [NUM_BANKS-1:0][PAGE_BITS-1:0]    bank_op_start,
  output logic [NUM_BANKS-1:0][END_BITS-1:0]     bank_op_last,
  output logic [NUM_BANKS-1:0]                   bank_op_whole,
  output logic [NUM_BANKS-1:0][CONTEXT_BITS-1:0] bank_op_context,
  output logic [NUM_BANKS-1:0][1:0]              bank_op_force
);

  // ---------------------------------------------------------------------------
  // Spine register
  // ---------------------------------------------------------------------------

  logic                    spine_held;
  logic [1:0]              spine_held_kind;
  logic [CONTEXT_BITS-1:0] spine_held_context;
  logic [QUEUE_BITS-1:0]   spine_held_queue;
  logic [PAGE_BITS-1:0]    spine_held_start;
  logic [END_BITS-1:0]     spine_held_last;
  logic                    spine_held_whole;
  logic [1:0]              spine_held_force;
  logic                    spine_held_link;
  logic [7:0]              spine_held_snapshot;
  logic [1:0]              reached;
  logic                    spine_waited;

  logic                    spine_direct;
  logic [1:0]              direct_reached;
  logic                    spine_load;
  logic                    spine_offer;
  logic                    spine_taken;
  logic                    spine_held_next;
  logic [1:0][3:0]         dispatch_count;
  logic [1:0][3:0]         dispatch_next;
  logic [1:0]              reached_next;

  // Current spine operation
  // An operation that arrives while the holding register is empty is offered
  // straight from the tracker's spine register, so that a lookup reaches its
  // bank queue at t2. It is held only when it cannot enter at once.
  logic [1:0]              current_kind;
  logic [CONTEXT_BITS-1:0] current_context;
  logic [QUEUE_BITS-1:0]   current_queue;
  logic [PAGE_BITS-1:0]    current_start;
  logic [END_BITS-1:0]     current_last;
  logic                    current_whole;
  logic [1:0]              current_force;
  logic                    current_link;

  assign spine_direct    = spine_valid && spine_ready;
  assign current_kind    = spine_held ? spine_held_kind    : spine_kind;
  assign current_context = spine_held ? spine_held_context : spine_context;
  assign current_queue   = spine_held ? spine_held_queue   : spine_queue;
  assign current_start   = spine_held ? spine_held_start   : spine_start;
  assign current_last    = spine_held ? spine_held_last    : spine_last;
  assign current_whole   = spine_held ? spine_held_whole   : spine_whole;
  assign current_force   = spine_held ? spine_held_force   : spine_force;
  assign current_link    = spine_held ? spine_held_link    : spine_link;

  assign spine_load      = spine_direct && !spine_taken;
  assign spine_offer     = (spine_held && ((spine_held_kind != OP_LOOKUP) || (&reached)))
                        || (spine_direct && ((spine_kind != OP_LOOKUP) || (&direct_reached)));
  assign spine_held_next = (spine_held && !spine_taken) || spine_load;

  // A snapshot is still ahead while it names a record between the port and
  // the crossbar, that is one to (transfers - dispatches) past the dispatch
  // count. Once reached it stays reached, because later records wrap the
  // 4-bit counts.
  function automatic logic snapshot_reached(input logic [3:0] snapshot,
                                            input logic [3:0] dispatched,
                                            input logic [3:0] transferred);
    logic [3:0] ahead;
    logic [3:0] in_flight;
    ahead            = snapshot - dispatched;
    in_flight        = transferred - dispatched;
    snapshot_reached = (ahead == 4'd0) || (ahead > in_flight);
  endfunction

  // Every compare is made for both outcomes of this cycle's dispatch, which
  // comes late from the arbitration and only selects the result.
  logic [1:0]      dispatch_step;
  logic [1:0][3:0] dispatch_plus;
  logic [1:0]      drained;
  logic [1:0]      drained_after_step;
  logic [1:0]      load_reached;
  logic [1:0]      load_reached_after_step;
  logic [1:0]      held_reached;
  logic [1:0]      held_reached_after_step;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      dispatch_plus[l]           = dispatch_count[l] + 4'd1;
      drained[l]                 = transfer_count[l] == dispatch_count[l];
      drained_after_step[l]      = transfer_count[l] == dispatch_plus[l];
      load_reached[l]            = snapshot_reached(spine_snapshot[4*l +: 4], dispatch_count[l], transfer_count[l]);
      load_reached_after_step[l] = snapshot_reached(spine_snapshot[4*l +: 4], dispatch_plus[l], transfer_count[l]);
      held_reached[l]            = snapshot_reached(spine_held_snapshot[4*l +: 4], dispatch_count[l], transfer_count[l]);
      held_reached_after_step[l] = snapshot_reached(spine_held_snapshot[4*l +: 4], dispatch_plus[l], transfer_count[l]);
    end
  end

  // A direct lookup needs no snapshot compare. Its snapshot was taken no
  // later than the previous cycle, so it is reached when every record
  // transferred by then had been dispatched, which a register keeps.
  always_ff @(posedge clk) begin
    if (reset) begin
      direct_reached <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        direct_reached[l] <= dispatch_step[l] ? drained_after_step[l] : drained[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (spine_load) begin
        reached_next[l] = dispatch_step[l] ? load_reached_after_step[l] : load_reached[l];
      end else begin
        reached_next[l] = reached[l] || (dispatch_step[l] ? held_reached_after_step[l] : held_reached[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_held   <= 1'b0;
      spine_ready  <= 1'b0;
      spine_waited <= 1'b0;
      reached      <= '0;
    end else begin
      spine_held   <= spine_held_next;
      spine_ready  <= !spine_held_next;
      spine_waited <= spine_offer && !spine_taken;
      reached      <= reached_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate of the operation registers
  // ---------------------------------------------------------------------------

  // The holding register and the bank output registers below load only for
  // an operation in hand: the holding register on spine_load, which needs
  // spine_valid, and a bank output register on offer_valid, which needs a
  // record (in_valid) or a spine operation (spine_valid or spine_held). The
  // gate is open whenever any of these flops is set, so no load is lost, and
  // it is shut only in cycles in which no register behind it changes. The
  // enable is an OR of four flop outputs.
  logic operation_clk;
  logic operation_in_hand;

  assign operation_in_hand = in_valid[0] | in_valid[1] | spine_valid | spine_held;

  pfe_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (operation_in_hand),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    if (spine_load) begin
      spine_held_kind     <= spine_kind;
      spine_held_context  <= spine_context;
      spine_held_queue    <= spine_queue;
      spine_held_start    <= spine_start;
      spine_held_last     <= spine_last;
      spine_held_whole    <= spine_whole;
      spine_held_force    <= spine_force;
      spine_held_link     <= spine_link;
      spine_held_snapshot <= spine_snapshot;
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration for each bank
  // ---------------------------------------------------------------------------

  // A bank's output register can load when it is empty or its operation
  // enters the bank queue at this edge. Both terms are flops.
  logic [NUM_BANKS-1:0]      room;
  logic [1:0][NUM_BANKS-1:0] record_request;
  logic [NUM_BANKS-1:0]      spine_request;
  logic [NUM_BANKS-1:0]      spine_wins;
  logic [1:0][NUM_BANKS-1:0] record_wins;
  logic [NUM_BANKS-1:0]      offer_valid;
  logic [NUM_BANKS-1:0]      favor_link1;
  logic [NUM_BANKS-1:0]      favor_link1_next;

  assign room = ~bank_op_valid | bank_op_ready;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int l = 0; l < 2; l++) begin
        record_request[l][b] = in_valid[l]
                            && in_parity_ok[l]
                            && (in_queue[l][BANK_BITS-1:0] == BANK_BITS'(b));
      end
      spine_request[b] = spine_offer && (current_queue[BANK_BITS-1:0] == BANK_BITS'(b));

      spine_wins[b]     = spine_request[b] && (spine_waited || !(record_request[0][b] || record_request[1][b]));
      record_wins[0][b] = !spine_wins[b] && record_request[0][b] && !(record_request[1][b] && favor_link1[b]);
      record_wins[1][b] = !spine_wins[b] && record_request[1][b] && !(record_request[0][b] && !favor_link1[b]);

      favor_link1_next[b] = favor_link1[b];
      if (record_request[0][b] && record_request[1][b] && !spine_wins[b] && room[b]) begin
        favor_link1_next[b] = !favor_link1[b];
      end

      offer_valid[b] = record_request[0][b] || record_request[1][b] || spine_request[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      favor_link1 <= '0;
    end else begin
      favor_link1 <= favor_link1_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers to the bank queues
  // ---------------------------------------------------------------------------

  // The parity flags are ORed into a lookup's forced links as it leaves the
  // output register, so that a record dropped while the lookup waits there
  // is still seen.
  logic [NUM_BANKS-1:0][1:0] queued_force;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_force
    assign bank_op_force[b] = queued_force[b] | ((bank_op_kind[b] == OP_LOOKUP) ? parity_flag : 2'b00);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_op_valid <= '0;
    end else begin
      bank_op_valid <= offer_valid | ~room;
    end
  end

  always_ff @(posedge operation_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (room[b] && spine_wins[b]) begin
        bank_op_kind[b]    <= current_kind;
        bank_op_link[b]    <= current_link;
        bank_op_row[b]     <= ROW_BITS'(current_queue >> BANK_BITS);
        bank_op_start[b]   <= current_start;
        bank_op_last[b]    <= current_last;
        bank_op_whole[b]   <= current_whole;
        bank_op_context[b] <= current_context;
        queued_force[b]    <= current_force;
      end else if (room[b] && offer_valid[b]) begin
        bank_op_kind[b]    <= OP_RECORD;
        bank_op_link[b]    <= record_wins[1][b];
        bank_op_row[b]     <= ROW_BITS'(in_queue[record_wins[1][b]] >> BANK_BITS);
        bank_op_start[b]   <= in_start[record_wins[1][b]];
        bank_op_last[b]    <= in_last[record_wins[1][b]];
        bank_op_whole[b]   <= 1'b0;
        bank_op_context[b] <= '0;
        queued_force[b]    <= 2'b00;
      end
    end
  end

  assign spine_taken = |(spine_wins & room);

  // ---------------------------------------------------------------------------
  // Dispatch counts and parity
  // ---------------------------------------------------------------------------

  logic [1:0] dropped;
  logic [1:0] record_taken;

  // Each link's grant is formed again at its own target bank, so that
  // in_valid enters only the last gates before in_ready. It equals
  // record_wins gated by room.
  //
  // A waiting spine operation is always in the holding register, so the
  // grant reads only the holding register and not the tracker's spine
  // register, which kept the tracker in the path to the ingress FIFOs. Proof:
  // spine_waited is set after a cycle in which an operation was offered and
  // not taken. If it was held, spine_held_next keeps it; if it came direct,
  // spine_load holds it. So spine_waited implies spine_held. While an
  // operation is held, spine_ready is low (it is loaded with the complement
  // of spine_held_next), so nothing comes direct, and spine_offer and
  // current_queue reduce to held_offer and spine_held_queue.
  logic held_offer;

  assign held_offer = spine_held && ((spine_held_kind != OP_LOOKUP) || (&reached));
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [BANK_BITS-1:0] bank;
      logic                 same_bank;
      logic                 other_first;
      logic                 spine_first;

      bank        = in_queue[l][BANK_BITS-1:0];
      same_bank   = in_queue[1-l][BANK_BITS-1:0] == bank;
      other_first = (l == 0) ? favor_link1[bank] : !favor_link1[bank];
      spine_first = spine_waited && held_offer && (spine_held_queue[BANK_BITS-1:0] == bank);

      record_taken[l] = in_valid[l]
                     && room[bank]
                     && !spine_first
                     && !(in_valid[1-l] && in_parity_ok[1-l] && same_bank && other_first);
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      dropped[l]       = in_valid[l] && !in_parity_ok[l];
      in_ready[l]      = !in_parity_ok[l] || record_taken[l];
      dispatch_step[l] = in_valid[l] && in_ready[l];
      dispatch_next[l] = dispatch_step[l] ? dispatch_plus[l] : dispatch_count[l];
    end
  end

  // A new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_count <= '0;
      parity_flag    <= '0;
      parity_event   <= '0;
    end else begin
      dispatch_count <= dispatch_next;
      parity_flag    <= dropped | (parity_flag & ~parity_clear);
      parity_event   <= dropped;
    end
  end

endmodule
