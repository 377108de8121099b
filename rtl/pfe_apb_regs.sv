// =============================================================================
// pfe_apb_regs.sv        Control, status and counter registers
// =============================================================================

module pfe_apb_regs
  import pfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Access from the crossing
  input  logic                      access,
  input  logic                      access_write,
  input  logic [11:0]               access_address,
  input  logic [31:0]               access_wdata,
  output logic [31:0]               access_rdata,
  output logic                      access_error,

  // Control
  output logic [NUM_LINKS-1:0]      link_enable,
  output logic                      flush_enable,
  output logic [15:0]               timeout,

  // Status
  input  logic                      sweep_done,
  input  logic                      drain_done,
  input  logic                      flush_open,
  input  logic [NUM_LINKS-1:0]      parity_flag,

  // Counted events
  input  logic [NUM_BANKS-1:0][1:0] ecc_corrected,
  input  logic [NUM_BANKS-1:0][1:0] ecc_uncorrected,
  input  logic [NUM_LINKS-1:0]      parity_event,
  input  logic [NUM_LINKS-1:0]      stray_event,
  input  logic [7:0]                timeout_event,
  input  logic [NUM_LINKS-1:0]      completion_error_event,

  // ECC test hook
  output logic                      inject_arm,
  output logic                      inject_double,
  output logic [5:0]                inject_bit,
  output logic [2:0]                inject_bank,
  output logic                      inject_half,
  input  logic [NUM_BANKS-1:0][1:0] inject_done
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_CTRL              = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS            = 12'h004;
  localparam logic [11:0] ADDRESS_TIMEOUT           = 12'h008;
  localparam logic [11:0] ADDRESS_ECC_CORRECTED     = 12'h010;
  localparam logic [11:0] ADDRESS_ECC_UNCORRECTED   = 12'h014;
  localparam logic [11:0] ADDRESS_PARITY_ERRORS     = 12'h018;
  localparam logic [11:0] ADDRESS_STRAY_COMPLETIONS = 12'h01C;
  localparam logic [11:0] ADDRESS_TIMEOUTS          = 12'h020;
  localparam logic [11:0] ADDRESS_COMPLETION_ERRORS = 12'h024;
  localparam logic [11:0] ADDRESS_ECC_INJECT        = 12'h030;

  localparam logic [15:0] TIMEOUT_RESET             = 16'd2126;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [4:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic select_ctrl;
  logic select_status;
  logic select_timeout;
  logic select_ecc_corrected;
  logic select_ecc_uncorrected;
  logic select_parity_errors;
  logic select_stray;
  logic select_timeouts;
  logic select_completion_errors;
  logic select_inject;
  logic known;

  assign select_ctrl              = access_address == ADDRESS_CTRL;
  assign select_status            = access_address == ADDRESS_STATUS;
  assign select_timeout           = access_address == ADDRESS_TIMEOUT;
  assign select_ecc_corrected     = access_address == ADDRESS_ECC_CORRECTED;
  assign select_ecc_uncorrected   = access_address == ADDRESS_ECC_UNCORRECTED;
  assign select_parity_errors     = access_address == ADDRESS_PARITY_ERRORS;
  assign select_stray             = access_address == ADDRESS_STRAY_COMPLETIONS;
  assign select_timeouts          = access_address == ADDRESS_TIMEOUTS;
  assign select_completion_errors = access_address == ADDRESS_COMPLETION_ERRORS;
  assign select_inject            = access_address == ADDRESS_ECC_INJECT;

  assign known = select_ctrl | select_status | select_timeout | select_ecc_corrected
               | select_ecc_uncorrected | select_parity_errors | select_stray
               | select_timeouts | select_completion_errors | select_inject;

  assign access_error = ~known | (access_write & select_status);

  logic write_ok;

  assign write_ok = access & access_write & ~access_error;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      link_enable  <= '1;
      flush_enable <= 1'b0;
      timeout      <= TIMEOUT_RESET;
    end else if (write_ok) begin
      if (select_ctrl) begin
        link_enable  <= access_wdata[3:0];
        flush_enable <= access_wdata[4];
      end
      if (select_timeout) begin
        timeout <= access_wdata[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ECC test hook
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_arm    <= 1'b0;
      inject_double <= 1'b0;
      inject_bit    <= '0;
      inject_bank   <= '0;
      inject_half   <= 1'b0;
    end else if (write_ok && select_inject) begin
      inject_arm    <= access_wdata[0];
      inject_double <= access_wdata[1];
      inject_bit    <= access_wdata[7:2];
      inject_bank   <= access_wdata[10:8];
      inject_half   <= access_wdata[11];
    end else if (|inject_done) begin
      inject_arm <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Event counts are registered before the add, because the ECC events come
  // from every bank and may number sixteen in one cycle.
  logic [4:0]  corrected_count;
  logic [4:0]  uncorrected_count;
  logic [4:0]  stray_count;
  logic [4:0]  timeout_count;
  logic [4:0]  completion_error_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_count        <= '0;
      uncorrected_count      <= '0;
      stray_count            <= '0;
      timeout_count          <= '0;
      completion_error_count <= '0;
    end else begin
      corrected_count        <= count_ones(16'(ecc_corrected));
      uncorrected_count      <= count_ones(16'(ecc_uncorrected));
      stray_count            <= count_ones(16'(stray_event));
      timeout_count          <= count_ones(16'(timeout_event));
      completion_error_count <= count_ones(16'(completion_error_event));
    end
  end

  // Clock gate of the totals. A total changes only when its registered
  // count is not zero, on a parity event, on a clearing write or in reset.
  // counts_pending is registered from the same events as the counts, so it
  // is set exactly when some count is not zero. parity_event comes from
  // flops, and access is a flop output gated by the reset flops.
  logic counts_pending;
  logic totals_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      counts_pending <= 1'b0;
    end else begin
      counts_pending <= (|ecc_corrected) | (|ecc_uncorrected) | (|stray_event) | (|timeout_event) | (|completion_error_event);
    end
  end

  pfe_clock_gate u_totals_gate (
    .clk         (clk),
    .enable      (counts_pending | (|parity_event) | access | reset),
    .test_enable (scan_en),
    .gated_clk   (totals_clk)
  );

  logic [15:0] ecc_corrected_total;
  logic [15:0] ecc_uncorrected_total;
  logic [15:0] stray_total;
  logic [15:0] timeout_total;
  logic [15:0] completion_error_total;

  always_ff @(posedge totals_clk) begin
    if (reset || (write_ok && select_ecc_corrected)) begin
      ecc_corrected_total <= '0;
    end else begin
      ecc_corrected_total <= saturating_add(ecc_corrected_total, corrected_count);
    end
  end

  always_ff @(posedge totals_clk) begin
    if (reset || (write_ok && select_ecc_uncorrected)) begin
      ecc_uncorrected_total <= '0;
    end else begin
      ecc_uncorrected_total <= saturating_add(ecc_uncorrected_total, uncorrected_count);
    end
  end

  always_ff @(posedge totals_clk) begin
    if (reset || (write_ok && select_stray)) begin
      stray_total <= '0;
    end else begin
      stray_total <= saturating_add(stray_total, stray_count);
    end
  end

  always_ff @(posedge totals_clk) begin
    if (reset || (write_ok && select_timeouts)) begin
      timeout_total <= '0;
    end else begin
      timeout_total <= saturating_add(timeout_total, timeout_count);
    end
  end

  always_ff @(posedge totals_clk) begin
    if (reset || (write_ok && select_completion_errors)) begin
      completion_error_total <= '0;
    end else begin
      completion_error_total <= saturating_add(completion_error_total, completion_error_count);
    end
  end

  // Parity errors, one 8-bit count for each link
  logic [NUM_LINKS-1:0][7:0] parity_total;

  always_ff @(posedge totals_clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (reset || (write_ok && select_parity_errors)) begin
        parity_total[link] <= '0;
      end else if (parity_event[link] && parity_total[link] != 8'hFF) begin
        parity_total[link] <= parity_total[link] + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    access_rdata = '0;
    if (select_ctrl) begin
      access_rdata[4:0] = {flush_enable, link_enable};
    end
    if (select_status) begin
      access_rdata[7:0] = {parity_flag, 1'b0, flush_open, drain_done, sweep_done};
    end
    if (select_timeout) begin
      access_rdata[15:0] = timeout;
    end
    if (select_ecc_corrected) begin
      access_rdata[15:0] = ecc_corrected_total;
    end
    if (select_ecc_uncorrected) begin
      access_rdata[15:0] = ecc_uncorrected_total;
    end
    if (select_parity_errors) begin
      access_rdata = parity_total;
    end
    if (select_stray) begin
      access_rdata[15:0] = stray_total;
    end
    if (select_timeouts) begin
      access_rdata[15:0] = timeout_total;
    end
    if (select_completion_errors) begin
      access_rdata[15:0] = completion_error_total;
    end
    if (select_inject) begin
      access_rdata[11:0] = {inject_half, inject_bank, inject_bit, inject_double, inject_arm};
    end
  end

endmodule
