// =============================================================================
// pfe_return.sv          Lookup outcomes to ordering-read requests
// =============================================================================

module pfe_return
  import pfe_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          reset_next,
  input  logic                                          scan_en,
  input  logic [NUM_LINKS-1:0]                          link_enable,

  // Lookup outcomes from the banks, indexed by bank and half
  input  logic [NUM_BANKS-1:0][1:0]                     bank_result_valid,
  output logic [NUM_BANKS-1:0][1:0]                     bank_result_ready,
  input  logic [NUM_BANKS-1:0][1:0][CONTEXT_BITS-1:0]   bank_result_context,
  input  logic [NUM_BANKS-1:0][1:0][QUEUE_BITS-1:0]     bank_result_queue,
  input  logic [NUM_BANKS-1:0][1:0][1:0]                bank_result_read,
  input  logic [NUM_BANKS-1:0][1:0]                     bank_result_error,
  input  logic [NUM_BANKS-1:0][1:0]                     bank_result_ecc,

  // Reservations
  input  logic                                          reserve,
  output logic                                          reserve_ok,

  // Reports to the tracker, one for each half
  output logic [1:0]                                    report_valid,
  output logic [1:0][CONTEXT_BITS-1:0]                  report_context,
  output logic [1:0][1:0]                               report_read,
  output logic [1:0]                                    report_error,
  output logic [1:0]                                    report_ecc,

  // Requests transferred at the ports
  output logic [NUM_LINKS-1:0]                          issue_valid,
  output logic [NUM_LINKS-1:0][CONTEXT_BITS-1:0]        issue_context,

  // Ordering-read ports
  output logic [NUM_LINKS-1:0]                          read_valid,
  input  logic [NUM_LINKS-1:0]                          read_ready,
  output logic [NUM_LINKS-1:0][READ_BITS-1:0]           read_data
);

  localparam int DEPTH        = 8;
  localparam int POINTER_BITS = 3;
  localparam int ENTRY_BITS   = CONTEXT_BITS + QUEUE_BITS;

  // ---------------------------------------------------------------------------
  // Arbitration, one outcome for each half a cycle
  // ---------------------------------------------------------------------------

  logic [1:0][BANK_BITS-1:0]     priority_bank;
  logic [1:0][NUM_BANKS-1:0]     grant;
  logic [1:0]                    granted;
  logic [1:0][CONTEXT_BITS-1:0]  chosen_context;
  logic [1:0][QUEUE_BITS-1:0]    chosen_queue;
  logic [1:0][1:0]               chosen_read;
  logic [1:0]                    chosen_error;
  logic [1:0]                    chosen_ecc;

  // Round robin from the bank after the last one served
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic found;
      found       = 1'b0;
      grant[half] = '0;
      for (int offset = 0; offset < NUM_BANKS; offset++) begin
        logic [BANK_BITS-1:0] bank;
        bank = priority_bank[half] + BANK_BITS'(offset);
        if (!found && bank_result_valid[bank][half]) begin
          grant[half][bank] = 1'b1;
          found             = 1'b1;
        end
      end
      granted[half] = found;
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      chosen_context[half] = '0;
      chosen_queue[half]   = '0;
      chosen_read[half]    = '0;
      chosen_error[half]   = 1'b0;
      chosen_ecc[half]     = 1'b0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (grant[half][bank]) begin
          chosen_context[half] = chosen_context[half] | bank_result_context[bank][half];
          chosen_queue[half]   = chosen_queue[half] | bank_result_queue[bank][half];
          chosen_read[half]    = chosen_read[half] | bank_result_read[bank][half];
          chosen_error[half]   = chosen_error[half] | bank_result_error[bank][half];
          chosen_ecc[half]     = chosen_ecc[half] | bank_result_ecc[bank][half];
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int half = 0; half < 2; half++) begin
        bank_result_ready[bank][half] = grant[half][bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (reset) begin
        priority_bank[half] <= '0;
      end else if (granted[half]) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (grant[half][bank]) begin
            priority_bank[half] <= BANK_BITS'(bank + 1);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reports
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= '0;
    end else begin
      report_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (granted[half]) begin
        report_context[half] <= chosen_context[half];
        report_read[half]    <= chosen_read[half];
        report_error[half]   <= chosen_error[half];
        report_ecc[half]     <= chosen_ecc[half];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read-request queues and port registers
  // ---------------------------------------------------------------------------

  logic [NUM_LINKS-1:0] reserve_room;
  logic                 reserve_taken;

  // The tracker's reserve is registered before it is counted, because it
  // comes late from the allocation decision. The free count below adds it
  // back, so reserve_ok still shows an allocation at the next edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_taken <= 1'b0;
    end else begin
      reserve_taken <= reserve;
    end
  end

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    localparam int HALF = link / 2;
    localparam int SIDE = link % 2;

    logic                    write;
    logic                    transfer;
    logic                    bypass;
    logic                    enqueue;
    logic                    load;
    logic                    empty;
    logic [POINTER_BITS:0]   write_pointer;
    logic [POINTER_BITS:0]   read_pointer;
    logic [3:0]              reserved;
    logic [3:0]              reserved_next;
    logic [3:0]              occupied;
    logic [3:0]              occupied_next;
    logic                    gate_request;
    logic                    gated_clk;
    logic [ENTRY_BITS-1:0]   entry [DEPTH];
    logic [ENTRY_BITS-1:0]   head;
    logic                    port_valid;
    logic [ENTRY_BITS-1:0]   port_entry;
    logic [5:0]              sequence_number;

    assign write    = granted[HALF] & chosen_read[HALF][SIDE] & link_enable[link];
    assign transfer = port_valid & read_ready[link];
    assign empty    = write_pointer == read_pointer;
    assign load     = ~empty & (~port_valid | transfer) & link_enable[link];
    assign bypass   = write & empty & ~port_valid;
    assign enqueue  = write & ~bypass;
    assign head     = entry[read_pointer[POINTER_BITS-1:0]];

    // Entries taken by lookups in flight, and entries holding a request. The
    // read port's ready only selects between the two sums.
    always_comb begin
      reserved_next = reserved + 4'(reserve_taken) - 4'(granted[HALF]);
      if (!link_enable[link]) begin
        occupied_next = '0;
      end else if (transfer) begin
        occupied_next = occupied + 4'(write) - 4'd1;
      end else begin
        occupied_next = occupied + 4'(write);
      end
    end

    // Clock gate of the queue counts and pointers. The counts change only
    // on a reservation (reserve_taken), a report (granted, which follows a
    // reservation), a transfer (which needs an occupied entry) or a disable
    // (which clears counts that are then already zero if nothing is held).
    // The pointers move only on a write or a load, or are set equal on a
    // disable, which changes nothing while the queue is empty. queue_busy is
    // registered from the next counts, so the gate is open in every cycle
    // in which an entry is reserved or occupied, and reserve_taken opens it
    // in the cycle of a new reservation. The occupied term is the count
    // before a transfer, which is never below the next count, so that the
    // read port's ready, which arrives late from the controller, stays out
    // of the enable; the gate then stays open one cycle longer after the
    // last transfer.
    logic queue_busy;
    logic queue_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_busy <= 1'b1;
      end else begin
        queue_busy <= (reserved_next != '0) | (occupied != '0) | write;
      end
    end

    pfe_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_busy | reserve_taken | reset),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (reset) begin
        reserved <= '0;
        occupied <= '0;
      end else begin
        reserved <= reserved_next;
        occupied <= occupied_next;
      end
    end

    assign reserve_room[link] = 5'(reserved) + 5'(reserve_taken) + 5'(occupied) < 5'(DEPTH);

    // Pointers; a disabled link withdraws every request it holds
    always_ff @(posedge queue_clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else if (!link_enable[link]) begin
        read_pointer <= write_pointer;
      end else begin
        if (enqueue) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (load) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end

    // The entries are written only in a report cycle, which always follows a
    // reservation, so the gate opens while any entry is reserved. A request
    // that goes straight to the port register also writes its entry, which
    // the pointers leave unused.
    always_ff @(posedge clk) begin
      if (reset) begin
        gate_request <= 1'b1;
      end else begin
        gate_request <= reserved_next != '0;
      end
    end

    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_request | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (write) begin
        entry[write_pointer[POINTER_BITS-1:0]] <= {chosen_context[HALF], chosen_queue[HALF]};
      end
    end

    // Port register. A request that finds the queue and the port register
    // empty is written straight into the port register in its report cycle.
    // The read port's ready is left out of that choice, because it arrives
    // late from the controller.
    always_ff @(posedge clk) begin
      if (reset || reset_next || !link_enable[link]) begin
        port_valid <= 1'b0;
      end else if (load || bypass) begin
        port_valid <= 1'b1;
      end else if (transfer) begin
        port_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (bypass) begin
        port_entry <= {chosen_context[HALF], chosen_queue[HALF]};
      end else if (load) begin
        port_entry <= head;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        sequence_number <= '0;
      end else if (transfer) begin
        sequence_number <= sequence_number + 6'd1;
      end
    end

    assign read_valid[link]    = port_valid;
    assign read_data[link]     = {port_entry, sequence_number};
    assign issue_valid[link]   = transfer;
    assign issue_context[link] = port_entry[ENTRY_BITS-1 -: CONTEXT_BITS];
  end

  // Judged from the counts before the edge, so an allocation at this edge is
  // not seen until the next one. Allocations are at least four cycles apart,
  // and every other change between the counts only frees entries.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_ok <= 1'b0;
    end else begin
      reserve_ok <= &reserve_room;
    end
  end

endmodule
