// ============================================================================
// apb_bridge.sv
// APB slave with toggle handshake into clk_core
// ============================================================================

module apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        bus_idle,
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  // ==========================================================================
  // pclk domain
  // ==========================================================================

  logic pclk_reset;
  logic core_in_reset;
  logic request_toggle;
  logic acknowledge_seen;

  // Own reset, and the core reset as pclk sees it. The core reset view
  // asserts no later than the acknowledge toggle that the core reset clears
  // can reach the pclk side, so a stale acknowledge is never taken.
  reset_domain u_pclk_reset (
    .clk         (pclk),
    .rst_n_in    (presetn),
    .test_mode   (test_mode),
    .reset_early (),
    .reset       (pclk_reset)
  );

  reset_domain u_core_reset_view (
    .clk         (pclk),
    .rst_n_in    (rst_core_n),
    .test_mode   (test_mode),
    .reset_early (),
    .reset       (core_in_reset)
  );

  // --------------------------------------------------------------------------
  // Access state
  // --------------------------------------------------------------------------

  logic        waiting;
  logic        access;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        response_error;

  assign access = apb_psel & apb_penable & ~apb_pready;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      waiting        <= 1'b0;
      request_toggle <= 1'b0;
      bus_write      <= 1'b0;
      bus_address    <= '0;
      bus_wdata      <= '0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;

      if (core_in_reset) begin
        waiting        <= 1'b0;
        request_toggle <= 1'b0;
        if (waiting | access) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end else if (waiting) begin
        if (acknowledge_seen == request_toggle) begin
          waiting     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata  <= response_error ? 32'd0 : response_data;
        end
      end else if (access) begin
        waiting        <= 1'b1;
        request_toggle <= ~request_toggle;
        bus_write      <= apb_pwrite;
        bus_address    <= {apb_paddr[15:2], 2'b00};
        bus_wdata      <= apb_pwdata;
      end
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (pclk),
    .d   (response_toggle),
    .q   (acknowledge_seen)
  );

  // ==========================================================================
  // clk_core domain
  // ==========================================================================

  logic pclk_in_reset;
  logic request_seen;
  logic request_taken;
  logic core_clear;
  logic pending;

  // The pclk reset as the core sees it clears this half of the handshake,
  // so that the toggle that presetn returns to 0 is not taken as a request.
  reset_domain u_pclk_reset_view (
    .clk         (clk_core),
    .rst_n_in    (presetn),
    .test_mode   (test_mode),
    .reset_early (),
    .reset       (pclk_in_reset)
  );

  sync_2ff u_request_sync (
    .clk (clk_core),
    .d   (request_toggle),
    .q   (request_seen)
  );

  assign core_clear = core_reset | pclk_in_reset;

  // --------------------------------------------------------------------------
  // Request and response
  // --------------------------------------------------------------------------

  // Address, data and direction come straight from the pclk holding
  // registers, which stay still while a toggle is in flight.
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      request_taken   <= 1'b0;
      response_toggle <= 1'b0;
      response_data   <= '0;
      response_error  <= 1'b0;
      pending         <= 1'b0;
      bus_request     <= 1'b0;
    end else begin
      bus_request <= 1'b0;

      if (~pending & bus_idle & (request_seen != request_taken)) begin
        pending       <= 1'b1;
        request_taken <= request_seen;
        bus_request   <= 1'b1;
      end

      if (pending & bus_ack) begin
        pending         <= 1'b0;
        response_toggle <= request_taken;
        response_data   <= bus_rdata;
        response_error  <= bus_error;
      end
    end
  end

endmodule
