// ============================================================================
// reset_x_tb.sv
// Control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CORE_PERIOD       = 888;
  localparam int PCLK_PERIOD       = 10_000;
  localparam int CORE_RESET_MIN    = 80_000;
  localparam int APB_RESET_MIN     = 40_000;
  localparam int CORE_OUTPUT_EDGES = 4;
  localparam int APB_OUTPUT_EDGES  = 4;
  localparam int WCLK_EDGES        = 2;
  localparam int VALID_EDGES       = 2;
  localparam int AFTER_RELEASE     = 4;
  localparam int RECHECK           = 8;
  localparam int RUN_AFTER         = 1200;
  localparam int APB_TIMEOUT       = 16;

  // Each clock has its own phase, because rclk0/1 have an unknown phase to
  // clk_core and pclk is asynchronous. pclk first rises almost a period after
  // the resets are asserted, so each minimum length holds only its own
  // number of pclk edges.
  localparam int CORE_PHASE  = 444;
  localparam int RCLK0_PHASE = 301;
  localparam int RCLK1_PHASE = 677;
  localparam int PCLK_PHASE  = 9_500;

  // --------------------------------------------------------------------------
  // Block under test
  // --------------------------------------------------------------------------

  logic         clk_core = 1'b0;
  logic         rclk0    = 1'b0;
  logic         rclk1    = 1'b0;
  logic         pclk     = 1'b0;
  logic         rst_core_n;
  logic         presetn;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic [15:0]  apb_paddr   = 16'h0;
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
  wire  [7:0]   scan_out;

  runnel_mbist dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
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
    .rclk0       (rclk0),
    .rd0_valid   (1'b0),
    .rd0_data    (144'h0),
    .rclk1       (rclk1),
    .rd1_valid   (1'b0),
    .rd1_data    (144'h0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(RCLK0_PHASE);
    forever begin
      rclk0 = 1'b1;
      #(CORE_PERIOD / 2);
      rclk0 = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(RCLK1_PHASE);
    forever begin
      rclk1 = 1'b1;
      #(CORE_PERIOD / 2);
      rclk1 = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // --------------------------------------------------------------------------
  // Output groups
  // --------------------------------------------------------------------------

  // Control outputs: ready, error, valid, command and clock. Each group must
  // be known from its own point in the reset on, which the interface gives.
  wire [1:0]  apb_control  = {apb_pready, apb_pslverr};
  wire [47:0] core_control = {wr1_cmd, wr0_cmd};
  wire [1:0]  forwarded    = {wclk1, wclk0};

  bit apb_armed;
  bit core_armed;
  bit valid_armed;
  bit clock_armed;
  int failures;

  task automatic fail_on_unknown(string name, logic [63:0] value, string shown);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("%0t ps: %s is %s", $time, name, shown);
      end
    end
  endtask

  task automatic check_apb;
    fail_on_unknown("apb_pready, apb_pslverr", apb_control, $sformatf("%b", apb_control));
  endtask

  task automatic check_core;
    fail_on_unknown("wr1_cmd, wr0_cmd", core_control, $sformatf("%h", core_control));
  endtask

  task automatic check_valid;
    fail_on_unknown("fuse_valid", fuse_valid, $sformatf("%b", fuse_valid));
  endtask

  task automatic check_clocks;
    fail_on_unknown("wclk1, wclk0", forwarded, $sformatf("%b", forwarded));
  endtask

  // Every change of a control output is checked once its group is armed
  always @(apb_control) if (apb_armed) check_apb();
  always @(core_control) if (core_armed) check_core();
  always @(fuse_valid) if (valid_armed) check_valid();
  always @(forwarded) if (clock_armed) check_clocks();

  task automatic check_all(string moment);
    check_apb();
    check_core();
    check_valid();
    check_clocks();
    $display("%0t ps, %s: pready %b pslverr %b fuse_valid %b wclk %b%b wr0_cmd %h wr1_cmd %h",
             $time, moment, apb_pready, apb_pslverr, fuse_valid, wclk1, wclk0, wr0_cmd, wr1_cmd);
    $display("%0t ps, %s: unknown data bits apb_prdata %0d fuse_data %0d wr1_data %0d wr0_data %0d, scan_out %b",
             $time, moment, $countbits(apb_prdata, 1'bx, 1'bz), $countbits(fuse_data, 1'bx, 1'bz),
             $countbits(wr1_data, 1'bx, 1'bz), $countbits(wr0_data, 1'bx, 1'bz), scan_out);
  endtask

  // Reads of ID and STATUS after the reset show the APB path in use. Their
  // data is only reported, but a transfer must end within its 16 pclk cycles.
  task automatic apb_read(logic [15:0] address, string name);
    int cycles;
    @(posedge pclk);
    #1000;
    apb_psel  = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    cycles = 1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && !$isunknown(apb_pready) && cycles < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("%0t ps: read of %s not done after %0d pclk cycles", $time, name, cycles);
    end
    $display("%0t ps, read of %s: pready %b pslverr %b prdata %h", $time, name, apb_pready,
             apb_pslverr, apb_prdata);
    #1000;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Reset and checks
  // --------------------------------------------------------------------------

  initial begin
    rst_core_n = 1'b0;
    presetn    = 1'b0;

    #1;
    $display("%0t ps, start: unknown bits fuse_valid %0d, wr_cmd %0d, wclk %0d, apb_pready and apb_pslverr %0d",
             $time, $countbits(fuse_valid, 1'bx, 1'bz), $countbits(core_control, 1'bx, 1'bz),
             $countbits(forwarded, 1'bx, 1'bz), $countbits(apb_control, 1'bx, 1'bz));
  end

  // fuse_valid is withdrawn on the second clk_core edge of the reset, one
  // edge ahead of the rest of the core logic
  initial begin
    repeat (VALID_EDGES) @(posedge clk_core);
    #1;
    valid_armed = 1'b1;
    check_valid();
  end

  initial begin
    repeat (WCLK_EDGES) @(posedge clk_core);
    #1;
    clock_armed = 1'b1;
    check_clocks();
  end

  initial begin
    repeat (CORE_OUTPUT_EDGES) @(posedge clk_core);
    #1;
    core_armed = 1'b1;
    check_core();
  end

  initial begin
    repeat (APB_OUTPUT_EDGES) @(posedge pclk);
    #1;
    apb_armed = 1'b1;
    check_apb();
  end

  initial begin
    #(APB_RESET_MIN);
    check_all("end of presetn");
    presetn = 1'b1;
    #(CORE_RESET_MIN - APB_RESET_MIN);
    check_all("end of rst_core_n");
    rst_core_n = 1'b1;

    repeat (AFTER_RELEASE) @(posedge pclk);
    #1;
    check_all($sformatf("%0d pclk edges after release", AFTER_RELEASE));
    repeat (RECHECK) @(posedge pclk);
    #1;
    check_all($sformatf("%0d pclk edges after release", AFTER_RELEASE + RECHECK));
    repeat (RUN_AFTER) @(posedge clk_core);
    #1;
    check_all($sformatf("%0d clk_core edges later", RUN_AFTER));
    apb_read(16'h0000, "ID");
    apb_read(16'h000C, "STATUS");

    if (failures != 0) begin
      $error("RESET X FAIL: %0d unknown control output values", failures);
    end else begin
      $display("RESET X PASS: control outputs known from their documented cycles on");
    end
    $finish;
  end

endmodule
