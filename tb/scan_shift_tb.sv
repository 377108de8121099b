// =============================================================================
// scan_shift_tb.sv       Scan shift through every chain of the netlist
// =============================================================================

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int APB_CHAIN = 7;

  // Random bits compared past the longest chain, and the shortest window
  // over which another delay is reported as a match
  localparam int MARGIN = 256;
  localparam int WINDOW = 64;
  localparam int SEED = 1;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int length [CHAINS];
  int cycles;
  int step [CHAINS];
  bit stimulus [CHAINS][$];
  bit response [CHAINS][$];

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // The functional inputs are left open, because with scan_en high every flop
  // takes SI and every clock gate is open. Test mode takes both resets from
  // their pins, which stay de-asserted.
  pfe dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pclk      (pclk),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks run at the 10 ns shift period, pclk 3 ns behind clk
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // On the falling edge each chain's output is sampled and its next bit
  // is driven, so bit n leaves the chain on falling edge n + length
  task automatic shift(int chain);
    if (step[chain] < cycles) begin
      response[chain].push_back(scan_out[chain]);
      scan_in[chain] = stimulus[chain][step[chain]];
      step[chain]++;
    end
  endtask

  always @(negedge clk) begin
    for (int chain = 0; chain < APB_CHAIN; chain++) begin
      shift(chain);
    end
  end

  always @(negedge pclk) begin
    shift(APB_CHAIN);
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Mismatches from falling edge delay on, against the input delayed by
  // that many flops and inverted once for each of them
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int index = delay; index < cycles; index++) begin
      if (response[chain][index] != (stimulus[chain][index - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string measured(int chain);
    string found;
    for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (mismatches(chain, delay, inverted[0]) == 0) begin
          found = $sformatf("output follows the input through %0d flops", delay);
          if (inverted[0] != delay[0]) begin
            found = {found, " with the wrong inversion"};
          end
          return found;
        end
      end
    end
    return "output matches the input at no delay";
  endfunction

  initial begin
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift_tb: no +length%0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + MARGIN;

    void'($urandom(SEED));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < cycles; index++) begin
        stimulus[chain].push_back(1'($urandom));
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (step[chain] == cycles);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = mismatches(chain, length[chain], length[chain][0]);
      automatic string clock = chain == APB_CHAIN ? "pclk" : "clk";
      if (errors == 0) begin
        $display("chain %0d %s %0d flops: PASS", chain, clock, length[chain]);
      end else begin
        $display("chain %0d %s %0d flops: FAIL %0d of %0d bits wrong, %s", chain, clock,
                 length[chain], errors, cycles - length[chain], measured(chain));
      end
    end
    $display("scan_shift_tb: done after %0d shifts", cycles);
    $finish;
  end

endmodule
