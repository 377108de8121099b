// =============================================================================
// pfe_summary_pipe.sv    Read-modify-write pipeline of one summary half
// =============================================================================

module pfe_summary_pipe
  import pfe_pkg::*;
#(
  parameter int BANK = 0,
  parameter int HALF = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [1:0]              link_enable,
  output logic                    sweep_done,

  // Operations from the crossbar
  input  logic                    op_valid,
  output logic                    op_ready,
  input  logic [1:0]              op_kind,
  input  logic                    op_link,
  input  logic [ROW_BITS-1:0]     op_row,
  input  logic [PAGE_BITS-1:0]    op_start,
  input  logic [END_BITS-1:0]     op_last,
  input  logic                    op_whole,
  input  logic [CONTEXT_BITS-1:0] op_context,
  input  logic [1:0]              op_force,

  // Lookup outcomes
  output logic                    result_valid,
  input  logic                    result_ready,
  output logic [CONTEXT_BITS-1:0] result_context,
  output logic [QUEUE_BITS-1:0]   result_queue,
  output logic [1:0]              result_read,
  output logic                    result_error,
  output logic                    result_ecc,

  // ECC events and test hook
  output logic                    ecc_corrected,
  output logic                    ecc_uncorrected,
  input  logic                    inject_arm,
  input  logic                    inject_double,
  input  logic [5:0]              inject_bit,
  input  logic [2:0]              inject_bank,
  input  logic                    inject_half,
  output logic                    inject_done
);

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                 clean;
    logic                 all_dirty;
    logic [PAGE_BITS-1:0] start;
    logic [END_BITS-1:0]  last;
  } interval_t;

  // An update (record or restore) holds the pages of one link. A lookup
  // holds its range, and its context and forced links.
  typedef struct packed {
    logic                    lookup;
    logic [ROW_BITS-1:0]     row;
    logic                    link;
    logic                    all_dirty;
    logic [PAGE_BITS-1:0]    start;
    logic [END_BITS-1:0]     last;
    logic [1:0]              forced;
    logic [CONTEXT_BITS-1:0] context_number;
  } operation_t;

  typedef struct packed {
    logic [CONTEXT_BITS-1:0] context_number;
    logic [ROW_BITS-1:0]     row;
    logic [1:0]              read;
    logic                    error;
    logic                    ecc;
  } outcome_t;

  // Starting value of an operation, chosen at issue
  localparam logic [1:0] SOURCE_MACRO = 2'd0;
  localparam logic [1:0] SOURCE_LOOP  = 2'd1;
  localparam logic [1:0] SOURCE_MERGE = 2'd2;
  localparam logic [1:0] SOURCE_WRITE = 2'd3;

  localparam int SELECT_BITS = ROW_BITS - ADDRESS_BITS;
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_BITS  = $clog2(QUEUE_DEPTH);

  localparam logic [INTERVAL_BITS-1:0] STORED_ALL_DIRTY = {{PAGE_BITS{1'b0}}, LENGTH_ALL_DIRTY};
  localparam interval_t                CLEAN_INTERVAL   = '{clean: 1'b1, default: '0};

  // One carry-save level ahead of a single carry-propagate add
  function automatic logic [END_BITS:0] sum_of_three(input logic [END_BITS:0] a,
                                                      input logic [END_BITS:0] b,
                                                      input logic [END_BITS:0] c);
    sum_of_three = (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
  endfunction

  function automatic logic [CHECK_BITS-1:0] check_of(input logic [DATA_BITS-1:0] data);
    check_of = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      if (data[i]) begin
        check_of = check_of ^ SECDED_COLUMNS[i];
      end
    end
  endfunction

  // Check bits of one link's all-dirty interval, with the other link clean
  localparam logic [1:0][CHECK_BITS-1:0] ALL_DIRTY_CHECK = {
    check_of(DATA_BITS'(STORED_ALL_DIRTY) << INTERVAL_BITS),
    check_of(DATA_BITS'(STORED_ALL_DIRTY))
  };

  function automatic logic [SELECT_BITS:0] macro_of(input logic [ROW_BITS-1:0] row);
    macro_of = '0;
    if (MACROS_PER_PIPE > 1) begin
      macro_of = (SELECT_BITS + 1)'(row[0]);
    end
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] address_of(input logic [ROW_BITS-1:0] row);
    address_of = ADDRESS_BITS'(row >> SELECT_BITS);
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gated_clk;
  logic gate_open;
  logic gate_open_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= gate_open_next;
    end
  end

  // op_valid comes straight from the crossbar's registers, so that an
  // operation offered to an idle pipeline is written into its queue at once.
  pfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open | op_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  // The payload registers after the queue load at every edge of the gated
  // clock without an enable. Their contents are used only together with the
  // stage's valid, write_store or read_from_macro flag.

  operation_t [QUEUE_DEPTH-1:0] queue_entry;
  logic [COUNT_BITS-1:0]        queue_count;

  logic                         read_valid;
  logic                         read_from_macro;
  logic [MACROS_PER_PIPE-1:0]   read_select;
  logic [1:0]                   read_source;
  logic                         read_hit_one;
  logic                         read_hit_two;
  operation_t                   read_op;

  logic                         correct_valid;
  logic                         correct_loop;
  logic                         correct_hit_one;
  operation_t                   correct_op;
  logic [DATA_BITS-1:0]         correct_data;
  logic                         correct_single;
  logic                         correct_double;

  logic                         merge_valid;
  logic [ROW_BITS-1:0]          merge_row;
  interval_t [1:0]              merge_interval;

  logic                         write_store;
  logic                         write_all_macros;
  logic [ROW_BITS-1:0]          write_row;
  logic [WORD_BITS-1:0]         write_word;
  logic                         write_injected;

  outcome_t                     result_entry;

  logic                         sweeping;
  logic                         sweep_done_next;
  logic [ADDRESS_BITS-1:0]      sweep_row;
  logic                         inject_taken;

  // ---------------------------------------------------------------------------
  // Issue from the queue head
  // ---------------------------------------------------------------------------

  operation_t head;
  logic       head_valid;
  logic       match_read;
  logic       match_correct;
  logic       match_merge;
  logic       folded;
  logic [1:0] source;
  logic       write_busy;
  logic       lookups_held;
  logic       issue;
  logic       read_now;

  assign head = queue_entry[0];

  assign match_read    = read_valid && (read_op.row == head.row);
  assign match_correct = correct_valid && (correct_op.row == head.row);
  assign match_merge   = merge_valid && (merge_row == head.row);
  assign folded        = match_read || match_correct || match_merge;

  always_comb begin
    if (match_read) begin
      source = SOURCE_LOOP;
    end else if (match_correct) begin
      source = SOURCE_MERGE;
    end else if (match_merge) begin
      source = SOURCE_WRITE;
    end else begin
      source = SOURCE_MACRO;
    end
  end

  assign write_busy = write_store
                   && (write_all_macros || (macro_of(write_row) == macro_of(head.row)));

  assign lookups_held = (read_valid && read_op.lookup)
                     || (correct_valid && correct_op.lookup)
                     || result_valid;

  assign issue    = head_valid
                 && !(head.lookup && lookups_held)
                 && (folded || !write_busy);
  assign read_now = issue && !folded;

  // ---------------------------------------------------------------------------
  // Bank queue
  // ---------------------------------------------------------------------------

  operation_t                   incoming;
  operation_t                   tail;
  operation_t                   union_op;
  logic                         accept;
  logic                         fold;
  logic [COUNT_BITS-1:0]        kept_count;
  logic [COUNT_BITS-1:0]        queue_count_next;
  operation_t [QUEUE_DEPTH-1:0] queue_entry_next;

  always_comb begin
    incoming.lookup         = (op_kind == OP_LOOKUP);
    incoming.row            = op_row;
    incoming.link           = op_link;
    incoming.all_dirty      = op_whole;
    incoming.start          = op_start;
    incoming.last           = op_last;
    incoming.forced         = op_force;
    incoming.context_number = op_context;
  end

  assign accept = op_valid && op_ready;
  assign tail   = queue_entry[INDEX_BITS'(queue_count - 1'b1)];

  assign fold = accept
             && !incoming.lookup
             && head_valid
             && !tail.lookup
             && (tail.row == op_row)
             && (tail.link == op_link)
             && !(issue && (queue_count == COUNT_BITS'(1)));

  // Union of the update with the tail entry's pages
  always_comb begin
    union_op           = tail;
    union_op.all_dirty = tail.all_dirty || op_whole;
    if (op_start < tail.start) begin
      union_op.start = op_start;
    end
    if (op_last > tail.last) begin
      union_op.last = op_last;
    end
  end

  assign kept_count       = queue_count - COUNT_BITS'(issue);
  assign queue_count_next = kept_count + COUNT_BITS'(accept && !fold);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (issue && (i < QUEUE_DEPTH - 1)) begin
        queue_entry_next[i] = queue_entry[(i + 1) % QUEUE_DEPTH];
      end else begin
        queue_entry_next[i] = queue_entry[i];
      end

      if (accept && !fold && (COUNT_BITS'(i) == kept_count)) begin
        queue_entry_next[i] = incoming;
      end

      if (fold && (COUNT_BITS'(i + 1) == kept_count)) begin
        queue_entry_next[i] = union_op;
      end
    end
  end

  // head_valid has its own flop, because the count fans out to every entry
  // and the macro enable would wait behind its buffers.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      queue_count <= '0;
      head_valid  <= 1'b0;
      op_ready    <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      head_valid  <= (queue_count_next != '0);
      op_ready    <= sweep_done_next && (queue_count_next < COUNT_BITS'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge gated_clk) begin
    queue_entry <= queue_entry_next;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [MACROS_PER_PIPE-1:0][WORD_BITS-1:0] macro_data;
  logic [WORD_BITS-1:0]                      read_word;

  // The head's macro is read whenever the head is valid, also in a cycle in
  // which it folds or waits, because the issue decision arrives too late for
  // the far macro's chip enable. Only a read at issue is used.
  for (genvar m = 0; m < MACROS_PER_PIPE; m++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = write_store
                     && (write_all_macros || (macro_of(write_row) == (SELECT_BITS + 1)'(m)));
    assign read_here  = head_valid && (macro_of(head.row) == (SELECT_BITS + 1)'(m));

    pfe_sram_sp256x64 u_sram (
      .clk          (gated_clk),
      .chip_enable  (write_here || read_here),
      .write_enable (write_here),
      .address      (write_here ? address_of(write_row) : address_of(head.row)),
      .write_data   (write_word),
      .read_data    (macro_data[m])
    );
  end

  // The read data select is one AND-OR level from its own one-hot register
  always_comb begin
    read_word = '0;
    for (int m = 0; m < MACROS_PER_PIPE; m++) begin
      read_word = read_word | (macro_data[m] & {WORD_BITS{read_select[m]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  // The row matches found at issue are kept, because they also decide the
  // write squash two and one cycles later.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid      <= 1'b0;
      read_from_macro <= 1'b0;
    end else begin
      read_valid      <= issue;
      read_from_macro <= read_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_op      <= head;
    for (int m = 0; m < MACROS_PER_PIPE; m++) begin
      read_select[m] <= (macro_of(head.row) == (SELECT_BITS + 1)'(m));
    end
    read_source  <= source;
    read_hit_one <= match_read;
    read_hit_two <= match_correct;
  end

  // ---------------------------------------------------------------------------
  // Correct stage
  // ---------------------------------------------------------------------------

  logic [DATA_BITS-1:0] stored_data;
  logic                 stored_single;
  logic                 stored_double;
  logic [DATA_BITS-1:0] merge_stored;
  logic [DATA_BITS-1:0] forwarded;

  pfe_secded_decode u_decode (
    .word          (read_word),
    .data          (stored_data),
    .corrected     (stored_single),
    .uncorrectable (stored_double)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      correct_valid      <= 1'b0;
      correct_single     <= 1'b0;
      correct_double     <= 1'b0;
    end else begin
      correct_valid      <= read_valid;
      correct_single     <= read_from_macro && stored_single;
      correct_double     <= read_from_macro && stored_double;
    end
  end

  // Distance 2 takes the merge register and distance 3 the write stage word,
  // both in the stored format. The write stage word holds no test-hook flip
  // then, because an older write whose row is forwarded is squashed.
  assign forwarded = (read_source == SOURCE_MERGE) ? merge_stored : write_word[DATA_BITS-1:0];

  // The corrected word is registered as stored, because the end of each
  // interval does not fit behind the macro access and the correction.
  always_ff @(posedge gated_clk) begin
    correct_op      <= read_op;
    correct_loop    <= (read_source == SOURCE_LOOP);
    correct_hit_one <= read_hit_one;
    correct_data    <= read_from_macro ? stored_data : forwarded;
  end

  assign ecc_corrected   = correct_single;
  assign ecc_uncorrected = correct_double;

  // ---------------------------------------------------------------------------
  // Merge stage
  // ---------------------------------------------------------------------------

  logic [1:0]               merge_saturated;
  interval_t [1:0]          merge_copy;
  interval_t [1:0]          correct_interval;
  interval_t [1:0]          base;
  interval_t [1:0]          merged;
  logic                     range_whole;
  logic [PAGE_BITS-1:0]     range_start;
  logic [END_BITS-1:0]      range_last;
  logic [1:0]               forced;
  logic [CONTEXT_BITS-1:0]  context_number;
  logic [1:0]               lookup_read;
  logic [1:0]               lookup_error;

  // Saturation of the merge register, used by the loop, the forwards and the
  // write stage. It is the 19-bit end minus start compared with 1,022, taken
  // as two sign tests of the true difference, so that no subtract sits in
  // series with a compare.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [END_BITS:0] excess;

      excess = sum_of_three((END_BITS + 1)'(merge_interval[l].last),
                            ~(END_BITS + 1)'(merge_interval[l].start),
                            (END_BITS + 1)'(1 - MAX_PAGES));

      merge_saturated[l] = merge_interval[l].all_dirty
                        || (merge_interval[l].last < END_BITS'(merge_interval[l].start))
                        || !excess[END_BITS];

      merge_copy[l]           = merge_interval[l];
      merge_copy[l].all_dirty = merge_saturated[l];
    end
  end

  // Interval ends from the correct register, ahead of the forwarding select
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [PAGE_BITS-1:0]   start;
      logic [LENGTH_BITS-1:0] length;

      start  = correct_data[l * INTERVAL_BITS + LENGTH_BITS +: PAGE_BITS];
      length = correct_data[l * INTERVAL_BITS +: LENGTH_BITS];

      correct_interval[l].clean     = (length == LENGTH_CLEAN) && !correct_double;
      correct_interval[l].all_dirty = (length == LENGTH_ALL_DIRTY) || correct_double;
      correct_interval[l].start     = start;
      correct_interval[l].last      = END_BITS'(sum_of_three((END_BITS + 1)'(start), (END_BITS + 1)'(length), '1));
    end
  end

  assign range_whole    = correct_op.all_dirty;
  assign range_start    = correct_op.start;
  assign range_last     = correct_op.last;
  assign forced         = correct_op.forced;
  assign context_number = correct_op.context_number;

  // A lookup compares its range where an update compares its pages, so that
  // the start and end compares serve both.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic start_first;
      logic last_beyond;
      logic overlap;
      logic covered;
      logic wanted;

      // Forwarding select
      base[l] = correct_loop ? merge_copy[l] : correct_interval[l];

      start_first = (correct_op.start <= base[l].start);
      last_beyond = (correct_op.last >= base[l].last);

      // FLUSH compare
      overlap = !base[l].clean
             && (base[l].all_dirty
                 || range_whole
                 || ((END_BITS'(base[l].start) <= range_last) && (base[l].last >= END_BITS'(range_start))));
      covered = range_whole
             || (!base[l].all_dirty && start_first && last_beyond);
      wanted  = overlap || forced[l];

      lookup_read[l]  = wanted && link_enable[l];
      lookup_error[l] = wanted && !link_enable[l];

      // Interval merge or clear
      merged[l] = base[l];
      if (correct_op.lookup) begin
        if (covered && link_enable[l]) begin
          merged[l] = CLEAN_INTERVAL;
        end
      end else if (correct_op.link == 1'(l)) begin
        if (base[l].clean) begin
          merged[l].clean     = 1'b0;
          merged[l].all_dirty = correct_op.all_dirty;
          merged[l].start     = correct_op.start;
          merged[l].last      = correct_op.last;
        end else begin
          merged[l].all_dirty = base[l].all_dirty || correct_op.all_dirty;
          if (start_first) begin
            merged[l].start = correct_op.start;
          end
          if (last_beyond) begin
            merged[l].last = correct_op.last;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= correct_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    merge_row      <= correct_op.row;
    merge_interval <= merged;
  end

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------

  outcome_t                     outcome;
  logic                         push;
  logic                         pop;
  logic                         result_valid_next;

  always_comb begin
    outcome.context_number = context_number;
    outcome.row            = correct_op.row;
    outcome.read           = lookup_read;
    outcome.error          = |lookup_error;
    outcome.ecc            = correct_double;
  end

  assign push              = correct_valid && correct_op.lookup;
  assign pop               = result_valid && result_ready;
  assign result_valid_next = push || (result_valid && !pop);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_valid_next;
    end
  end

  // A lookup issues only while no other lookup is in the read or correct
  // stage or the buffer, so the buffer is empty whenever an outcome arrives.
  always_ff @(posedge gated_clk) begin
    if (push) begin
      result_entry <= outcome;
    end
  end

  assign result_context = result_entry.context_number;
  assign result_queue   = QUEUE_BITS'({result_entry.row, BANK_BITS'(BANK)});
  assign result_read    = result_entry.read;
  assign result_error   = result_entry.error;
  assign result_ecc     = result_entry.ecc;

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  logic                             squash;
  logic                             store_next;
  logic [1:0][LENGTH_BITS-1:0]      merge_length;
  logic [DATA_BITS-1:0]             merge_fields;
  logic [1:0][CHECK_BITS-1:0]       link_check;
  logic [WORD_BITS-1:0]             store_word;
  logic [WORD_BITS-1:0]             flip;
  logic                             inject_selected;
  logic                             inject_apply;

  // A younger operation of the same row writes the union later
  assign squash = (correct_valid && correct_hit_one)
               || (read_valid && read_hit_two)
               || (issue && match_merge);

  // Merge register in the stored format, also forwarded at distance 2
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [LENGTH_BITS-1:0] length;
      logic [PAGE_BITS-1:0]   start;

      merge_length[l] = LENGTH_BITS'(sum_of_three((END_BITS + 1)'(merge_interval[l].last),
                                                  ~(END_BITS + 1)'(merge_interval[l].start),
                                                  (END_BITS + 1)'(2)));
      merge_fields[l * INTERVAL_BITS +: INTERVAL_BITS] = {merge_interval[l].start, merge_length[l]};

      if (merge_interval[l].clean) begin
        length = LENGTH_CLEAN;
        start  = '0;
      end else if (merge_saturated[l]) begin
        length = LENGTH_ALL_DIRTY;
        start  = '0;
      end else begin
        length = merge_length[l];
        start  = merge_interval[l].start;
      end

      merge_stored[l * INTERVAL_BITS +: INTERVAL_BITS] = {start, length};
    end
  end

  // The check bits of each link are encoded before the saturation is known
  // and chosen by it afterwards, because the saturation compare and the
  // encode do not fit in one cycle in series.
  for (genvar l = 0; l < 2; l++) begin : g_link_encode
    localparam logic [DATA_BITS-1:0] LENGTH_MASK = DATA_BITS'({LENGTH_BITS{1'b1}}) << (l * INTERVAL_BITS);
    localparam logic [DATA_BITS-1:0] START_MASK  = DATA_BITS'({PAGE_BITS{1'b1}}) << (l * INTERVAL_BITS + LENGTH_BITS);

    logic [WORD_BITS-1:0] start_word;
    logic [WORD_BITS-1:0] length_word;

    pfe_secded_encode #(
      .MASK (START_MASK)
    ) u_start_encode (
      .data (merge_fields),
      .word (start_word)
    );

    pfe_secded_encode #(
      .MASK (LENGTH_MASK)
    ) u_length_encode (
      .data (merge_fields),
      .word (length_word)
    );

    always_comb begin
      if (merge_interval[l].clean) begin
        link_check[l] = '0;
      end else if (merge_saturated[l]) begin
        link_check[l] = ALL_DIRTY_CHECK[l];
      end else begin
        link_check[l] = start_word[WORD_BITS-1:DATA_BITS] ^ length_word[WORD_BITS-1:DATA_BITS];
      end
    end
  end

  always_comb begin
    if (sweeping) begin
      store_word = {ALL_DIRTY_CHECK[0] ^ ALL_DIRTY_CHECK[1], {2{STORED_ALL_DIRTY}}};
    end else begin
      store_word = {link_check[0] ^ link_check[1], merge_stored};
    end
  end

  // Test hook
  assign inject_selected = (inject_half == 1'(HALF))
                        && (inject_bank[BANK_BITS-1:0] == BANK_BITS'(BANK))
                        && ((MACROS_PER_PIPE == 1) || (inject_bank[2] == merge_row[0]));

  assign store_next   = sweeping || (merge_valid && !squash);
  assign inject_apply = inject_arm && !inject_taken && inject_selected && merge_valid && !squash && !sweeping;

  always_comb begin
    flip = '0;
    if (inject_apply) begin
      flip[inject_bit] = 1'b1;
      if (inject_double) begin
        flip[6'(inject_bit + 1'b1)] = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_store      <= 1'b0;
      write_all_macros <= 1'b0;
      write_injected   <= 1'b0;
    end else begin
      write_store      <= store_next;
      write_all_macros <= sweeping;
      write_injected   <= inject_apply;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_row  <= sweeping ? (ROW_BITS'(sweep_row) << SELECT_BITS) : merge_row;
    write_word <= store_word ^ flip;
  end

  assign inject_done = write_injected;

  // Held on the free-running clock, so that a falling arm is always seen
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_taken <= 1'b0;
    end else begin
      inject_taken <= inject_arm && (inject_taken || inject_apply);
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep after reset
  // ---------------------------------------------------------------------------

  assign sweep_done_next = sweep_done || !sweeping;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sweeping   <= 1'b1;
      sweep_row  <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= sweep_done_next;
      if (sweeping) begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_row == '1) begin
          sweeping <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gate look-ahead
  // ---------------------------------------------------------------------------

  assign gate_open_next = sweeping
                       || !sweep_done
                       || (queue_count_next != '0)
                       || issue
                       || read_valid
                       || correct_valid
                       || merge_valid
                       || store_next
                       || result_valid_next;

endmodule
