// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the routed netlist
// ============================================================================

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int SHIFT_PERIOD = 5000;
  localparam int EXTRA_BITS   = 20;
  localparam int SHOWN_ERRORS = 5;

  // Chains 0 to 4 shift on clk_core, 5 on rclk0, 6 on rclk1 and 7 on pclk
  localparam int    CLOCKS               = 4;
  localparam int    CHAIN_CLOCK [CHAINS] = '{0, 0, 0, 0, 0, 1, 2, 3};
  localparam string CLOCK_NAME  [CLOCKS] = '{"clk_core", "rclk0", "rclk1", "pclk"};

  // --------------------------------------------------------------------------
  // Block under test
  // --------------------------------------------------------------------------

  logic [3:0]   clocks;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          fuse_valid;
  wire  [31:0]  fuse_data;
  wire  [143:0] wr0_data;
  wire  [23:0]  wr0_cmd;
  wire          wclk0;
  wire  [143:0] wr1_data;
  wire  [23:0]  wr1_cmd;
  wire          wclk1;

  runnel_mbist dut (
    .clk_core    (clocks[0]),
    .rst_core_n  (1'b1),
    .pclk        (clocks[3]),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .fuse_valid  (fuse_valid),
    .fuse_data   (fuse_data),
    .fuse_ready  (1'b0),
    .wr0_data    (wr0_data),
    .wr0_cmd     (wr0_cmd),
    .wclk0       (wclk0),
    .wr1_data    (wr1_data),
    .wr1_cmd     (wr1_cmd),
    .wclk1       (wclk1),
    .rclk0       (clocks[1]),
    .rd0_valid   (1'b0),
    .rd0_data    (144'h0),
    .rclk1       (clocks[2]),
    .rd1_valid   (1'b0),
    .rd1_data    (144'h0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain table from the netlist
  // --------------------------------------------------------------------------

  int length   [CHAINS];
  int inverted [CHAINS];
  int errors   [CHAINS];
  int checked  [CHAINS];

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", i), inverted[i]) ||
          length[i] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length or parity given for chain %0d", i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // A walking 1, a walking 0 and then 0011 repeated, each placed by the
  // chain number so that two chains of equal length never carry the same
  // bits and a crossed pair of chains is caught.
  function automatic logic pattern(int chain, int position);
    if (position < 10) begin
      return position == chain;
    end
    if (position < 20) begin
      return position != 10 + chain;
    end
    return ((position - 20 + chain) / 2) % 2;
  endfunction

  function automatic logic stimulus(int chain, int cycle);
    return cycle < length[chain] + EXTRA_BITS ? pattern(chain, cycle) : 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Every clock port skips its own cycle in each group of five, and each
  // chain counts only the edges of its own port, so a flop on another
  // chain's clock shows up as a shift error.
  function automatic logic pulses(int clock, int cycle);
    return cycle % 5 != clock + 1;
  endfunction

  // Inputs change and outputs are compared while every clock is low, and the
  // clock ports that pulse in a cycle rise together in its middle.
  task automatic compare(int chain, int edges);
    int   position;
    logic expected;
    position = edges - length[chain];
    if (position < 0 || position >= length[chain] + EXTRA_BITS) begin
      return;
    end
    expected = pattern(chain, position) ^ inverted[chain][0];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      errors[chain]++;
      if (errors[chain] <= SHOWN_ERRORS) begin
        $display("chain %0d: edge %0d, scan_out %b, expected %b (bit %0d of the pattern)",
                 chain, edges, scan_out[chain], expected, position);
      end
    end
  endtask

  initial begin
    int edges [CHAINS];
    int cycle;
    int busy;
    int failed;

    clocks  = '0;
    scan_in = '0;
    edges   = '{default: 0};
    #1;

    cycle = 0;
    busy  = 1;
    while (busy != 0) begin
      busy = 0;
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stimulus(i, edges[i]);
      end
      #(SHIFT_PERIOD / 2 - 100);
      for (int i = 0; i < CHAINS; i++) begin
        if (pulses(CHAIN_CLOCK[i], cycle)) begin
          compare(i, edges[i]);
        end
      end
      #100;
      for (int c = 0; c < CLOCKS; c++) begin
        clocks[c] = pulses(c, cycle);
      end
      #(SHIFT_PERIOD / 2);
      clocks = '0;
      for (int i = 0; i < CHAINS; i++) begin
        edges[i] += pulses(CHAIN_CLOCK[i], cycle);
        busy     += edges[i] <= 2 * length[i] + EXTRA_BITS;
      end
      cycle++;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops on %s, %s, %0d bits checked, %0d wrong",
               i, length[i], CLOCK_NAME[CHAIN_CLOCK[i]], inverted[i] ? "inverted" : "true",
               checked[i], errors[i]);
      if (errors[i] != 0 || checked[i] != length[i] + EXTRA_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycle);
    end
    $finish;
  end

endmodule
