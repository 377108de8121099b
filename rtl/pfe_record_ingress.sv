// =============================================================================
// pfe_record_ingress.sv  Record port, parity check and FIFO for one link
// =============================================================================

module pfe_record_ingress
  import pfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    reset_next,
  input  logic                    scan_en,
  input  logic                    open,

  // Record port
  input  logic                    record_valid,
  output logic                    record_ready,
  input  logic [RECORD_BITS-1:0]  record_data,

  // Rule 1 transfer count
  output logic [3:0]              transfer_count,

  // To the crossbar
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [QUEUE_BITS-1:0]   out_queue,
  output logic [PAGE_BITS-1:0]    out_start,
  output logic [END_BITS-1:0]     out_last,
  output logic                    out_parity_ok
);

  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  typedef struct packed {
    logic [QUEUE_BITS-1:0] queue_number;
    logic [PAGE_BITS-1:0]  start;
    logic [END_BITS-1:0]   last;
    logic                  parity_ok;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic                   port_valid;
  logic [RECORD_BITS-1:0] port_data;
  logic                   transfer;
  logic                   move;
  logic                   pop;
  logic                   port_valid_next;
  logic [COUNT_BITS-1:0]  fifo_count;
  logic [COUNT_BITS-1:0]  fifo_count_next;
  logic [COUNT_BITS-1:0]  held_count;
  logic                   room_for_one;
  logic                   room_for_two;
  logic                   ready_next;

  // The pop is decoded from the count, so that out_valid drives only the
  // crossbar.
  assign transfer        = record_valid && record_ready;
  assign pop             = (fifo_count != '0) && out_ready;
  assign move            = port_valid && ((fifo_count < COUNT_BITS'(FIFO_DEPTH)) || pop);
  assign port_valid_next = transfer || (port_valid && !move);
  assign fifo_count_next = fifo_count + COUNT_BITS'(move) - COUNT_BITS'(pop);

  // The port register is the skid entry, so ready falls only when the port
  // register and the FIFO could not take one more record. The held count
  // after the edge is the count before it plus the transfer minus the pop,
  // and the two late terms only select the result.
  assign held_count   = fifo_count + COUNT_BITS'(port_valid);
  assign room_for_one = held_count < COUNT_BITS'(FIFO_DEPTH + 1);
  assign room_for_two = held_count < COUNT_BITS'(FIFO_DEPTH);

  always_comb begin
    if (transfer) begin
      ready_next = pop ? room_for_one : room_for_two;
    end else begin
      ready_next = pop || room_for_one;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid     <= 1'b0;
      record_ready   <= 1'b0;
    end else begin
      port_valid     <= port_valid_next;
      record_ready   <= open && ready_next && !reset_next;
    end
  end

  // The next count is kept in flops as well, so that record_valid passes
  // only a select on its way to the count. It arrives late from the link
  // controller across the die.
  logic [3:0] transfer_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_count <= '0;
      transfer_step  <= 4'd1;
    end else if (transfer) begin
      transfer_count <= transfer_step;
      transfer_step  <= transfer_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      port_data <= record_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Parity check and last page
  // ---------------------------------------------------------------------------

  entry_t checked;

  always_comb begin
    checked.queue_number = port_data[39:29];
    checked.start     = port_data[28:11];
    checked.last      = END_BITS'(port_data[28:11]) + END_BITS'(port_data[10:1]);
    checked.parity_ok = !(^port_data);
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  logic                         gated_clk;
  logic                         gate_open;
  entry_t [FIFO_DEPTH-1:0]      fifo_entry;
  entry_t [FIFO_DEPTH-1:0]      fifo_entry_next;
  logic [COUNT_BITS-1:0]        kept_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= port_valid_next || (fifo_count_next != '0);
    end
  end

  pfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign kept_count = fifo_count - COUNT_BITS'(pop);

  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (pop && (i < FIFO_DEPTH - 1)) begin
        fifo_entry_next[i] = fifo_entry[(i + 1) % FIFO_DEPTH];
      end else begin
        fifo_entry_next[i] = fifo_entry[i];
      end
      if (move && (COUNT_BITS'(i) == kept_count)) begin
        fifo_entry_next[i] = checked;
      end
    end
  end

  // out_valid has its own flop, because the crossbar arbitration starts
  // from it and the count decode would sit in series.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fifo_count <= '0;
      out_valid  <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      out_valid  <= (fifo_count_next != '0);
    end
  end

  always_ff @(posedge gated_clk) begin
    fifo_entry <= fifo_entry_next;
  end

  assign out_queue     = fifo_entry[0].queue_number;
  assign out_start     = fifo_entry[0].start;
  assign out_last      = fifo_entry[0].last;
  assign out_parity_ok = fifo_entry[0].parity_ok;

endmodule
