// =============================================================================
// pfe_cdc.sv             APB interface and register crossing
// =============================================================================

module pfe_cdc (
  // APB side
  input  logic        pclk,
  input  logic        preset,
  input  logic        core_reset_pclk,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Core side
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  logic        apb_side_reset;
  logic        apb_side_reset_q;
  logic        request_toggle;
  logic        busy;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_wdata;
  logic        acknowledge_toggle;
  logic        acknowledge_seen;
  logic        launch;
  logic        done;
  logic        reply_ready;

  // Either reset clears this side.
  assign apb_side_reset = preset | core_reset_pclk;

  // Registered copy for the core side, so that its synchronizer sees a flop.
  always_ff @(posedge pclk) begin
    apb_side_reset_q <= apb_side_reset;
  end

  pfe_sync u_acknowledge_sync (
    .clk      (pclk),
    .reset    (apb_side_reset),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_seen)
  );

  // An access is taken in its access phase and answered once the core side
  // has toggled back. A reset drops it, and the bus, which still holds the
  // access phase, starts it again once this side is out of reset.
  assign launch = apb_sel & apb_enable & ~busy & ~reply_ready;
  assign done   = busy & (acknowledge_seen == request_toggle);

  // The write flag is cleared by reset, because the core side can still see
  // the toggle move back to 0 before its own reset arrives. That request is
  // then a read, which has no side effect.
  always_ff @(posedge pclk) begin
    if (apb_side_reset) begin
      request_toggle <= 1'b0;
      busy           <= 1'b0;
      held_write     <= 1'b0;
      reply_ready    <= 1'b0;
    end else begin
      reply_ready <= 1'b0;
      if (launch) begin
        request_toggle <= ~request_toggle;
        busy           <= 1'b1;
        held_write     <= apb_write;
      end else if (done) begin
        busy        <= 1'b0;
        reply_ready <= 1'b1;
      end
    end
  end

  // A reply that meets the first cycle of a reset is held back. The access
  // then runs again after the reset, which repeats a write with its own data.
  assign apb_ready = reply_ready & ~apb_side_reset;

  always_ff @(posedge pclk) begin
    if (launch) begin
      held_address <= apb_addr;
      held_wdata   <= apb_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic        crossing_reset;
  logic        request_seen;
  logic        pending;
  logic [31:0] reply_rdata;
  logic        reply_error;

  // The core side is reset only after the APB side, through this
  // synchronizer, so that its acknowledge toggle never moves while the APB
  // side still waits on it.
  pfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (apb_side_reset_q),
    .sync_out (crossing_reset)
  );

  pfe_sync u_request_sync (
    .clk      (clk),
    .reset    (crossing_reset),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  // The core reset only holds an access here. The registers are in reset,
  // and the APB side is reset through its own synchronizer a little later.
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      pending            <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (!reset) begin
      if (pending) begin
        pending            <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
      end else if (request_seen != acknowledge_toggle) begin
        pending <= 1'b1;
      end
    end
  end

  // Clock gate of the access and reply words. The access word loads only
  // while a synchronized request differs from the acknowledge toggle, and
  // the reply word only while pending is set, so an OR of those flops opens
  // the gate in every cycle in which either word loads.
  logic word_clk;

  pfe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((request_seen ^ acknowledge_toggle) | pending),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Held request, taken once the toggle has been synchronized
  always_ff @(posedge word_clk) begin
    if (!crossing_reset && !reset && !pending && request_seen != acknowledge_toggle) begin
      access_write   <= held_write;
      access_address <= held_address;
      access_wdata   <= held_wdata;
    end
  end

  assign access = pending & ~reset & ~crossing_reset;

  // Reply, held until the next access
  always_ff @(posedge word_clk) begin
    if (access) begin
      reply_rdata <= access_rdata;
      reply_error <= access_error;
    end
  end

  // ---------------------------------------------------------------------------
  // APB reply
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (apb_side_reset) begin
      apb_rdata  <= '0;
      apb_slverr <= 1'b0;
    end else if (done) begin
      apb_rdata  <= reply_rdata;
      apb_slverr <= reply_error;
    end
  end

endmodule
