// ============================================================================
// runnel_mbist_tb.sv
// Self-checking top-level testbench of Runnel-MBIST
// ============================================================================

module runnel_mbist_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import runnel_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  localparam real PCLK_HALF_NS      = 5.0;
  localparam real CORE_RESET_MIN_NS = 80.0;
  localparam real APB_RESET_MIN_NS  = 40.0;
  localparam real WATCHDOG_NS       = 3_000_000.0;

  real   period_ns;
  real   half_ns;
  real   rclk_phase_ns [2];
  real   rclk_stretch_ns [2];
  real   rclk_wait_ns [2];
  real   rclk_current_ns [2];
  real   run_done_ns;
  string test_name;

  // settings and program words the block holds, by address
  logic [31:0] setting_shadow [logic [15:0]];
  logic [31:0] program_shadow [logic [15:0]];

  // recent-row filter of each lane's allocator
  logic [21:0] row_filter [2][$];

  logic clk_core;
  logic rclk0;
  logic rclk1;
  logic pclk;
  logic rst_core_n;
  logic presetn;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         fuse_valid;
  logic         fuse_ready;
  logic [31:0]  fuse_data;
  logic [143:0] wr0_data;
  logic [23:0]  wr0_cmd;
  logic         wclk0;
  logic [143:0] wr1_data;
  logic [23:0]  wr1_cmd;
  logic         wclk1;
  logic [143:0] rd0_data;
  logic         rd0_valid;
  logic [143:0] rd1_data;
  logic         rd1_valid;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  runnel_mbist dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .fuse_valid  (fuse_valid),
    .fuse_data   (fuse_data),
    .fuse_ready  (fuse_ready),
    .wr0_data    (wr0_data),
    .wr0_cmd     (wr0_cmd),
    .wclk0       (wclk0),
    .wr1_data    (wr1_data),
    .wr1_cmd     (wr1_cmd),
    .wclk1       (wclk1),
    .rclk0       (rclk0),
    .rd0_data    (rd0_data),
    .rd0_valid   (rd0_valid),
    .rclk1       (rclk1),
    .rd1_data    (rd1_data),
    .rd1_valid   (rd1_valid),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  hbm_channel_model #(.LANE(0)) u_phy0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .wclk       (wclk0),
    .wr_cmd     (wr0_cmd),
    .wr_data    (wr0_data),
    .rclk       (rclk0),
    .rd_valid   (rd0_valid),
    .rd_data    (rd0_data)
  );

  hbm_channel_model #(.LANE(1)) u_phy1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .wclk       (wclk1),
    .wr_cmd     (wr1_cmd),
    .wr_data    (wr1_data),
    .rclk       (rclk1),
    .rd_valid   (rd1_valid),
    .rd_data    (rd1_data)
  );

  // clk_core and pclk start after the resets are asserted at 0.2 ns
  initial begin
    clk_core = 1'b0;
    #0.5;
    forever #(half_ns) clk_core = ~clk_core;
  end

  // rclk keeps the core period; a stretch moves its phase later once
  initial begin
    rclk0 = 1'b0;
    #0.5;
    #(rclk_phase_ns[0]);
    forever begin
      rclk_wait_ns[0]    = half_ns + rclk_stretch_ns[0];
      rclk_stretch_ns[0] = 0.0;
      #(rclk_wait_ns[0]);
      rclk0 = ~rclk0;
    end
  end

  initial begin
    rclk1 = 1'b0;
    #0.5;
    #(rclk_phase_ns[1]);
    forever begin
      rclk_wait_ns[1]    = half_ns + rclk_stretch_ns[1];
      rclk_stretch_ns[1] = 0.0;
      #(rclk_wait_ns[1]);
      rclk1 = ~rclk1;
    end
  end

  // a stretch lengthens the next pclk phase once, to set its phase
  real pclk_stretch_ns = 0.0;

  initial begin
    real stretch;
    pclk = 1'b0;
    #2.3;
    forever begin
      stretch         = pclk_stretch_ns;
      pclk_stretch_ns = 0.0;
      #(PCLK_HALF_NS + stretch);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors;

  task automatic fail(string text);
    errors++;
    if (errors <= 80)
      $display("BENCH FAIL: %t [%s] %s", $realtime, test_name, text);
  endtask

  task automatic note(string text);
    $display("%t [%s] %s", $realtime, test_name, text);
  endtask

  function automatic int total_errors();
    return errors + u_apb.errors + u_phy0.errors + u_phy1.errors;
  endfunction

  // ==========================================================================
  // Repair stream
  // ==========================================================================

  int          fuse_ready_mode;       // 0 low, 1 high, 2 random, 3 one pulse
  bit          fuse_enable_written;
  bit          core_reset_seen;
  bit          fuse_pending;
  logic [31:0] fuse_pending_data;
  logic [31:0] fuse_received [$];
  logic [31:0] fuse_log [$];

  // mode 3 gives one cycle of fuse_ready, then low
  always @(negedge clk_core)
    case (fuse_ready_mode)
      0:       fuse_ready <= 1'b0;
      1:       fuse_ready <= 1'b1;
      3: begin
        fuse_ready      <= 1'b1;
        fuse_ready_mode  = 0;
      end
      default: fuse_ready <= 1'($urandom_range(0, 1));
    endcase

  // Fuse controller of the die. Its register takes fuse_valid, fuse_data
  // and its own fuse_ready through 300 ps of wiring, inside the 445 ps
  // that the repair stream allows, so it judges each handshake on the pin
  // values of 300 ps before the edge. Its records feed the scoreboard.
  localparam real FUSE_WIRE_NS   = 0.3;
  localparam real FUSE_BUDGET_NS = 0.445;

  logic        controller_valid = 1'b0;
  logic        controller_ready = 1'b0;
  logic [31:0] controller_data;
  real         core_edge_ns = -1.0;
  int          core_edges_in_reset;

  // Only an offered record needs the late sample. fuse_valid settles
  // after the rising edge, and a change later in the cycle fails below.
  always @(negedge clk_core) begin
    controller_valid = 1'b0;
    if (fuse_valid === 1'b1) begin
      #(half_ns - FUSE_WIRE_NS);
      controller_valid = fuse_valid;
      controller_ready = fuse_ready;
      controller_data  = fuse_data;
    end
  end

  always @(posedge clk_core) begin
    core_edge_ns = $realtime;
    if (rst_core_n === 1'b0)
      core_edges_in_reset++;
    else
      core_edges_in_reset = 0;

    if (core_reset_seen) begin
      if (controller_valid === 1'b1 && controller_ready === 1'b1 && !(fuse_valid === 1'b1 && fuse_ready === 1'b1))
        fail($sformatf("fuse controller took record %h, which the block did not give at its clk_core edge (rst_core_n %b)",
                       controller_data, rst_core_n));
      if (!(controller_valid === 1'b1 && controller_ready === 1'b1) && fuse_valid === 1'b1 && fuse_ready === 1'b1)
        fail($sformatf("block gave record %h at a clk_core edge, which the fuse controller did not take (rst_core_n %b)",
                       fuse_data, rst_core_n));
      if (controller_valid === 1'b1 && controller_ready === 1'b1) begin
        fuse_received.push_back(controller_data);
        fuse_log.push_back(controller_data);
      end
      if (core_edges_in_reset > 2 && fuse_valid !== 1'b0)
        fail($sformatf("fuse_valid is %b after the second clk_core edge of a core reset", fuse_valid));
    end

    if (core_reset_seen && rst_core_n === 1'b1) begin
      if ($isunknown(fuse_valid))
        fail("fuse_valid unknown after reset");
      if (fuse_pending && !(fuse_valid === 1'b1 && fuse_data === fuse_pending_data))
        fail($sformatf("fuse_valid fell or fuse_data changed before fuse_ready (held %h)", fuse_pending_data));
      if (fuse_valid === 1'b1 && !fuse_enable_written)
        fail("fuse_valid raised with FUSE_ENABLE not set since reset");
      fuse_pending      = (fuse_valid === 1'b1 && fuse_ready !== 1'b1);
      fuse_pending_data = fuse_data;
    end else
      fuse_pending = 0;
  end

  always @(negedge rst_core_n) begin
    fuse_enable_written = 0;
    fuse_pending        = 0;
    setting_shadow.delete();
  end

  // The repair stream comes from clk_core registers, so its pins change
  // only just after a rising edge, in time for the receiver's budget. A
  // change seen one period after the last recorded edge belongs to an edge
  // of the same time step.
  always @(fuse_valid or fuse_data) begin
    real since_edge;
    since_edge = $realtime - core_edge_ns;
    if (core_reset_seen && core_edge_ns >= 0.0 && since_edge > period_ns - FUSE_BUDGET_NS &&
        since_edge < period_ns - 0.001)
      fail($sformatf("fuse_valid %b or fuse_data changed %0.3f ns after a rising edge of clk_core (rst_core_n %b)",
                     fuse_valid, since_edge, rst_core_n));
  end

  // From just after the second clk_core edge of a core reset until the
  // reset ends, fuse_valid is 0. A picosecond after each change keeps the
  // check clear of a change at the same time as that edge.
  always @(fuse_valid) begin
    #0.001;
    if (core_reset_seen && rst_core_n === 1'b0 && core_edges_in_reset >= 2 && fuse_valid !== 1'b0)
      fail($sformatf("fuse_valid is %b after the second clk_core edge of a core reset", fuse_valid));
  end

  // ==========================================================================
  // APB access
  // ==========================================================================

  int  reset_edges;
  real reset_edge_ns;

  always @(rst_core_n or presetn) begin
    reset_edges++;
    reset_edge_ns = $realtime;
  end

  // a transfer with no reset near it completes within 16 pclk cycles and
  // returns 0 on writes
  task automatic check_transfer(bit write, logic [15:0] address, logic [31:0] rdata, bit completed,
                                int edges_before, real start_ns);
    if (!completed || reset_edges != edges_before || start_ns - reset_edge_ns < 100.0)
      return;
    if (u_apb.last_cycles > 16)
      fail($sformatf("APB transfer to %h took %0d pclk cycles", address, u_apb.last_cycles));
    if (write && rdata !== '0)
      fail($sformatf("APB write to %h returned prdata %h", address, rdata));
  endtask

  // One process runs every transfer and checks its response, so the tasks
  // that ask for one stay small where the simulator inlines them.
  bit          apb_pending = 0;
  bit          apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  bit          apb_request_immediate;
  bit          apb_request_checked;
  bit          apb_request_error;
  bit          apb_request_compare;
  logic [31:0] apb_request_expected;
  logic [31:0] apb_request_mask;
  string       apb_request_name;
  logic [31:0] apb_response_rdata;
  bit          apb_response_slverr;
  bit          apb_response_completed;

  initial begin : apb_server
    int  edges_before;
    real start_ns;
    apb_pending = 0;
    forever begin
      wait (apb_pending);
      edges_before = reset_edges;
      start_ns     = $realtime;
      u_apb.transfer(apb_request_write, apb_request_address, apb_request_wdata, apb_response_rdata,
                     apb_response_slverr, apb_response_completed, apb_request_immediate);
      check_transfer(apb_request_write, apb_request_address, apb_response_rdata, apb_response_completed,
                     edges_before, start_ns);
      if (!apb_request_write && apb_request_address == REG_STATUS && apb_response_completed && !apb_response_slverr)
        check_status_busy(apb_response_rdata);
      if (apb_request_checked)
        check_response();
      remember_write();
      apb_pending = 0;
    end
  end

  // selftest, run, drain and rebuild each keep the block busy
  localparam logic [31:0] STATUS_BUSY_BITS = (1 << ST_SELFTEST) | (1 << ST_RUN) | (1 << ST_DRAIN) |
                                             (1 << ST_REBUILD);

  task automatic check_status_busy(logic [31:0] status);
    if (status[ST_BUSY] === 1'b0 && (status & STATUS_BUSY_BITS) != '0)
      fail($sformatf("STATUS %h has %h set with busy 0", status, status & STATUS_BUSY_BITS));
  endtask

  task automatic check_response();
    string kind;
    kind = apb_request_write ? "write" : "read";
    if (!apb_response_completed)
      fail($sformatf("APB %s %h did not complete", kind, apb_request_address));
    else if (apb_response_slverr != apb_request_error)
      fail($sformatf("APB %s %h (data %h): PSLVERR %0d, expected %0d", kind, apb_request_address,
                     apb_request_wdata, apb_response_slverr, apb_request_error));
    else if (apb_response_slverr && apb_response_rdata !== '0)
      fail($sformatf("APB %s %h with PSLVERR returned %h, expected 0", kind, apb_request_address,
                     apb_response_rdata));
    else if (apb_request_compare &&
             (apb_response_rdata & apb_request_mask) !== (apb_request_expected & apb_request_mask))
      fail($sformatf("%s (%h) read %h, expected %h (mask %h)", apb_request_name, apb_request_address,
                     apb_response_rdata, apb_request_expected, apb_request_mask));
  endtask

  // Values the block holds after writes that it accepted, so that unchanged
  // settings and program words need not be written again. A core reset
  // returns the settings to their reset values; the program store keeps its
  // words.

  task automatic remember_write();
    if (!apb_request_write)
      return;
    if (apb_request_checked && !apb_request_error && apb_response_completed && !apb_response_slverr) begin
      if (apb_request_address >= 16'h400 && apb_request_address < 16'h500)
        program_shadow[apb_request_address] = apb_request_wdata;
      else
        setting_shadow[apb_request_address] = apb_request_wdata;
    end else begin
      setting_shadow.delete(apb_request_address);
      program_shadow.delete(apb_request_address);
    end
  endtask

  task automatic write_setting(logic [15:0] address, logic [31:0] value);
    if (address >= 16'h400 && address < 16'h500) begin
      if (program_shadow.exists(address) && program_shadow[address] === value)
        return;
    end else if (setting_shadow.exists(address) && setting_shadow[address] === value)
      return;
    apb_write(address, value);
  endtask

  task automatic apb_call(bit write, logic [15:0] address, logic [31:0] wdata, bit immediate, bit checked,
                          bit expect_error, bit compare);
    apb_request_write     = write;
    apb_request_address   = address;
    apb_request_wdata     = wdata;
    apb_request_immediate = immediate;
    apb_request_checked   = checked;
    apb_request_error     = expect_error;
    apb_request_compare   = compare;
    apb_pending           = 1;
    wait (!apb_pending);
  endtask

  task automatic apb_access(bit write, logic [15:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed,
                            input bit immediate = 0);
    apb_call(write, address, wdata, immediate, 0, 0, 0);
    rdata     = apb_response_rdata;
    slverr    = apb_response_slverr;
    completed = apb_response_completed;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data, bit expect_error = 0);
    if (address == REG_FUSE_ENABLE && data[0])
      fuse_enable_written = 1;
    apb_call(1, address, data, 0, 1, expect_error, 0);
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
    apb_call(0, address, '0, 0, 1, expect_error, 0);
    data = apb_response_rdata;
  endtask

  task automatic check_read(logic [15:0] address, logic [31:0] expected, string name,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    apb_request_expected = expected;
    apb_request_mask     = mask;
    apb_request_name     = name;
    apb_call(0, address, '0, 0, 1, 0, 1);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset(real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // The pclk logic is in reset from the third pclk edge after presetn falls
  // to the fourth after it rises, and the APB outputs then hold 0. A
  // response due on the first or second edge still goes out.
  int presetn_low_edges  = 0;
  int presetn_high_edges = 0;
  bit apb_side_in_reset  = 0;

  always @(negedge presetn)
    presetn_low_edges = 0;

  always @(posedge pclk)
    if (presetn === 1'b0) begin
      presetn_low_edges++;
      presetn_high_edges = 0;
      if (presetn_low_edges >= 3)
        apb_side_in_reset = 1;
    end else begin
      presetn_high_edges++;
      if (presetn_high_edges > 4)
        apb_side_in_reset = 0;
    end

  always @(negedge pclk)
    if (apb_side_in_reset && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0))
      fail($sformatf("APB outputs pready %b pslverr %b prdata %h while the pclk logic is in reset", apb_pready,
                     apb_pslverr, apb_prdata));

  // polls STATUS until the block is idle, accepting PSLVERR while the core
  // side is still in reset
  task automatic wait_idle_body(output logic [31:0] status, input real limit_ns);
    real         start_ns;
    bit          slverr;
    bit          completed;
    start_ns = $realtime;
    forever begin
      apb_access(0, REG_STATUS, '0, status, slverr, completed);
      if (completed && !slverr && status[ST_BUSY] === 1'b0)
        break;
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("block not idle after %0.0f ns, STATUS %h", limit_ns, status));
        break;
      end
      #100;
    end
  endtask

  // ==========================================================================
  // Run settings and program
  // ==========================================================================

  typedef struct {
    logic [31:0] run_config;
    logic [31:0] addr_lo;
    logic [31:0] addr_hi;
    logic [31:0] seed;
    logic [31:0] timing0;
    logic [31:0] timing1;
    logic [31:0] refresh;
    logic [31:0] read_timeout;
    logic [31:0] drain_cycles;
    logic [31:0] tsv_threshold;
    logic [31:0] prog_start;
  } settings_t;

  settings_t   cfg;
  program_t    prog;
  timing_set_t grade;
  logic [FIELDS-1:0] exempt_fields;
  int          program_length;
  access_t     expected [$];
  int          expected_elements;
  int          element_index [$];
  pause_t      pauses [$];
  visit_t      visits [$];

  task automatic default_settings();
    cfg.run_config    = RESET_RUN_CONFIG;
    cfg.addr_lo       = RESET_ADDR_LO;
    cfg.addr_hi       = RESET_ADDR_HI;
    cfg.seed          = RESET_SEED;
    cfg.timing0       = timing0_word(grade);
    cfg.timing1       = timing1_word(grade);
    cfg.refresh       = refresh_word(grade);
    cfg.read_timeout  = RESET_READ_TIMEOUT;
    cfg.drain_cycles  = RESET_DRAIN_CYCLES;
    cfg.tsv_threshold = RESET_TSV_THRESHOLD;
    cfg.prog_start    = RESET_PROG_START;
    for (int i = 0; i < 64; i++)
      prog.words[i] = instr_end();
    prog.start     = 0;
    program_length = 1;
    exempt_fields  = '0;
  endtask

  task automatic set_box(int sid_lo, int sid_hi, int bank_lo, int bank_hi,
                         int row_lo, int row_hi, int col_lo, int col_hi);
    cfg.addr_lo = {4'b0, make_address(sid_lo, bank_lo, row_lo, col_lo)};
    cfg.addr_hi = {4'b0, make_address(sid_hi, bank_hi, row_hi, col_hi)};
  endtask

  task automatic set_program(logic [26:0] words [$]);
    for (int i = 0; i < 64; i++)
      prog.words[i] = instr_end();
    foreach (words[i])
      prog.words[i] = words[i];
    program_length = words.size();
  endtask

  // A scenario leaves the timing fields that it does not set at their reset
  // values, which a 1.3 GHz die replaces with its own before the first run.
  task automatic grade_timing_fields();
    timing_set_t given;
    timing_set_t reset;
    timing_set_t t;
    given = timing_of(cfg.timing0, cfg.timing1, cfg.refresh);
    reset = timing_1125();
    t     = given;
    if (given.trcd == reset.trcd)
      t.trcd = grade.trcd;
    if (given.trp == reset.trp)
      t.trp = grade.trp;
    if (given.tras == reset.tras)
      t.tras = grade.tras;
    if (given.twr == reset.twr)
      t.twr = grade.twr;
    if (given.trtw == reset.trtw)
      t.trtw = grade.trtw;
    if (given.twtr == reset.twtr)
      t.twtr = grade.twtr;
    if (given.trrd == reset.trrd)
      t.trrd = grade.trrd;
    if (given.trfc == reset.trfc)
      t.trfc = grade.trfc;
    if (given.refi == reset.refi)
      t.refi = grade.refi;
    cfg.timing0 = timing0_word(t);
    cfg.timing1 = timing1_word(t);
    cfg.refresh = refresh_word(t);
  endtask

  task automatic write_settings();
    write_setting(REG_RUN_CONFIG, cfg.run_config);
    write_setting(REG_ADDR_LO, cfg.addr_lo);
    write_setting(REG_ADDR_HI, cfg.addr_hi);
    write_setting(REG_SEED, cfg.seed);
    write_setting(REG_TIMING0, cfg.timing0);
    write_setting(REG_TIMING1, cfg.timing1);
    write_setting(REG_REFRESH, cfg.refresh);
    write_setting(REG_READ_TIMEOUT, cfg.read_timeout);
    write_setting(REG_DRAIN_CYCLES, cfg.drain_cycles);
    write_setting(REG_TSV_THRESHOLD, cfg.tsv_threshold);
    write_setting(REG_PROG_START, cfg.prog_start);
    for (int i = 0; i < program_length; i++)
      write_setting(program_reg(i), {5'b0, prog.words[i]});
    u_phy0.set_timing(cfg.timing0, cfg.timing1, cfg.refresh);
    u_phy1.set_timing(cfg.timing0, cfg.timing1, cfg.refresh);
    u_phy0.exempt_fields = exempt_fields;
    u_phy1.exempt_fields = exempt_fields;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic prepare_expected();
    prog.start = int'(cfg.prog_start);
    prog.low   = cfg.addr_lo[27:0];
    prog.high  = cfg.addr_hi[27:0];
    void'(expand_program(prog, expected, expected_elements, element_index, pauses));
    expand_visits(prog, expected, element_index, pauses, visits);
  endtask

  task automatic start_run(bit expect_error = 0, logic [31:0] control = CONTROL_START);
    prepare_expected();
    u_phy0.clear_log();
    u_phy1.clear_log();
    u_phy0.pauses = pauses;
    u_phy1.pauses = pauses;
    u_phy0.visits = visits;
    u_phy1.visits = visits;
    for (int lane = 0; lane < 2; lane++)
      row_filter[lane].delete();
    u_phy0.expect_idle = !lane_enabled(0);
    u_phy1.expect_idle = !lane_enabled(1);
    u_phy0.run_armed   = 1;
    u_phy1.run_armed   = 1;
    apb_write(REG_CONTROL, control, expect_error);
    if (expect_error)
      lanes_idle();
  endtask

  task automatic lanes_idle();
    u_phy0.finish_run();
    u_phy1.finish_run();
    u_phy0.expect_idle = 1;
    u_phy1.expect_idle = 1;
    u_phy0.run_armed   = 0;
    u_phy1.run_armed   = 0;
  endtask

  task automatic wait_run_done(output logic [31:0] status, input real limit_ns = 400_000.0);
    real start_ns;
    bit  slverr;
    bit  completed;
    start_ns = $realtime;
    forever begin
      #200;
      apb_access(0, REG_STATUS, '0, status, slverr, completed);
      if (completed && !slverr && status[ST_BUSY] === 1'b0 && status[ST_DONE] === 1'b1)
        break;
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("run not done after %0.0f ns, STATUS %h", limit_ns, status));
        break;
      end
    end
    lanes_idle();
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    logic [27:0] address;
    logic [35:0] mask;
  } record_t;

  record_t     expected_records [2][$];
  int          exp_compared [2];
  int          exp_failing [2];
  int          exp_exhausted [2];
  int          exp_pin_count [2][36];
  logic [35:0] exp_pin_mask [2];
  logic [35:0] exp_tsv [2];
  bit          exp_spare_exhausted [2];

  // repair map, as software reads it
  bit          map_known [2];
  bit          map_valid [2][256];
  bit          map_committed [2][256];
  bit          map_sent [2][256];
  logic [15:0] map_row [2][256];
  bit          map_new [2][256];
  int          repairs_received;

  function automatic void get_events(int lane, output column_event_t events [$]);
    if (lane == 0)
      events = u_phy0.events;
    else
      events = u_phy1.events;
  endfunction

  function automatic bit lane_enabled(int lane);
    return cfg.run_config[lane];
  endfunction

  task automatic model_clear_maps();
    for (int lane = 0; lane < 2; lane++) begin
      map_known[lane] = 1;
      for (int e = 0; e < 256; e++) begin
        map_valid[lane][e]     = 0;
        map_committed[lane][e] = 0;
        map_sent[lane][e]      = 0;
        map_row[lane][e]       = '0;
        map_new[lane][e]       = 0;
      end
    end
  endtask

  // one failing word through the row filter and the allocator
  task automatic allocate(int lane, logic [27:0] address);
    logic [21:0] key;
    int          base;
    int          used;
    key = address[27:6];
    for (int i = 0; i < row_filter[lane].size(); i++)
      if (row_filter[lane][i] == key)
        return;
    row_filter[lane].push_back(key);
    if (row_filter[lane].size() > 4)
      void'(row_filter[lane].pop_front());
    base = 4 * int'(address[27:22]);
    used = 0;
    for (int k = 0; k < 4; k++)
      if (map_valid[lane][base + k]) begin
        used++;
        if (map_row[lane][base + k] == address[21:6])
          return;
      end
    if (used < 4) begin
      map_valid[lane][base + used]     = 1;
      map_committed[lane][base + used] = 0;
      map_sent[lane][base + used]      = 0;
      map_row[lane][base + used]       = address[21:6];
      map_new[lane][base + used]       = 1;
    end else begin
      exp_exhausted[lane]++;
      exp_spare_exhausted[lane] = 1;
    end
  endtask

  // Checks the lane's command stream against the program and predicts the
  // comparison. With whole = 1 every access of the program must appear.
  task automatic predict_lane(int lane, bit whole);
    column_event_t events [$];
    logic [143:0]  word;
    logic [143:0]  mismatch;
    logic [35:0]   mask;
    record_t       record;
    int            count;
    int            bad_writes;
    int            threshold;

    get_events(lane, events);
    expected_records[lane].delete();
    exp_compared[lane]        = 0;
    exp_failing[lane]         = 0;
    exp_exhausted[lane]       = 0;
    exp_pin_mask[lane]        = '0;
    exp_tsv[lane]             = '0;
    exp_spare_exhausted[lane] = 0;
    for (int p = 0; p < 36; p++)
      exp_pin_count[lane][p] = 0;
    threshold  = int'(cfg.tsv_threshold[15:0]);
    bad_writes = 0;

    if (!lane_enabled(lane)) begin
      if (events.size() != 0)
        fail($sformatf("disabled lane %0d sent %0d column commands", lane, events.size()));
      return;
    end
    if (lane == 1 && lane_enabled(0))
      check_lock_step();
    if (whole && events.size() != expected.size())
      fail($sformatf("lane %0d sent %0d column commands, the program has %0d", lane, events.size(),
                     expected.size()));
    count = (events.size() < expected.size()) ? events.size() : expected.size();

    for (int i = 0; i < count; i++) begin
      if (events[i].write != expected[i].write || events[i].address != expected[i].address) begin
        fail($sformatf("lane %0d access %0d is %s %h, expected %s %h (element %0d)", lane, i,
                       events[i].write ? "WR" : "RD", events[i].address,
                       expected[i].write ? "WR" : "RD", expected[i].address, expected[i].element));
        break;
      end
      word = background(expected[i].address, expected[i].code, expected[i].polarity, cfg.seed);
      if (events[i].write) begin
        if (events[i].data !== word) begin
          bad_writes++;
          if (bad_writes <= 4)
            fail($sformatf("lane %0d write %0d to %h carries %h, expected %h", lane, i,
                           events[i].address, events[i].data, word));
        end
        continue;
      end
      if (events[i].dropped)
        continue;
      exp_compared[lane]++;
      mismatch = events[i].data ^ word;
      if (mismatch == '0)
        continue;
      exp_failing[lane]++;
      mask           = pin_mask(mismatch);
      record.address = expected[i].address;
      record.mask    = mask;
      expected_records[lane].push_back(record);
      exp_pin_mask[lane] |= mask;
      for (int p = 0; p < 36; p++)
        if (mask[p]) begin
          if (exp_pin_count[lane][p] < 65535)
            exp_pin_count[lane][p]++;
          if (exp_pin_count[lane][p] >= threshold)
            exp_tsv[lane][p] = 1'b1;
        end
      allocate(lane, expected[i].address);
    end
    if (bad_writes > 0)
      fail($sformatf("lane %0d: %0d writes with a wrong background", lane, bad_writes));
  endtask

  // both lanes send the same commands in the same cycles
  task automatic check_lock_step();
    column_event_t first [$];
    column_event_t second [$];
    get_events(0, first);
    get_events(1, second);
    if (first.size() != second.size())
      fail($sformatf("lane 0 sent %0d column commands, lane 1 %0d", first.size(), second.size()));
    foreach (first[i])
      if (i < second.size() && (first[i].cycle != second[i].cycle || first[i].write != second[i].write ||
                                first[i].address != second[i].address)) begin
        fail($sformatf("lanes out of step at access %0d: cycle %0d and %0d", i, first[i].cycle, second[i].cycle));
        break;
      end
  endtask

  // commit or discard the entries a run added
  task automatic close_run_model(int lane, bit commit);
    for (int e = 0; e < 256; e++)
      if (map_new[lane][e]) begin
        if (commit)
          map_committed[lane][e] = 1;
        else
          map_valid[lane][e] = 0;
        map_new[lane][e] = 0;
      end
  endtask

  // Expected STATUS of a finished run from the predictions. An early end
  // sets discarded_L of both lanes, enabled or not.
  function automatic logic [31:0] expected_status(bit run_ok, logic [31:0] extra);
    logic [31:0] s;
    bit          early;
    s     = extra;
    early = !run_ok && !extra[ST_SELFTEST_FAIL];
    s[ST_DONE] = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      s[ST_DISCARDED0 + lane]        = early || (exp_tsv[lane] != '0 && lane_enabled(lane));
      s[ST_SPARE_EXHAUSTED0 + lane]  = exp_spare_exhausted[lane];
      s[ST_LOG_FULL0 + lane]         = exp_failing[lane] >= 512;
      s[ST_TSV0 + lane]              = exp_tsv[lane] != '0;
    end
    return s;
  endfunction

  task automatic check_status(logic [31:0] status, logic [31:0] expected_value,
                              logic [31:0] mask = STATUS_RESULT_MASK);
    if ((status & mask) !== (expected_value & mask))
      fail($sformatf("STATUS %h, expected %h under mask %h (differs in %h)", status, expected_value, mask,
                     (status ^ expected_value) & mask));
  endtask

  task automatic check_counters(int lane, int untagged = 0);
    int records;
    int unlogged;
    records  = (exp_failing[lane] > 512) ? 512 : exp_failing[lane];
    unlogged = exp_failing[lane] - records;
    check_read(lane_reg(lane, LANE_COMPARED), exp_compared[lane], $sformatf("COMPARED_%0d", lane));
    check_read(lane_reg(lane, LANE_FAILING), exp_failing[lane], $sformatf("FAILING_%0d", lane));
    check_read(lane_reg(lane, LANE_RECORDS), records, $sformatf("RECORDS_%0d", lane));
    check_read(lane_reg(lane, LANE_UNLOGGED), unlogged, $sformatf("UNLOGGED_%0d", lane));
    check_read(lane_reg(lane, LANE_UNTAGGED), untagged, $sformatf("UNTAGGED_%0d", lane));
    check_read(lane_reg(lane, LANE_EXHAUSTED), exp_exhausted[lane], $sformatf("EXHAUSTED_%0d", lane));
    check_read(lane_reg(lane, LANE_PIN_MASK_LO), exp_pin_mask[lane][31:0], $sformatf("PIN_MASK_LO_%0d", lane));
    check_read(lane_reg(lane, LANE_PIN_MASK_HI), {28'b0, exp_pin_mask[lane][35:32]},
               $sformatf("PIN_MASK_HI_%0d", lane));
    check_read(lane_reg(lane, LANE_TSV_FLAGS_LO), exp_tsv[lane][31:0], $sformatf("TSV_FLAGS_LO_%0d", lane));
    check_read(lane_reg(lane, LANE_TSV_FLAGS_HI), {28'b0, exp_tsv[lane][35:32]},
               $sformatf("TSV_FLAGS_HI_%0d", lane));
  endtask

  task automatic check_pin_counts(int lane);
    for (int p = 0; p < 36; p++)
      check_read(pin_count_reg(lane, p), exp_pin_count[lane][p], $sformatf("PIN_COUNT_%0d_%0d", lane, p));
  endtask

  task automatic check_record(int lane, int n, logic [27:0] address, logic [35:0] mask);
    logic [31:0] word0;
    logic [31:0] word1;
    apb_read(log_reg(lane, n, 0), word0);
    apb_read(log_reg(lane, n, 1), word1);
    if (word0 !== mask[31:0] || word1 !== {address, mask[35:32]})
      fail($sformatf("LOG_%0d[%0d] is %h %h, expected address %h mask %h", lane, n, word1, word0, address, mask));
  endtask

  // reads records first .. first+count-1 of the logged ones
  task automatic check_records(int lane, int first = 0, int count = 512);
    int logged;
    logged = (expected_records[lane].size() > 512) ? 512 : expected_records[lane].size();
    for (int n = first; n < first + count && n < logged; n++)
      check_record(lane, n, expected_records[lane][n].address, expected_records[lane][n].mask);
  endtask

  function automatic logic [31:0] model_map_word(int lane, int e);
    if (!map_valid[lane][e])
      return '0;
    return {1'b0, 1'b1, map_committed[lane][e], map_sent[lane][e], 12'b0, map_row[lane][e]};
  endfunction

  task automatic check_map_entry(int lane, int e);
    logic [31:0] data;
    if (!map_known[lane])
      return;
    apb_read(map_reg(lane, e), data);
    if (data !== model_map_word(lane, e))
      fail($sformatf("MAP_%0d[%0d] (sid %0d bank %0d spare %0d) is %h, expected %h", lane, e, e / 64,
                     (e / 4) % 16, e % 4, data, model_map_word(lane, e)));
  endtask

  task automatic check_map_banks_body(int lane, int sid, int bank_lo, int bank_hi);
    for (int b = bank_lo; b <= bank_hi; b++)
      for (int k = 0; k < 4; k++)
        check_map_entry(lane, 64 * sid + 4 * b + k);
  endtask

  task automatic check_map_all(int lane);
    for (int e = 0; e < 256; e++)
      check_map_entry(lane, e);
  endtask

  // takes the repair records seen so far against the map
  task automatic process_fuse();
    logic [31:0] r;
    int          lane;
    int          e;
    while (fuse_received.size() > 0) begin
      r    = fuse_received.pop_front();
      lane = int'(r[24]);
      e    = int'(r[23:16]);
      if (r[31] !== 1'b1 || r[30:25] !== '0)
        fail($sformatf("repair record %h: bit 31 clear or reserved bits set", r));
      else if (!map_known[lane] || !map_valid[lane][e] || !map_committed[lane][e] || map_sent[lane][e] ||
               map_row[lane][e] != r[15:0])
        fail($sformatf("repair record %h (lane %0d entry %0d row %h) was not committed and unsent", r, lane, e,
                       r[15:0]));
      else begin
        map_sent[lane][e] = 1;
        repairs_received++;
      end
    end
  endtask

  function automatic int unsent_repairs();
    int n;
    n = 0;
    for (int lane = 0; lane < 2; lane++)
      for (int e = 0; e < 256; e++)
        if (map_known[lane] && map_valid[lane][e] && map_committed[lane][e] && !map_sent[lane][e])
          n++;
    return n;
  endfunction

  task automatic wait_fuse_drained_body(real limit_ns);
    real start_ns;
    start_ns = $realtime;
    forever begin
      process_fuse();
      if (unsent_repairs() == 0)
        break;
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("%0d committed repairs not streamed after %0.0f ns", unsent_repairs(), limit_ns));
        break;
      end
      #100;
    end
    // nothing more may follow
    #200;
    process_fuse();
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic clear_maps();
    logic [31:0] status;
    apb_write(REG_CONTROL, CONTROL_CLEAR_MAPS);
    wait_idle_body(status, 100_000.0);
    model_clear_maps();
  endtask

  task automatic power_up(real core_ns = 120.0, real apb_ns = 60.0);
    logic [31:0] status;
    fork
      begin
        #(core_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(apb_ns);
        presetn = 1'b1;
      end
    join
    u_phy0.checking = 1;
    u_phy1.checking = 1;
    wait_idle(status);
  endtask

  task automatic clear_faults();
    u_phy0.clear_faults();
    u_phy1.clear_faults();
  endtask

  function automatic logic [143:0] bits_mask(int b0, int b1 = -1, int b2 = -1, int b3 = -1);
    logic [143:0] m;
    m = '0;
    m[b0] = 1'b1;
    if (b1 >= 0)
      m[b1] = 1'b1;
    if (b2 >= 0)
      m[b2] = 1'b1;
    if (b3 >= 0)
      m[b3] = 1'b1;
    return m;
  endfunction


  // ==========================================================================
  // Measurements
  // ==========================================================================

  // compared words per core cycle over the steady part of elements
  // first_element to last_element, from the cycles in which the words
  // reached the read port
  function automatic real read_rate(int lane, int first_element, int last_element, int skip);
    column_event_t events [$];
    int            index [$];
    int            first;
    int            last;
    get_events(lane, events);
    for (int i = 0; i < events.size() && i < expected.size(); i++)
      if (expected[i].element >= first_element && expected[i].element <= last_element && !events[i].write &&
          !events[i].dropped)
        index.push_back(i);
    if (index.size() < 2 * skip + 2)
      return 0.0;
    first = index[skip];
    last  = index[index.size() - 1 - skip];
    if (events[last].returned_ns <= events[first].returned_ns)
      return 0.0;
    return real'(index.size() - 1 - 2 * skip) * period_ns / (events[last].returned_ns - events[first].returned_ns);
  endfunction

  // column commands per core cycle over the steady part of one element
  function automatic real command_rate(int lane, int element, int skip, output int accesses);
    column_event_t events [$];
    int            index [$];
    get_events(lane, events);
    for (int i = 0; i < events.size() && i < expected.size(); i++)
      if (expected[i].element == element)
        index.push_back(i);
    accesses = index.size();
    if (index.size() < 2 * skip + 2)
      return 0.0;
    return real'(index.size() - 1 - 2 * skip) /
           real'(events[index[index.size() - 1 - skip]].cycle - events[index[skip]].cycle);
  endfunction

  // the rate of every element against the interface's formula
  task automatic check_element_rates(int lane, real tolerance = 0.02, int skip = 8);
    real measured;
    real stated;
    int  accesses;
    for (int element = 0; element < expected_elements; element++) begin
      measured = command_rate(lane, element, skip, accesses);
      stated   = element_rate(prog.words[element_index[element]], cfg.addr_lo[27:0], cfg.addr_hi[27:0],
                              cfg.timing0, cfg.timing1);
      note($sformatf("lane %0d element %0d (index %0d): %0d accesses at %0.4f per cycle, stated %0.4f", lane,
                     element, element_index[element], accesses, measured, stated));
      if (accesses >= 2 * skip + 64 &&
          (measured < stated * (1.0 - tolerance) || measured > stated * (1.0 + tolerance)))
        fail($sformatf("lane %0d element %0d runs at %0.4f accesses per cycle, stated %0.4f", lane, element,
                       measured, stated));
    end
  endtask

  // Refresh lateness and the spacing of every pair over the program. A
  // refresh is postponed at most until 24 are outstanding, 23 intervals
  // after it fell due, and then waits until an owed pair is closed and not
  // recent: the rest of a row visit from its ACT1 and tRP, or tRFC after a
  // round boundary. Eight cycles more cover the row slots of an activate
  // and a PRE ahead of it, and d - 1 the REFpb spacing. Each pair is
  // refreshed once a round, so its gap stays below two rounds and that
  // lateness. The bound is tighter than the interface's 23*REFI_PB + W +
  // X + d - 1 and holds for the programs of these runs only: where the
  // sweep returns to a bank index as soon as it closes, the last owed pairs
  // of a round can wait for several closings, which X covers.
  task automatic check_refresh(int lane, int interval, longint from_cycle, longint to_cycle);
    refresh_event_t refreshes [$];
    longint         last [64];
    longint         worst;
    longint         bound;
    longint         late_bound;
    longint         max_open;
    longint         lateness;
    int             outstanding;
    int             at_limit;
    int             past_recent;
    if (lane == 0) begin
      refreshes   = u_phy0.refreshes;
      max_open    = u_phy0.max_open_cycles;
      lateness    = u_phy0.max_refresh_lateness;
      outstanding = u_phy0.max_outstanding;
      at_limit    = u_phy0.refreshes_at_limit;
      past_recent = u_phy0.refreshes_past_recent;
    end else begin
      refreshes   = u_phy1.refreshes;
      max_open    = u_phy1.max_open_cycles;
      lateness    = u_phy1.max_refresh_lateness;
      outstanding = u_phy1.max_outstanding;
      at_limit    = u_phy1.refreshes_at_limit;
      past_recent = u_phy1.refreshes_past_recent;
    end
    late_bound = 2 + max_open + int'(cfg.timing0[13:8]);
    if (late_bound < int'(cfg.refresh[25:16]))
      late_bound = int'(cfg.refresh[25:16]);
    late_bound = 23 * interval + late_bound + 8 + spacing_of(cfg.refresh) - 1;
    bound      = 128 * interval + late_bound;
    worst = 0;
    for (int p = 0; p < 64; p++)
      last[p] = from_cycle;
    foreach (refreshes[i]) begin
      int p;
      p = 16 * refreshes[i].sid + refreshes[i].bank;
      if (refreshes[i].cycle - last[p] > worst)
        worst = refreshes[i].cycle - last[p];
      last[p] = refreshes[i].cycle;
    end
    for (int p = 0; p < 64; p++)
      if (to_cycle - last[p] > worst)
        worst = to_cycle - last[p];
    note($sformatf("lane %0d: %0d refreshes in %0d cycles, longest gap of one bank %0d (bound %0d), latest %0d cycles after due (bound %0d), at most %0d outstanding, %0d sent at the limit, %0d past a recent pair",
                   lane, refreshes.size(), to_cycle - from_cycle, worst, bound, lateness, late_bound, outstanding,
                   at_limit, past_recent));
    if (lateness > late_bound)
      fail($sformatf("lane %0d: a refresh went %0d cycles after it fell due, bound %0d", lane, lateness, late_bound));
    if (worst >= bound)
      fail($sformatf("lane %0d: a pair went %0d cycles without refresh, bound below %0d", lane, worst, bound));
    if (refreshes.size() < (to_cycle - from_cycle - late_bound) / interval)
      fail($sformatf("lane %0d: %0d refreshes in %0d cycles at REFI_PB %0d", lane, refreshes.size(),
                     to_cycle - from_cycle, interval));
  endtask

  task automatic check_refresh_run(int interval);
    for (int lane = 0; lane < 2; lane++) begin
      column_event_t events [$];
      get_events(lane, events);
      if (events.size() == 0)
        fail($sformatf("lane %0d: no column command to check refresh against", lane));
      else
        check_refresh(lane, interval, (lane == 0) ? u_phy0.program_start_cycle : u_phy1.program_start_cycle,
                      events[events.size() - 1].cycle);
    end
  endtask

  // Refresh in the first PAUSE count of the run, with s its first cycle
  // and e its last. Every bank index is closed from s + tRP + tWR - 3 on,
  // tWR taken as at least 1, and released from s + 1 to e - tRFC, so every
  // owed pair that is not recent is eligible from c, the latest of s + 1,
  // that cycle and r + d, with r the last REFpb before c. The j-th REFpb
  // sent in cycle s or later goes by cycle c + (j - 1)*d or in the cycle in
  // which its refresh falls due, whichever is later, when that cycle is at
  // most e - tRFC, while fewer than 64 - ceil((4*tRFC - 3)/REFI_PB)
  // refreshes are outstanding. Every refresh whose bound lies in the
  // release part, and every REFpb sent in it, is checked. Release 2.2's
  // check covered the count to its last cycle, because its release lasted
  // that long.
  task automatic check_pause_refresh(int lane);
    timing_set_t    t;
    refresh_event_t refreshes [$];
    longint         origin;
    longint         start;
    longint         finish;
    longint         covered;
    longint         closed;
    longint         due;
    longint         bound;
    longint         sent;
    longint         late;
    longint         worst;
    longint         worst_missed;
    longint         margin;
    longint         previous;
    int             d;
    int             earlier;
    int             waiting;
    int             limit;
    int             number;
    int             pair;
    int             checked;
    int             missed;
    bit             refreshed [64];
    int             pairs;
    t = timing_of(cfg.timing0, cfg.timing1, cfg.refresh);
    d = spacing_of(cfg.refresh);
    if (lane == 0) begin
      refreshes = u_phy0.refreshes;
      origin    = u_phy0.program_start_cycle;
      start     = (u_phy0.pause_starts.size() > 0) ? u_phy0.pause_starts[0] : -1;
      finish    = (u_phy0.pause_ends.size() > 0) ? u_phy0.pause_ends[0] : -1;
    end else begin
      refreshes = u_phy1.refreshes;
      origin    = u_phy1.program_start_cycle;
      start     = (u_phy1.pause_starts.size() > 0) ? u_phy1.pause_starts[0] : -1;
      finish    = (u_phy1.pause_ends.size() > 0) ? u_phy1.pause_ends[0] : -1;
    end
    if (start < 0 || t.refi == 0) begin
      fail($sformatf("lane %0d: no PAUSE count with refresh on to check", lane));
      return;
    end
    covered = finish - t.trfc;

    closed  = start + t.trp + ((t.twr > 1) ? t.twr : 1) - 3;
    if (closed < start + 1)
      closed = start + 1;
    for (int pass = 0; pass < 4; pass++) begin
      previous = -1;
      foreach (refreshes[i])
        if (refreshes[i].cycle < closed)
          previous = refreshes[i].cycle;
      if (previous >= 0 && previous + d > closed)
        closed = previous + d;
    end
    limit   = 64 - (4 * t.trfc - 3 + t.refi - 1) / t.refi;
    earlier = 0;
    foreach (refreshes[i])
      if (refreshes[i].cycle < start)
        earlier++;
    waiting = int'((start - origin) / t.refi) - earlier;
    for (int p = 0; p < 64; p++)
      refreshed[p] = 0;

    checked      = 0;
    missed       = 0;
    pairs        = 0;
    worst        = 0;
    worst_missed = 0;
    margin       = covered - start;
    number       = earlier + 1;
    forever begin
      due   = origin + longint'(number) * t.refi;
      bound = closed + longint'(number - earlier - 1) * d;
      if (bound < due)
        bound = due;
      sent = (number <= refreshes.size()) ? refreshes[number - 1].cycle : -1;
      if (bound >= covered && (sent < 0 || sent >= covered))
        break;
      checked++;
      late = ((sent >= 0) ? sent : covered) - due;
      if (late > worst)
        worst = late;
      if (sent >= 0 && bound - sent < margin)
        margin = bound - sent;
      pair = (sent >= 0) ? 16 * refreshes[number - 1].sid + refreshes[number - 1].bank : -1;
      if (sent >= 0 && sent < covered) begin
        if (!refreshed[pair])
          pairs++;
        refreshed[pair] = 1;
        if (refreshes[number - 1].outstanding >= limit)
          fail($sformatf("lane %0d: refresh %0d of the PAUSE count sent with %0d outstanding, where the bound holds below %0d",
                         lane, number, refreshes[number - 1].outstanding, limit));
      end
      if (sent < 0 || sent > bound) begin
        missed++;
        if (late > worst_missed)
          worst_missed = late;
        if (missed <= 4 && sent >= 0)
          fail($sformatf("lane %0d: PAUSE refresh %0d over the bound, pair %0d (sid %0d bank %0d) due in cycle %0d, sent in cycle %0d, %0.2f intervals late (%0d cycles), bound cycle %0d",
                         lane, number, pair, pair / 16, pair % 16, due - origin, sent - origin,
                         real'(late) / real'(t.refi), late, bound - origin));
        else if (missed <= 4)
          fail($sformatf("lane %0d: PAUSE refresh %0d over the bound, due in cycle %0d, not sent by the end of the release part in cycle %0d, %0.2f intervals late (%0d cycles), bound cycle %0d",
                         lane, number, due - origin, covered - origin - 1, real'(late) / real'(t.refi), late,
                         bound - origin));
      end
      number++;
    end

    note($sformatf("lane %0d: PAUSE count in cycles %0d to %0d, release part to %0d, every pair eligible from %0d, tRREFD %0d, %0d refreshes outstanding at its start (bound holds below %0d), %0d refreshes checked, %0d pairs refreshed, latest %0d cycles (%0.2f intervals) after due, least margin to the bound %0d cycles",
                   lane, start - origin, finish - origin - 1, covered - origin - 1, closed - origin, t.trrefd, waiting,
                   limit, checked, pairs, worst, real'(worst) / real'(t.refi), margin));
    if (checked == 0)
      fail($sformatf("lane %0d: no refresh in the PAUSE count", lane));
    if (missed > 0)
      fail($sformatf("lane %0d: %0d of %0d refreshes of the PAUSE count over the bound, worst %0.2f intervals late (%0d cycles)",
                     lane, missed, checked, real'(worst_missed) / real'(t.refi), worst_missed));
  endtask

  // ==========================================================================
  // Model case files
  // ==========================================================================

  // Scenarios of the reference model, in tests/cases/NAME/: program,
  // settings and faults to load, and the outcome that the model predicts.
  logic [27:0] case_program [0:63];
  logic [31:0] case_settings [0:10];
  logic [47:0] case_faults [0:255];
  logic [63:0] case_records0 [0:511];
  logic [63:0] case_records1 [0:511];
  logic [31:0] case_map0 [0:255];
  logic [31:0] case_map1 [0:255];
  logic [31:0] case_repairs [0:511];
  logic [31:0] case_summary [0:111];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(string scenario, output bit loaded);
    string folder;
    string names [9] = '{"program", "settings", "faults", "records0", "records1", "map0", "map1", "repairs",
                         "summary"};
    folder = {"tests/cases/", scenario, "/"};
    loaded = 1;
    foreach (names[i])
      if (!file_exists({folder, names[i], ".hex"})) begin
        fail($sformatf("model case file %s%s.hex is missing", folder, names[i]));
        loaded = 0;
      end
    if (!loaded)
      return;
    for (int i = 0; i < 512; i++) begin
      case_records0[i] = 'x;
      case_records1[i] = 'x;
      case_repairs[i]  = 'x;
    end
    for (int i = 0; i < 256; i++)
      case_faults[i] = '0;
    $readmemh({folder, "program.hex"}, case_program);
    $readmemh({folder, "settings.hex"}, case_settings);
    $readmemh({folder, "faults.hex"}, case_faults);
    $readmemh({folder, "records0.hex"}, case_records0);
    $readmemh({folder, "records1.hex"}, case_records1);
    $readmemh({folder, "map0.hex"}, case_map0);
    $readmemh({folder, "map1.hex"}, case_map1);
    $readmemh({folder, "repairs.hex"}, case_repairs);
    $readmemh({folder, "summary.hex"}, case_summary);

    cfg.run_config    = case_settings[0];
    cfg.addr_lo       = case_settings[1];
    cfg.addr_hi       = case_settings[2];
    cfg.seed          = case_settings[3];
    cfg.timing0       = case_settings[4];
    cfg.timing1       = case_settings[5];
    cfg.refresh       = case_settings[6];
    cfg.read_timeout  = case_settings[7];
    cfg.drain_cycles  = case_settings[8];
    cfg.tsv_threshold = case_settings[9];
    cfg.prog_start    = case_settings[10];
    grade_timing_fields();
    program_length = 0;
    for (int i = 0; i < 64; i++) begin
      prog.words[i] = case_program[i][26:0] ^ {27{case_program[i][27]}};
      if (prog.words[i] != instr_end())
        program_length = i + 1;
    end
    if (program_length < 64)
      program_length++;

    clear_faults();
    for (int i = 0; i < 256 && case_faults[i][47:44] != 4'd0; i++) begin
      if (case_faults[i][43:40] == 4'd0)
        u_phy0.add_fault(int'(case_faults[i][47:44]), case_faults[i][39:12], int'(case_faults[i][11:4]),
                         case_faults[i][0]);
      else
        u_phy1.add_fault(int'(case_faults[i][47:44]), case_faults[i][39:12], int'(case_faults[i][11:4]),
                         case_faults[i][0]);
    end
  endtask

  // Runs a scenario from cleared maps with FUSE_ENABLE at 0 and compares the
  // block and the bench's own prediction with the model's outcome.
  task automatic run_case_body(string scenario, int stride);
    bit          loaded;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] word;
    logic [31:0] stream [$];
    real         measured;
    real         stated;
    int          accesses;
    int          records;
    int          repairs;
    int          base;

    note($sformatf("model scenario %s", scenario));
    load_case(scenario, loaded);
    if (!loaded)
      return;
    apb_write(REG_FUSE_ENABLE, 32'h0);
    clear_maps();
    write_settings();
    start_run();
    wait_run_done(status);
    run_done_ns = $realtime;

    // the block against the model
    if ((status & case_summary[1]) !== (case_summary[0] & case_summary[1]))
      fail($sformatf("%s: STATUS %h, model %h under mask %h", scenario, status, case_summary[0], case_summary[1]));
    for (int lane = 0; lane < 2; lane++) begin
      base = 16 + 48 * lane;
      for (int k = 0; k < 10; k++) begin
        apb_read(lane_reg(lane, 4 * k), data);
        if (data !== case_summary[base + k])
          fail($sformatf("%s: lane %0d register %h is %h, model %h", scenario, lane, lane_reg(lane, 4 * k), data,
                         case_summary[base + k]));
      end
      for (int p = 0; p < 36; p++) begin
        apb_read(pin_count_reg(lane, p), data);
        if (data !== case_summary[base + 10 + p])
          fail($sformatf("%s: PIN_COUNT_%0d_%0d is %0d, model %0d", scenario, lane, p, data,
                         case_summary[base + 10 + p]));
      end
      records = int'(case_summary[base + 2]);
      for (int n = 0; n < records && n < 512; n++) begin
        logic [63:0] r;
        logic [31:0] w0;
        logic [31:0] w1;
        if (n >= 8 && n < records - 8 && n % stride != 0)
          continue;
        r = (lane == 0) ? case_records0[n] : case_records1[n];
        apb_read(log_reg(lane, n, 0), w0);
        apb_read(log_reg(lane, n, 1), w1);
        if (w0 !== r[31:0] || w1 !== {r[63:36], r[35:32]})
          fail($sformatf("%s: LOG_%0d[%0d] is %h %h, model %h", scenario, lane, n, w1, w0, r));
      end
      for (int e = 0; e < 256; e++) begin
        word = (lane == 0) ? case_map0[e] : case_map1[e];
        if ((e / 4) % 16 >= int'(cfg.addr_lo[25:22]) && (e / 4) % 16 <= int'(cfg.addr_hi[25:22]) &&
            e / 64 >= int'(cfg.addr_lo[27:26]) && e / 64 <= int'(cfg.addr_hi[27:26])) begin
          apb_read(map_reg(lane, e), data);
          if (data !== word)
            fail($sformatf("%s: MAP_%0d[%0d] is %h, model %h", scenario, lane, e, data, word));
        end
      end
    end

    // the bench's own prediction against the model
    predict_lane(0, 1);
    predict_lane(1, 1);
    for (int lane = 0; lane < 2; lane++) begin
      base = 16 + 48 * lane;
      close_run_model(lane, exp_tsv[lane] == '0);
      if (exp_compared[lane] != case_summary[base] || exp_failing[lane] != case_summary[base + 1] ||
          exp_exhausted[lane] != case_summary[base + 5] || exp_pin_mask[lane] != {case_summary[base + 7][3:0],
          case_summary[base + 6]} || exp_tsv[lane] != {case_summary[base + 9][3:0], case_summary[base + 8]})
        fail($sformatf("%s: bench and model disagree on the counters of lane %0d", scenario, lane));
      for (int p = 0; p < 36; p++)
        if (exp_pin_count[lane][p] != case_summary[base + 10 + p])
          fail($sformatf("%s: bench and model disagree on PIN_COUNT_%0d_%0d", scenario, lane, p));
      records = int'(case_summary[base + 2]);
      for (int n = 0; n < records && n < 512; n++) begin
        logic [63:0] r;
        r = (lane == 0) ? case_records0[n] : case_records1[n];
        if (n >= expected_records[lane].size() || expected_records[lane][n].address != r[63:36] ||
            expected_records[lane][n].mask != r[35:0]) begin
          fail($sformatf("%s: bench and model disagree on record %0d of lane %0d", scenario, n, lane));
          break;
        end
      end
      for (int e = 0; e < 256; e++)
        if (model_map_word(lane, e) !== ((lane == 0) ? case_map0[e] : case_map1[e])) begin
          fail($sformatf("%s: bench and model disagree on MAP_%0d[%0d]: %h and %h", scenario, lane, e,
                         model_map_word(lane, e), (lane == 0) ? case_map0[e] : case_map1[e]));
          break;
        end
    end
    check_status(status, case_summary[0], case_summary[1]);

    // the measured element
    for (int element = 0; element < expected_elements; element++)
      if (element_index[element] == int'(case_summary[2])) begin
        string source;
        // The model's rate holds for the scenario's own timing values. With
        // the values of another grade the rate of the interface document is
        // the reference.
        source = "model";
        stated = real'(case_summary[3]) / real'(case_summary[4]);
        if (cfg.timing0 !== case_settings[4] || cfg.timing1 !== case_settings[5]) begin
          source = "stated";
          stated = element_rate(prog.words[element_index[element]], cfg.addr_lo[27:0], cfg.addr_hi[27:0],
                                cfg.timing0, cfg.timing1);
        end
        for (int lane = 0; lane < 2; lane++) begin
          measured = command_rate(lane, element, 8, accesses);
          note($sformatf("%s: lane %0d element %0d runs at %0.4f accesses per cycle, %s %0.4f", scenario, lane,
                         element, measured, source, stated));
          if (measured < 0.98 * stated || measured > 1.02 * stated)
            fail($sformatf("%s: lane %0d element %0d runs at %0.4f accesses per cycle, %s %0.4f", scenario,
                           lane, element, measured, source, stated));
        end
      end

    // the stream, each record exactly once, against the model's set
    repairs = int'(case_summary[6]);
    base    = fuse_log.size();
    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    wait_fuse_drained_body(20_000.0);
    for (int i = base; i < fuse_log.size(); i++)
      stream.push_back(fuse_log[i]);
    if (stream.size() != repairs)
      fail($sformatf("%s: %0d repair records streamed, model %0d", scenario, stream.size(), repairs));
    for (int i = 0; i < repairs && i < 512; i++) begin
      int found;
      found = 0;
      foreach (stream[j])
        if (stream[j] === case_repairs[i])
          found++;
      if (found != 1)
        fail($sformatf("%s: model repair %h streamed %0d times", scenario, case_repairs[i], found));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Helpers shared by the tests
  // --------------------------------------------------------------------------


  task automatic new_program();
    for (int i = 0; i < 64; i++)
      prog.words[i] = instr_end();
    program_length = 0;
  endtask

  task automatic put(int index, logic [26:0] instr);
    prog.words[index] = instr;
    if (index + 1 > program_length)
      program_length = index + 1;
  endtask

  // Waits for the run to end and checks everything a normal end gives.
  // extra_status holds the result bits beyond the predicted ones.
  task automatic finish_checked_body(bit full_records, logic [31:0] extra_status, logic [31:0] status_mask,
                                     bit pin_counts, int untagged0, real limit_ns);
    logic [31:0] status;
    bit          run_ok;
    int          logged;
    wait_run_done(status, limit_ns);
    run_done_ns = $realtime;
    run_ok = (extra_status & ((1 << ST_READ_LOST) | (1 << ST_ABORTED) | (1 << ST_BAD_INSTRUCTION) |
                              (1 << ST_SELFTEST_FAIL))) == 0;
    predict_lane(0, run_ok || (extra_status & (1 << ST_BAD_INSTRUCTION)) != 0);
    predict_lane(1, run_ok || (extra_status & (1 << ST_BAD_INSTRUCTION)) != 0);
    check_status(status, expected_status(run_ok, extra_status), status_mask);
    for (int lane = 0; lane < 2; lane++) begin
      close_run_model(lane, run_ok && exp_tsv[lane] == '0);
      check_counters(lane, lane == 0 ? untagged0 : 0);
      logged = (expected_records[lane].size() > 512) ? 512 : expected_records[lane].size();
      if (full_records || logged <= 12)
        check_records(lane);
      else begin
        check_records(lane, 0, 8);
        check_records(lane, logged - 4, 4);
      end
      if (pin_counts)
        check_pin_counts(lane);
    end
  endtask

  task automatic run_checked(bit full_records = 1, logic [31:0] extra_status = '0,
                             logic [31:0] status_mask = STATUS_RESULT_MASK, bit pin_counts = 0);
    start_run();
    finish_checked(full_records, extra_status, status_mask, pin_counts);
  endtask

  task automatic wait_reads(int lane, int count, real limit_ns = 100_000.0);
    real start_ns;
    start_ns = $realtime;
    while ((lane == 0 ? u_phy0.reads_issued : u_phy1.reads_issued) < count) begin
      @(posedge clk_core);
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("lane %0d issued no %0d reads in %0.0f ns", lane, count, limit_ns));
        break;
      end
    end
  endtask

  // returns just after a rising edge of clk_core with fuse_valid high
  task automatic wait_fuse_valid(real limit_ns = 20_000.0);
    real start_ns;
    start_ns = $realtime;
    @(posedge clk_core);
    while (fuse_valid !== 1'b1) begin
      @(posedge clk_core);
      if ($realtime - start_ns > limit_ns) begin
        fail("fuse_valid did not rise");
        break;
      end
    end
  endtask

  function automatic int find_access(int element, logic [27:0] address);
    foreach (expected[i])
      if (expected[i].element == element && expected[i].address == address)
        return i;
    return -1;
  endfunction

  // reads in consecutive core cycles from one access on
  task automatic check_back_to_back(int lane, int first, int count);
    column_event_t events [$];
    get_events(lane, events);
    if (first < 0 || first + count > events.size()) begin
      fail($sformatf("lane %0d: no accesses %0d to %0d to check", lane, first, first + count - 1));
      return;
    end
    for (int i = first + 1; i < first + count; i++)
      if (events[i].cycle != events[i - 1].cycle + 1) begin
        fail($sformatf("lane %0d: access %0d issued %0d cycles after the one before, in a run of failing words",
                       lane, i, events[i].cycle - events[i - 1].cycle));
        return;
      end
  endtask

  // bubbles in the command stream of one element
  task automatic report_gaps(int lane, int element);
    column_event_t events [$];
    int            gaps;
    longint        lost;
    longint        widest;
    int            previous;
    get_events(lane, events);
    gaps     = 0;
    lost     = 0;
    widest   = 0;
    previous = -1;
    for (int i = 0; i < events.size() && i < expected.size(); i++)
      if (expected[i].element == element) begin
        if (previous >= 0 && events[i].cycle != events[previous].cycle + 1) begin
          gaps++;
          lost += events[i].cycle - events[previous].cycle - 1;
          if (events[i].cycle - events[previous].cycle - 1 > widest)
            widest = events[i].cycle - events[previous].cycle - 1;
        end
        previous = i;
      end
    note($sformatf("lane %0d element %0d: %0d bubbles, %0d idle cycles, widest %0d", lane, element, gaps, lost,
                   widest));
  endtask

  task automatic set_rclk_phase(int lane, real target_ns);
    real stretch;
    stretch = target_ns - rclk_current_ns[lane];
    while (stretch < 0.0)
      stretch += period_ns;
    rclk_stretch_ns[lane]  = stretch;
    rclk_current_ns[lane] = target_ns;
    #(3.0 * period_ns);
  endtask

  // a short run and an APB read-back, after a reset
  task automatic check_works_body(string after);
    logic [31:0] pattern;
    note($sformatf("checking the block after %s", after));
    pattern = $urandom;
    apb_write(REG_SEED, pattern);
    check_read(REG_SEED, pattern, "SEED read-back");
    default_settings();
    set_box(0, 0, 0, 1, 0, 0, 0, 7);
    cfg.seed = pattern;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_CHECKERBOARD, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_CHECKERBOARD, 1, OP_R0));
    put(2, instr_end());
    clear_faults();
    u_phy0.add_cell_fault(make_address(0, 1, 0, 3), 50, 2);
    u_phy1.add_cell_fault(make_address(0, 0, 0, 5), 100, 2);
    write_settings();
    start_run();
    finish_checked_body(1, '0, STATUS_RESULT_MASK, 0, 0, 400_000.0);
    check_map_entry(0, 4);
    check_map_entry(1, 0);
  endtask

  // --------------------------------------------------------------------------
  // workload: sustained column-fast traffic, throughput and power activity
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real rate [2];
    real gbps;
    power_up();
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    run_case("workload");

    // column range 64 over 16 banks, refresh off as the rates are stated
    note("column-fast traffic with refresh off");
    default_settings();
    set_box(0, 0, 0, 15, 0, 3, 0, 63);
    cfg.seed          = 32'hC0FF_EE11;
    cfg.tsv_threshold = 1000;
    cfg.refresh       = {6'b0, 10'(grade.trfc), 16'd0};
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(2, instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 1, OP_W1));
    put(3, instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 1, OP_R1));
    put(4, instr_end());

    // lane 0: a failing row, two failing words back to back across a bank
    // boundary, two stuck cells
    clear_faults();
    u_phy0.add_row_fault(0, 5, 2, bits_mask(3, 40, 100));
    u_phy0.add_cell_fault(make_address(0, 3, 1, 63), 9, 2);
    u_phy0.add_cell_fault(make_address(0, 4, 1, 0), 130, 2);
    u_phy0.add_cell_fault(make_address(0, 1, 0, 7), 20, 1);
    u_phy0.add_cell_fault(make_address(0, 12, 3, 17), 143, 0);

    // lane 1: two rows of one bank, the first and the last word of the box
    u_phy1.add_row_fault(0, 9, 1, bits_mask(0, 35, 36, 71));
    u_phy1.add_cell_fault(make_address(0, 9, 3, 10), 77, 2);
    u_phy1.add_cell_fault(make_address(0, 0, 0, 0), 0, 2);
    u_phy1.add_cell_fault(make_address(0, 15, 3, 63), 143, 2);

    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    write_settings();
    run_checked(1, '0, STATUS_RESULT_MASK, 1);

    for (int lane = 0; lane < 2; lane++) begin
      rate[lane] = read_rate(lane, 1, 1, 128);
      note($sformatf("lane %0d: %0.4f compared words per cycle over the steady read element", lane, rate[lane]));
      report_gaps(lane, 1);
      report_gaps(lane, 3);
      check_element_rates(lane);
    end
    gbps = ((rate[0] < rate[1]) ? rate[0] : rate[1]) * 144.0 * 1.125;
    $display("FIGURE pc_gbps_refresh_off %0.2f", gbps);

    check_back_to_back(0, find_access(1, make_address(0, 5, 2, 0)), 72);
    check_back_to_back(0, find_access(1, make_address(0, 3, 1, 60)), 8);
    check_back_to_back(1, find_access(1, make_address(0, 9, 1, 0)), 72);

    wait_fuse_drained();
    check_map_banks(0, 0, 1, 5);
    check_map_banks(0, 0, 12, 12);
    check_map_banks(1, 0, 0, 0);
    check_map_banks(1, 0, 9, 9);
    check_map_banks(1, 0, 15, 15);
    test_workload_refresh();
  endtask

  // The read element of the same box, eight passes with refresh at its reset
  // interval. The sweep settles against the refresh schedule within four
  // refresh rounds (4,352 cycles each), so the rate is taken over the last
  // four passes.
  task automatic test_workload_refresh();
    real rate [2];
    real gbps;
    int  window_first;
    note("column-fast reads with refresh on");
    cfg.refresh = refresh_word(grade);
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R1));
    put(1, instr_loop(0, 7));
    put(2, instr_end());
    clear_faults();
    write_settings();
    run_checked(0);
    $display("FIGURE traffic_end_ns %0.1f", run_done_ns);
    check_refresh_run(grade.refi);

    // the settled sweep postpones no refresh to the limit
    window_first = find_access(4, make_address(0, 0, 0, 0));
    for (int lane = 0; lane < 2; lane++) begin
      column_event_t  events [$];
      refresh_event_t refreshes [$];
      int             most;
      rate[lane] = read_rate(lane, 4, 7, 0);
      note($sformatf("lane %0d: %0.4f compared words per cycle over passes 4 to 7", lane, rate[lane]));
      for (int element = 0; element < 8; element++)
        report_gaps(lane, element);
      get_events(lane, events);
      refreshes = (lane == 0) ? u_phy0.refreshes : u_phy1.refreshes;
      most      = 0;
      if (window_first < 0 || window_first >= events.size())
        fail($sformatf("lane %0d: no first access of pass 4", lane));
      else
        foreach (refreshes[i])
          if (refreshes[i].cycle >= events[window_first].cycle && refreshes[i].outstanding > most)
            most = refreshes[i].outstanding;
      note($sformatf("lane %0d: at most %0d refreshes outstanding over passes 4 to 7, %0d released behind the sweep",
                     lane, most, (lane == 0) ? u_phy0.refreshes_released : u_phy1.refreshes_released));
      if (most >= 24)
        fail($sformatf("lane %0d: %0d refreshes outstanding over passes 4 to 7", lane, most));
      if (((lane == 0) ? u_phy0.refreshes_released : u_phy1.refreshes_released) == 0)
        fail($sformatf("lane %0d: no refresh went to a bank index released behind the sweep", lane));
    end
    gbps = ((rate[0] < rate[1]) ? rate[0] : rate[1]) * 144.0 * 1.125;
    $display("FIGURE pc_gbps %0.2f", gbps);
  endtask

  // --------------------------------------------------------------------------
  // sweeps: throughput of other sweeps, refresh on and off
  // --------------------------------------------------------------------------

  // accesses per core cycle from the column commands of elements first to
  // last, one entry per element and the whole span last
  function automatic void access_rates(int lane, int first, int last, output real rates [$]);
    column_event_t events [$];
    longint        start_cycle [$];
    longint        end_cycle [$];
    int            count [$];
    int            element;
    get_events(lane, events);
    for (int k = first; k <= last; k++) begin
      start_cycle.push_back(-1);
      end_cycle.push_back(-1);
      count.push_back(0);
    end
    for (int i = 0; i < events.size() && i < expected.size(); i++) begin
      element = expected[i].element;
      if (element >= first && element <= last) begin
        if (start_cycle[element - first] < 0)
          start_cycle[element - first] = events[i].cycle;
        end_cycle[element - first] = events[i].cycle;
        count[element - first]++;
      end
    end
    rates.delete();
    for (int k = 0; k <= last - first; k++)
      rates.push_back((end_cycle[k] > start_cycle[k]) ?
                      real'(count[k] - 1) / real'(end_cycle[k] - start_cycle[k]) : 0.0);
    begin
      int total;
      total = 0;
      foreach (count[k])
        total += count[k];
      rates.push_back((end_cycle[last - first] > start_cycle[0]) ?
                      real'(total - 1) / real'(end_cycle[last - first] - start_cycle[0]) : 0.0);
    end
  endfunction

  // The box is filled by one write pass, then the element runs passes
  // times by a LOOP. The figure is taken over the last half of the passes,
  // after the sweep has settled against the refresh schedule. A read
  // element gives compared words per cycle, as the workload's figure, and
  // one with writes gives column commands per cycle.
  task automatic measure_sweep(string name, logic [26:0] element, int passes, logic [31:0] refresh,
                               logic [31:0] timing1);
    real   rate [2];
    real   rates [$];
    real   gbps;
    int    first;
    bit    writes;
    string line;
    note($sformatf("sweep %s, %0d passes, REFI_PB %0d", name, passes, refresh[15:0]));
    cfg.refresh = refresh;
    cfg.timing1 = timing1;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, element);
    put(2, instr_loop(1, passes - 1));
    put(3, instr_end());
    clear_faults();
    write_settings();
    run_checked(0);
    if (refresh[15:0] != 0)
      check_refresh_run(int'(refresh[15:0]));

    first  = passes / 2 + 1;
    writes = element[13] || element[15] || element[17] || element[19];
    for (int lane = 0; lane < 2; lane++) begin
      access_rates(lane, 1, passes, rates);
      line = "";
      for (int k = 0; k < passes; k++)
        line = {line, $sformatf(" %0.4f", rates[k])};
      note($sformatf("lane %0d: accesses per cycle by pass%s", lane, line));
      if (writes) begin
        access_rates(lane, first, passes, rates);
        rate[lane] = rates[rates.size() - 1];
      end else
        rate[lane] = read_rate(lane, first, passes, 0);
      note($sformatf("lane %0d: %0.4f %s per cycle over passes %0d to %0d", lane, rate[lane],
                     writes ? "accesses" : "compared words", first, passes));
    end
    gbps = ((rate[0] < rate[1]) ? rate[0] : rate[1]) * 144.0 * 1.125;
    $display("FIGURE %s %0.2f", name, gbps);
  endtask

  // The sweeps of the design review's rows V1 and V2. No bar is set, and
  // the channel model checks every command against the refresh rule. Each
  // is measured over the last half of its passes, which are kept short so
  // that the gate-level runs of the sign-off end in time: 2 passes of
  // 16,384 reads over four SIDs, 12 of 4,096 with the SID fastest, and 3 or
  // 4 of the one-SID box. On release 1.0 the SID-fastest sweep locks behind
  // the refresh only after some 61,000 cycles, later than this window.
  task automatic test_sweeps();
    logic [31:0] refresh_on;
    logic [31:0] refresh_off;
    logic [31:0] timing;
    logic [31:0] turnaround;
    power_up();
    default_settings();
    cfg.seed          = 32'h5EE9_0001;
    cfg.tsv_threshold = 1000;
    refresh_on  = refresh_word(grade);
    refresh_off = {6'b0, 10'(grade.trfc), 16'd0};
    timing      = timing1_word(grade);
    turnaround  = {10'b0, 6'(grade.trrd), 2'b0, 6'd1, 2'b0, 6'd1};

    set_box(0, 3, 0, 15, 0, 3, 0, 63);
    measure_sweep("pc_gbps_four_sids", instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0), 2, refresh_on, timing);

    set_box(0, 0, 0, 15, 0, 3, 0, 63);
    measure_sweep("pc_gbps_down", instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 1, OP_R0), 4, refresh_on, timing);
    measure_sweep("pc_gbps_down_refresh_off", instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 1, OP_R0), 2,
                  refresh_off, timing);

    // Turnarounds of one cycle give one access per cycle with refresh off.
    // They are shorter than the device's, so those two fields are held to
    // their cycle rules only.
    exempt_fields = (1 << FIELD_TRTW) | (1 << FIELD_TWTR);
    measure_sweep("pc_gbps_read_write", instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 2, OP_R0, OP_W0), 3,
                  refresh_on, turnaround);
    measure_sweep("pc_gbps_read_write_refresh_off", instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 2, OP_R0, OP_W0),
                  2, refresh_off, turnaround);
    exempt_fields = '0;

    set_box(0, 3, 0, 15, 0, 0, 0, 63);
    measure_sweep("pc_gbps_sid_fastest", instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0), 12, refresh_on,
                  timing);

    set_box(0, 0, 0, 15, 0, 3, 0, 63);
    measure_sweep("pc_gbps_refi34", instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0), 4,
                  {6'b0, 10'(grade.trfc), 16'd34}, timing);
    measure_sweep("pc_gbps_refi48", instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0), 4,
                  {6'b0, 10'(grade.trfc), 16'd48}, timing);
    spacing_sweep(20, grade.refi);
    spacing_sweep(63, 3 * 63);
    test_pause_refresh();
    test_pause_rate();
    lookahead_hold();
  endtask

  // A candidate still kept back by the activate lookahead holds nothing
  // (interface section 4.2, design review row H12). With tRCD 9, tRAS 8 and
  // tRRD 0 the lookahead is 21 accesses. The ACT1 to SID 0 bank 4 at c0+282
  // hands over to SID 0 bank 5, whose pair is recent and which waits with
  // about 30 accesses queued ahead of it until its ACT1 at c0+296, so the
  // REFpb at c0+288 goes to pair 37 (SID 2 bank 5), not to pair 38. c0 is
  // the cycle of the first PREA. The channel model judges every other REFpb
  // of the run. Every timing field but REFI_PB is below the device's.
  task automatic lookahead_hold();
    refresh_event_t refreshes [$];
    longint         first_prea;
    bit             found;
    note("REFpb while the candidate waits for the activate lookahead");
    default_settings();
    cfg.seed          = 32'h5EE9_0A12;
    cfg.tsv_threshold = 1000;
    cfg.timing0       = 32'h0A08_0409;
    cfg.timing1       = 32'h0000_0804;
    cfg.refresh       = refresh_value(2, 128, 8);
    exempt_fields     = {FIELDS{1'b1}};
    exempt_fields[FIELD_REFI] = 1'b0;
    set_box(0, 3, 0, 11, 0, 1, 0, 14);
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(2, instr_end());
    clear_faults();
    write_settings();
    run_checked(0);
    check_refresh_run(8);
    exempt_fields = '0;

    for (int lane = 0; lane < 2; lane++) begin
      refreshes  = (lane == 0) ? u_phy0.refreshes : u_phy1.refreshes;
      first_prea = (lane == 0) ? u_phy0.program_start_cycle : u_phy1.program_start_cycle;
      found      = 0;
      foreach (refreshes[i])
        if (!found && refreshes[i].cycle >= first_prea + 288) begin
          found = 1;
          note($sformatf("lane %0d: REFpb at c0+%0d to SID %0d bank %0d", lane, refreshes[i].cycle - first_prea,
                         refreshes[i].sid, refreshes[i].bank));
          if (refreshes[i].cycle != first_prea + 288 || refreshes[i].sid != 2 || refreshes[i].bank != 5)
            fail($sformatf("lane %0d: REFpb at c0+%0d to SID %0d bank %0d, expected at c0+288 to SID 2 bank 5",
                           lane, refreshes[i].cycle - first_prea, refreshes[i].sid, refreshes[i].bank));
        end
      if (!found)
        fail($sformatf("lane %0d: no REFpb from c0+288 on", lane));
    end
  endtask

  // The workload's sweep at a REFpb spacing, where the channel model must
  // see ACT1s at exactly d cycles after a REFpb. REFpbs at exactly d after
  // the one before are counted here and required in the PAUSE cases. The
  // range accepts tRREFD up to a third of REFI_PB, so a spacing of 63 needs
  // an interval of 189 cycles, longer than the device allows.
  task automatic spacing_sweep(int trrefd, int interval);
    int at_minimum [2][2];
    exempt_fields[FIELD_REFI] = interval > grade.refi;
    measure_sweep($sformatf("pc_gbps_spacing_%0d", trrefd), instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0), 4,
                  refresh_value(trrefd, grade.trfc, interval), timing1_word(grade));
    exempt_fields = '0;
    at_minimum[0][0] = u_phy0.refresh_spacings_at_minimum;
    at_minimum[0][1] = u_phy0.activate_spacings_at_minimum;
    at_minimum[1][0] = u_phy1.refresh_spacings_at_minimum;
    at_minimum[1][1] = u_phy1.activate_spacings_at_minimum;
    for (int lane = 0; lane < 2; lane++) begin
      note($sformatf("lane %0d: tRREFD %0d, %0d REFpbs and %0d ACT1s at exactly d after a REFpb, least spacings %0d and %0d",
                     lane, trrefd, at_minimum[lane][0], at_minimum[lane][1],
                     (lane == 0) ? u_phy0.least_refresh_spacing : u_phy1.least_refresh_spacing,
                     (lane == 0) ? u_phy0.least_activate_spacing : u_phy1.least_activate_spacing));
      if (at_minimum[lane][1] == 0)
        fail($sformatf("lane %0d: no ACT1 at exactly tRREFD %0d after a REFpb", lane, trrefd));
    end
  endtask

  // A read and a write per address over 32 columns of one row in 16 banks
  // leaves 15 to 17 refreshes outstanding, and a PAUSE of 80 intervals
  // follows, longer than the run of design review row W2. The release part
  // of the count sends those refreshes one every d cycles and each later
  // one when it falls due, and the read pass after it meets the refreshes
  // ahead of it as after any element. Release 2.1 sends them about 23
  // intervals late. The case runs at tRREFD 0 and 20 and, at an interval of
  // 189 cycles, 63. There four operations over 64 columns make visits of
  // 1,536 cycles, so that refreshes still wait when the count starts.
  // Counts of tRFC and tRFC + 1 cycles have no release part and one of a
  // single cycle (design review row H7).
  task automatic test_pause_refresh();
    pause_refresh_case(grade.trrefd, grade.refi, 80 * grade.refi, 0);
    pause_refresh_case(20, grade.refi, 80 * grade.refi, 0);
    pause_refresh_case(63, 3 * 63, 80 * 3 * 63, 1);
    pause_refresh_case(grade.trrefd, grade.refi, grade.trfc, 0);
    pause_refresh_case(grade.trrefd, grade.refi, grade.trfc + 1, 0);
  endtask

  task automatic pause_refresh_case(int trrefd, int interval, int pause_cycles, bit long_visits);
    int released [2];
    int at_minimum [2];
    if (pause_cycles == 80 * grade.refi && trrefd == grade.trrefd)
      note($sformatf("PAUSE of 80 refresh intervals, REFI_PB %0d", grade.refi));
    else
      note($sformatf("PAUSE of %0d cycles, REFI_PB %0d, tRFC %0d, tRREFD %0d", pause_cycles, interval, grade.trfc,
                     trrefd));
    default_settings();
    set_box(0, 0, 0, 15, 0, 0, 0, long_visits ? 63 : 31);
    cfg.seed          = 32'h5EE9_0080;
    cfg.tsv_threshold = 1000;
    cfg.refresh       = refresh_value(trrefd, grade.trfc, interval);
    exempt_fields[FIELD_REFI] = interval > grade.refi;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    if (long_visits)
      put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 4, OP_R0, OP_W1, OP_R1, OP_W0));
    else
      put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 2, OP_R0, OP_W1));
    put(2, instr_pause(pause_cycles));
    put(3, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, long_visits ? OP_R0 : OP_R1));
    put(4, instr_end());
    clear_faults();
    write_settings();
    run_checked(0);
    check_refresh_run(interval);
    released[0]   = u_phy0.refreshes_paused;
    released[1]   = u_phy1.refreshes_paused;
    at_minimum[0] = u_phy0.refresh_spacings_at_minimum;
    at_minimum[1] = u_phy1.refresh_spacings_at_minimum;
    for (int lane = 0; lane < 2; lane++) begin
      note($sformatf("lane %0d: %0d REFpbs in the release part of the count, %0d at exactly tRREFD after the one before",
                     lane, released[lane], at_minimum[lane]));
      if (trrefd > 1 && at_minimum[lane] == 0)
        fail($sformatf("lane %0d: no REFpb at exactly tRREFD %0d after the one before", lane, trrefd));
      if (pause_cycles > grade.trfc) begin
        check_pause_refresh(lane);
        if (released[lane] == 0)
          fail($sformatf("lane %0d: no REFpb in the release part of a count of %0d cycles", lane, pause_cycles));
      end
    end
  endtask

  // A run fills the workload's box, and each later run reads it once, waits
  // for a PAUSE and reads it again, so that the PAUSE follows the first lap
  // of the run as in the reference model. The pass after the PAUSE is
  // measured as pc_gbps is, over the whole pass, and the lowest over the
  // PAUSE lengths gives FIGURE pc_gbps_pause.
  localparam int PAUSE_INTERVALS [2] = '{0, 64};

  task automatic test_pause_rate();
    real   rate [2];
    real   gbps;
    real   lowest;
    string name;
    note($sformatf("passes after a PAUSE, REFI_PB %0d", grade.refi));
    default_settings();
    set_box(0, 0, 0, 15, 0, 3, 0, 63);
    cfg.seed          = 32'h5EE9_0E07;
    cfg.tsv_threshold = 1000;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_end());
    clear_faults();
    write_settings();
    run_checked(0);

    lowest = 0.0;
    foreach (PAUSE_INTERVALS[k]) begin
      note($sformatf("pass after a PAUSE of %0d intervals", PAUSE_INTERVALS[k]));
      new_program();
      put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
      put(1, instr_pause(PAUSE_INTERVALS[k] * grade.refi));
      put(2, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
      put(3, instr_end());
      write_settings();
      run_checked(0);
      check_refresh_run(grade.refi);
      for (int lane = 0; lane < 2; lane++) begin
        rate[lane] = read_rate(lane, 1, 1, 0);
        note($sformatf("lane %0d: %0.4f compared words per cycle over the pass after the PAUSE", lane, rate[lane]));
        report_gaps(lane, 0);
        report_gaps(lane, 1);
      end
      gbps = ((rate[0] < rate[1]) ? rate[0] : rate[1]) * 144.0 * 1.125;
      name = (PAUSE_INTERVALS[k] == 0) ? "pc_gbps_pause_0" :
                                         $sformatf("pc_gbps_pause_%0d_intervals", PAUSE_INTERVALS[k]);
      $display("FIGURE %s %0.2f", name, gbps);
      if (k == 0 || gbps < lowest)
        lowest = gbps;
    end
    $display("FIGURE pc_gbps_pause %0.2f", lowest);
  endtask

  // --------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic, and the first cycle after
  // --------------------------------------------------------------------------

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] old_seed;
    bit          slverr;
    bit          completed;
    power_up();
    clear_maps();

    // committed and streamed repairs that the resets must leave in place
    default_settings();
    set_box(0, 0, 0, 7, 0, 3, 0, 63);
    cfg.seed = 32'h5EED_0001;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_COL_STRIPES, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_COL_STRIPES, 1, OP_R0));
    put(2, instr_end());
    u_phy0.add_row_fault(0, 2, 1, bits_mask(17));
    u_phy1.add_row_fault(0, 6, 3, bits_mask(88));
    fuse_ready_mode = 1;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    write_settings();
    run_checked(0);
    wait_fuse_drained();
    clear_faults();

    // core reset with reads in flight; their data come back after it
    note("core reset in mid-traffic");
    u_phy0.latency = 200;
    u_phy1.latency = 200;
    start_run();
    wait_reads(0, 600);
    fork
      core_reset(200.0);
      begin
        #40;
        apb_access(0, REG_ID, '0, data, slverr, completed);
        if (!completed || !slverr || data !== '0)
          fail($sformatf("read during core reset: completed %0d PSLVERR %0d data %h", completed, slverr, data));
      end
    join

    // an access in the first pclk cycle after the core reset
    apb_access(0, REG_ID, '0, data, slverr, completed);
    if (!completed || (!slverr && data !== ID_VALUE) || (slverr && data !== '0))
      fail($sformatf("read of ID right after core reset: completed %0d PSLVERR %0d data %h", completed, slverr,
                     data));
    wait_idle(status);
    check_status(status, '0);
    check_read(REG_FUSE_ENABLE, 0, "FUSE_ENABLE after core reset");
    for (int lane = 0; lane < 2; lane++)
      check_read(lane_reg(lane, LANE_UNTAGGED), 0, $sformatf("UNTAGGED_%0d after the drain", lane));
    check_map_banks(0, 0, 0, 7);
    check_map_banks(1, 0, 0, 7);
    u_phy0.latency = 24;
    u_phy1.latency = 24;

    // a start in the first pclk cycle after a core reset
    write_settings();
    core_reset(120.0);
    u_phy0.clear_log();
    u_phy1.clear_log();
    apb_access(1, REG_CONTROL, CONTROL_START, data, slverr, completed);
    if (!completed || !slverr)
      fail($sformatf("start right after core reset: completed %0d PSLVERR %0d, expected PSLVERR", completed,
                     slverr));
    wait_idle(status);
    if (status[ST_DONE] || u_phy0.events.size() != 0 || u_phy1.events.size() != 0)
      fail("a start refused with PSLVERR ran anyway");

    // a whole run after the core resets
    write_settings();
    u_phy0.add_row_fault(0, 4, 0, bits_mask(5));
    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    run_checked(0);
    wait_fuse_drained();
    check_map_banks(0, 0, 0, 7);

    // presetn in the access phase of a write
    note("presetn during an APB write");
    apb_read(REG_SEED, old_seed);
    fork
      apb_access(1, REG_SEED, 32'hA5A5_0F0F, data, slverr, completed);
      begin
        wait (apb_penable === 1'b1);
        #3;
        apb_reset(60.0);
      end
    join
    if (completed)
      fail("the write cut by presetn completed");

    // an access in the first pclk cycle after presetn
    apb_access(0, REG_SEED, '0, data, slverr, completed);
    if (!completed || slverr || (data !== old_seed && data !== 32'hA5A5_0F0F))
      fail($sformatf("read of SEED right after presetn: completed %0d PSLVERR %0d data %h (old %h)", completed,
                     slverr, data, old_seed));
    apb_write(REG_SEED, cfg.seed);

    // a start in the first pclk cycle after presetn, then presetn in mid-run
    apb_reset(60.0);
    start_run();
    wait_reads(0, 300);
    fork
      apb_access(0, REG_STATUS, '0, data, slverr, completed);
      begin
        wait (apb_penable === 1'b1);
        #3;
        apb_reset(60.0);
      end
    join
    finish_checked(0);
    wait_fuse_drained();

    // core reset in the access phase of a read
    note("core reset during an APB read");
    fork
      apb_access(0, lane_reg(1, LANE_COMPARED), '0, data, slverr, completed);
      begin
        wait (apb_penable === 1'b1);
        #1;
        core_reset(120.0);
      end
    join
    if (!completed || (!slverr && data !== exp_compared[1]))
      fail($sformatf("read cut by core reset: completed %0d PSLVERR %0d data %h", completed, slverr, data));
    wait_idle(status);
    check_map_banks(0, 0, 0, 7);
    check_map_banks(1, 0, 0, 7);
    write_settings();
    clear_faults();
    run_checked(1);
    test_reset_fields();
    rebuild_status_sweep();
  endtask

  // STATUS is read from the sixth pclk cycle after a core reset of minimum
  // length until busy falls, over maps with committed entries only. Each
  // reset starts with pclk at the same phase against clk_core, so the reads
  // sample the same core cycles every time, and the release moves one
  // clk_core period later from one reset to the next. Over as many resets
  // as the widest gap between two reads has core cycles, some read samples
  // each core cycle around the end of the drain and the rebuild.
  task automatic rebuild_status_sweep();
    logic [31:0] data;
    bit          slverr;
    bit          completed;
    real         last_ns;
    real         widest_ns;
    real         phase;
    real         stretch;
    real         base_ns;
    real         reads_ns;
    int          steps;
    int          busy_reads;
    int          first_busy_reads;
    int          changes;

    widest_ns = 0.0;
    last_ns   = -1.0;
    for (int i = 0; i < 6; i++) begin
      apb_access(0, REG_STATUS, '0, data, slverr, completed);
      if (last_ns >= 0.0 && $realtime - last_ns > widest_ns)
        widest_ns = $realtime - last_ns;
      last_ns = $realtime;
    end
    steps = int'($ceil(widest_ns / period_ns)) + 2;
    note($sformatf("STATUS through the end of the rebuild, %0d core resets one period apart, reads %0.1f ns apart",
                   steps, widest_ns));

    first_busy_reads = -1;
    changes          = 0;
    for (int k = 0; k < steps; k++) begin
      // pclk rises 0.4 periods after a clk_core edge at base_ns
      @(negedge pclk);
      #1.0;
      phase = ($realtime + 14.0 - (0.5 + half_ns)) / period_ns;
      phase = phase - $floor(phase);
      stretch = (0.4 - phase) * period_ns;
      if (stretch < 0.0)
        stretch += period_ns;
      pclk_stretch_ns = stretch;
      @(posedge pclk);
      @(posedge pclk);
      base_ns = $realtime;

      #(1.0 + k * period_ns);
      core_reset(CORE_RESET_MIN_NS);
      reads_ns = base_ns + 1.0 + (steps - 1) * period_ns + CORE_RESET_MIN_NS + 60.0;
      #(reads_ns - $realtime);

      busy_reads = 0;
      forever begin
        apb_access(0, REG_STATUS, '0, data, slverr, completed);
        if (!completed || slverr) begin
          fail($sformatf("STATUS read %0.1f ns after a core reset: completed %0d PSLVERR %0d", $realtime - base_ns,
                         completed, slverr));
          break;
        end
        if (data[ST_BUSY] === 1'b0)
          break;
        busy_reads++;
        if (busy_reads > 100) begin
          fail($sformatf("block still busy after %0d STATUS reads, STATUS %h", busy_reads, data));
          break;
        end
      end
      if (first_busy_reads >= 0 && busy_reads != first_busy_reads)
        changes++;
      if (first_busy_reads < 0)
        first_busy_reads = busy_reads;
    end
    if (changes == 0)
      fail("the end of the rebuild did not move past a STATUS read in the sweep");
    check_map_banks(0, 0, 0, 7);
    check_map_banks(1, 0, 0, 7);
  endtask

  // a refused start, so that bad_refresh is set before each reset
  task automatic set_bad_refresh();
    apb_write(REG_REFRESH, refresh_value(40, grade.trfc, 40));
    prepare_expected();
    u_phy0.clear_log();
    u_phy1.clear_log();
    lanes_idle();
    apb_write(REG_CONTROL, CONTROL_START);
    watch_refused("tRREFD equal to REFI_PB");
  endtask

  // tRREFD and bad_refresh set before each reset, and REVISION, read or
  // written in the reset and in the first pclk cycle after it
  task automatic test_reset_fields();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] spaced;
    logic [31:0] other;
    bit          slverr;
    bit          completed;
    spaced = refresh_value(63, grade.trfc, grade.refi);
    other  = refresh_value(21, grade.trfc, grade.refi);

    note("tRREFD, bad_refresh and REVISION across a core reset");
    set_bad_refresh();
    apb_write(REG_REFRESH, spaced);
    check_read(REG_REFRESH, spaced, "REFRESH with tRREFD 63");
    fork
      core_reset(200.0);
      begin
        #40;
        apb_access(0, REG_REVISION, '0, data, slverr, completed);
        if (!completed || !slverr || data !== '0)
          fail($sformatf("REVISION read during core reset: completed %0d PSLVERR %0d data %h", completed, slverr,
                         data));
        apb_access(1, REG_REFRESH, other, data, slverr, completed);
        if (!completed || !slverr)
          fail($sformatf("REFRESH write during core reset: completed %0d PSLVERR %0d", completed, slverr));
      end
    join
    apb_access(0, REG_STATUS, '0, data, slverr, completed);
    if (!completed || (slverr && data !== '0) || (!slverr && (data[ST_BAD_REFRESH] !== 1'b0 || data[ST_DONE] !== 1'b0)))
      fail($sformatf("STATUS read right after core reset: completed %0d PSLVERR %0d data %h", completed, slverr, data));
    apb_access(1, REG_REFRESH, other, data, slverr, completed);
    if (!completed || !slverr)
      fail($sformatf("REFRESH write right after core reset: completed %0d PSLVERR %0d, expected PSLVERR", completed,
                     slverr));
    apb_access(0, REG_REVISION, '0, data, slverr, completed);
    if (!completed || (slverr && data !== '0) || (!slverr && data !== REVISION_VALUE))
      fail($sformatf("REVISION read right after core reset: completed %0d PSLVERR %0d data %h", completed, slverr,
                     data));
    wait_idle(status);
    check_status(status, '0, STATUS_MASK);
    check_read(REG_REFRESH, RESET_REFRESH, "REFRESH after core reset");
    check_read(REG_REVISION, REVISION_VALUE, "REVISION after core reset");

    note("tRREFD, bad_refresh and REVISION across an APB reset");
    set_bad_refresh();
    apb_write(REG_REFRESH, spaced);
    fork
      apb_access(1, REG_REFRESH, other, data, slverr, completed);
      begin
        wait (apb_penable === 1'b1);
        #3;
        apb_reset(60.0);
      end
    join
    apb_access(0, REG_REFRESH, '0, data, slverr, completed);
    if (!completed || slverr || (data !== spaced && data !== other))
      fail($sformatf("REFRESH read right after presetn: completed %0d PSLVERR %0d data %h (before %h)", completed,
                     slverr, data, spaced));
    apb_reset(60.0);
    apb_access(0, REG_REVISION, '0, data, slverr, completed);
    if (!completed || slverr || data !== REVISION_VALUE)
      fail($sformatf("REVISION read right after presetn: completed %0d PSLVERR %0d data %h", completed, slverr, data));
    apb_reset(60.0);
    apb_access(0, REG_STATUS, '0, data, slverr, completed);
    if (!completed || slverr || (data & STATUS_MASK) !== ((1 << ST_DONE) | (1 << ST_BAD_REFRESH)))
      fail($sformatf("STATUS read right after presetn: completed %0d PSLVERR %0d data %h", completed, slverr, data));
    apb_reset(60.0);
    apb_access(1, REG_REFRESH, other, data, slverr, completed);
    if (!completed || slverr)
      fail($sformatf("REFRESH write right after presetn: completed %0d PSLVERR %0d", completed, slverr));
    check_read(REG_REFRESH, other, "REFRESH written right after presetn");
    apb_write(REG_REFRESH, cfg.refresh);
  endtask

  // --------------------------------------------------------------------------
  // reset_min: minimum reset lengths, alone and together, in every cycle of
  // an APB transfer and of a FIFO crossing
  // --------------------------------------------------------------------------

  task automatic test_reset_min();
    logic [31:0] status;
    logic [31:0] data;
    bit          slverr;
    bit          completed;

    // both resets from the simulator's start state, at their minimum with
    // every clock running (pclk has its first edge at 7.3 ns)
    fork
      begin
        #(7.3 + CORE_RESET_MIN_NS - $realtime);
        rst_core_n = 1'b1;
      end
      begin
        #(7.3 + APB_RESET_MIN_NS - $realtime);
        presetn = 1'b1;
      end
    join
    u_phy0.checking = 1;
    u_phy1.checking = 1;
    wait_idle(status);
    clear_maps();
    check_works("both resets at minimum length from the start state");

    core_reset(CORE_RESET_MIN_NS);
    wait_idle(status);
    check_works("a core reset at minimum length");

    apb_reset(APB_RESET_MIN_NS);
    check_works("an APB reset at minimum length");

    fork
      core_reset(CORE_RESET_MIN_NS);
      apb_reset(APB_RESET_MIN_NS);
    join
    wait_idle(status);
    check_works("both resets at minimum length together");

    // each pclk cycle of a write, from its setup phase on
    for (int k = 0; k < 6; k++) begin
      fork
        apb_access(1, REG_SEED, 32'h1000 + k, data, slverr, completed);
        begin
          wait (apb_psel === 1'b1);
          #(10.0 * k + 2.0);
          apb_reset(APB_RESET_MIN_NS);
        end
      join
      check_works($sformatf("an APB reset in cycle %0d of a write", k));
    end

    // Each pclk cycle of a write from its access phase on, with presetn
    // falling 1 ns ahead of a pclk edge, which that edge already counts.
    // The response crossing back is then taken by the pclk side while the
    // core side clears its toggle.
    for (int k = 0; k < 6; k++) begin
      fork
        apb_access(1, REG_SEED, 32'h3000 + k, data, slverr, completed);
        begin
          @(posedge apb_penable);
          #(10.0 * k + 4.0);
          apb_reset(APB_RESET_MIN_NS);
        end
      join
      apb_write(REG_SEED, 32'h4000 + k);
      check_read(REG_SEED, 32'h4000 + k, "SEED after an APB reset");
    end
    for (int k = 0; k < 6; k++) begin
      fork
        apb_access(1, REG_SEED, 32'h2000 + k, data, slverr, completed);
        begin
          wait (apb_psel === 1'b1);
          #(10.0 * k + 2.0);
          core_reset(CORE_RESET_MIN_NS);
        end
      join
      wait_idle(status);
      apb_read(REG_SEED, data);
      if (data !== 32'h2000 + k && data !== RESET_SEED)
        fail($sformatf("SEED is %h after a write around a core reset", data));
      check_works($sformatf("a core reset in cycle %0d of a write", k));
    end

    // each core cycle of a word's way through the receive FIFO
    for (int k = 0; k < 7; k++) begin
      u_phy0.latency = 24;
      start_run();
      while (u_phy0.words_returned < 5)
        @(posedge rclk0);
      #(k * period_ns + 0.1);
      core_reset(CORE_RESET_MIN_NS);
      wait_idle(status);
      check_works($sformatf("a core reset %0d cycles into a FIFO crossing", k));
    end
  endtask

  // --------------------------------------------------------------------------
  // log_overflow: more failing rows than the log holds, then a row queue
  // overflow
  // --------------------------------------------------------------------------

  task automatic test_log_overflow();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] want;
    logic [31:0] mask;
    power_up();
    exempt_fields = 1 << FIELD_TRRD;
    run_case("log_overflow", 4);
    if (exp_failing[0] <= 512 || exp_failing[1] <= 512)
      fail("the scenario does not fill the log of both lanes");

    // every word of a row-fast sweep fails, a new row each access
    note("row queue overflow");
    clear_faults();
    clear_maps();
    default_settings();
    set_box(0, 0, 0, 15, 0, 7, 0, 1);
    cfg.tsv_threshold = 32'hFFFF;
    cfg.timing1       = {10'b0, 6'd1, 2'b0, 6'(grade.twtr), 2'b0, 6'(grade.trtw)};
    cfg.refresh       = {6'b0, 10'(grade.trfc), 16'd0};
    exempt_fields     = 1 << FIELD_TRRD;
    new_program();
    put(0, instr_march(DIR_UP, ROW_FAST, BG_SOLID, 1, OP_W0));
    put(1, instr_march(DIR_UP, ROW_FAST, BG_SOLID, 1, OP_R0));
    put(2, instr_end());
    u_phy0.add_dead_pin(5, 2);
    apb_write(REG_FUSE_ENABLE, 32'h0);
    write_settings();
    start_run();
    wait_run_done(status);
    predict(1);
    want = expected_status(1, 1 << ST_REPAIR_INCOMPLETE0);
    mask = STATUS_RESULT_MASK & ~(32'(1) << ST_SPARE_EXHAUSTED0);
    check_status(status, want, mask);
    for (int lane = 0; lane < 2; lane++) begin
      check_read(lane_reg(lane, LANE_COMPARED), exp_compared[lane], $sformatf("COMPARED_%0d", lane));
      check_read(lane_reg(lane, LANE_FAILING), exp_failing[lane], $sformatf("FAILING_%0d", lane));
      check_read(lane_reg(lane, LANE_RECORDS), exp_failing[lane], $sformatf("RECORDS_%0d", lane));
      check_read(lane_reg(lane, LANE_UNLOGGED), 0, $sformatf("UNLOGGED_%0d", lane));
    end
    check_records(0, 0, 4);
    check_records(0, 252, 4);

    // the allocations that got through: each bank's spares in order, rows
    // of the box, no row twice
    for (int e = 0; e < 256; e++)
      if (map_new[0][e]) begin
        map_valid[0][e] = 0;
        map_new[0][e]   = 0;
      end
    for (int b = 0; b < 16; b++) begin
      bit ended;
      ended = 0;
      for (int k = 0; k < 4; k++) begin
        apb_read(map_reg(0, 4 * b + k), data);
        if (!data[30]) begin
          ended = 1;
          continue;
        end
        if (ended || !data[29] || data[15:0] > 7)
          fail($sformatf("MAP_0[%0d] is %h after the overflow run", 4 * b + k, data));
        for (int j = 0; j < k; j++)
          if (map_valid[0][4 * b + j] && map_row[0][4 * b + j] == data[15:0])
            fail($sformatf("row %0d of bank %0d holds two spares", data[15:0], b));
        map_valid[0][4 * b + k]     = 1;
        map_committed[0][4 * b + k] = 1;
        map_sent[0][4 * b + k]      = data[28];
        map_row[0][4 * b + k]       = data[15:0];
      end
    end
    check_map_banks(1, 0, 0, 15);
    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    wait_fuse_drained();
  endtask

  // --------------------------------------------------------------------------
  // selftest_reset: core resets inside the self-test march
  // --------------------------------------------------------------------------

  task automatic load_selftest_reset_faults(bit second);
    clear_faults();
    u_phy0.add_row_fault(0, 3, 1, bits_mask(12));
    u_phy0.add_row_fault(0, 7, 0, bits_mask(60));
    u_phy0.add_row_fault(0, 7, 2, bits_mask(61));
    u_phy1.add_row_fault(0, 3, 0, bits_mask(130));
    if (second) begin
      u_phy0.add_row_fault(0, 7, 3, bits_mask(62));
      u_phy1.add_row_fault(0, 3, 2, bits_mask(131));
    end
  endtask

  task automatic test_selftest_reset();
    logic [31:0] status;
    real         start_ns;
    real         selftest_ns;
    real         fractions [6] = '{0.02, 0.15, 0.35, 0.55, 0.75, 0.95};
    power_up();
    clear_maps();
    default_settings();
    set_box(0, 0, 0, 7, 0, 3, 0, 15);
    cfg.seed          = 32'h0D15_EA5E;
    cfg.tsv_threshold = 32'hFFFF;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(2, instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 1, OP_W1));
    put(3, instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 1, OP_R1));
    put(4, instr_end());
    load_selftest_reset_faults(0);
    fuse_ready_mode = 1;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    write_settings();
    run_checked(1);
    wait_fuse_drained();
    check_map_banks(0, 0, 0, 7);
    check_map_banks(1, 0, 0, 7);

    // length of the self-test, from a clean run
    clear_faults();
    start_run();
    start_ns = $realtime;
    do begin
      apb_read(REG_STATUS, status);
    end while (status[ST_SELFTEST] && $realtime - start_ns < 50_000.0);
    selftest_ns = $realtime - start_ns;
    note($sformatf("self-test takes about %0.0f ns", selftest_ns));
    finish_checked(1);

    foreach (fractions[i]) begin
      note($sformatf("core reset at %0.0f%% of the self-test", 100.0 * fractions[i]));
      start_run();
      #(fractions[i] * selftest_ns);
      core_reset(100.0);
      wait_idle(status);
      check_map_banks(0, 0, 3, 3);
      check_map_banks(0, 0, 7, 7);
      check_map_banks(1, 0, 3, 3);
      for (int w = 0; w < 5; w++)
        check_read(program_reg(w), {5'b0, prog.words[w]}, $sformatf("PROGRAM[%0d] after the reset", w));
      write_settings();
    end

    // the program again: old rows stay, a new row of a used bank gets the
    // next spare
    load_selftest_reset_faults(1);
    apb_write(REG_FUSE_ENABLE, 32'h1);
    run_checked(1);
    if (!(map_valid[0][4 * 7 + 2] && map_row[0][4 * 7 + 2] == 3 && map_valid[1][4 * 3 + 1] &&
          map_row[1][4 * 3 + 1] == 2))
      fail("bench model did not give the new rows the next spares");
    wait_fuse_drained();
    check_map_banks(0, 0, 0, 7);
    check_map_banks(1, 0, 0, 7);
  endtask

  // --------------------------------------------------------------------------
  // fuse_reset: repairs across core resets and self-test
  // --------------------------------------------------------------------------

  task automatic test_fuse_reset();
    logic [31:0] status;
    power_up();
    clear_maps();
    default_settings();
    set_box(0, 0, 0, 7, 0, 1, 0, 15);
    cfg.seed = 32'hF00D_CAFE;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_CHECKERBOARD, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_CHECKERBOARD, 1, OP_R0));
    put(2, instr_end());
    u_phy0.add_row_fault(0, 1, 0, bits_mask(1));
    u_phy0.add_row_fault(0, 2, 1, bits_mask(2));
    u_phy0.add_row_fault(0, 4, 0, bits_mask(3));
    u_phy1.add_row_fault(0, 3, 1, bits_mask(4));
    u_phy1.add_row_fault(0, 5, 0, bits_mask(5));
    u_phy1.add_row_fault(0, 6, 1, bits_mask(6));

    // nothing is sent before FUSE_ENABLE, even with fuse_ready high
    fuse_ready_mode = 1;
    write_settings();
    run_checked(1);
    #2000;
    process_fuse();
    if (repairs_received != 0)
      fail("repairs streamed before FUSE_ENABLE was set");

    // core reset while a record waits on fuse_ready
    note("core reset with repairs pending");
    fuse_ready_mode = 0;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    wait_fuse_valid();
    repeat (20) @(posedge clk_core);
    #0.1;
    core_reset(100.0);
    wait_idle(status);
    check_read(REG_FUSE_ENABLE, 0, "FUSE_ENABLE after core reset");

    // core reset k cycles after a single handshake
    for (int k = 0; k < 4; k++) begin
      note($sformatf("core reset %0d cycles after a handshake", k));
      fuse_ready_mode = 0;
      apb_write(REG_FUSE_ENABLE, 32'h1);
      wait_fuse_valid();
      fuse_ready_mode = 3;
      @(posedge clk_core);
      repeat (k) @(posedge clk_core);
      #0.1;
      core_reset(100.0);
      wait_idle(status);
    end
    process_fuse();
    if (repairs_received != 4)
      fail($sformatf("%0d repairs taken by single handshakes, expected 4", repairs_received));

    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    wait_fuse_drained();
    if (repairs_received != 6)
      fail($sformatf("%0d repair records, expected each of 6 exactly once", repairs_received));
    check_map_banks(0, 0, 0, 7);
    check_map_banks(1, 0, 0, 7);

    // a run started while the streamer waits on fuse_ready
    note("start while a repair waits on fuse_ready");
    write_settings();
    apb_write(REG_FUSE_ENABLE, 32'h0);
    u_phy0.add_row_fault(0, 0, 1, bits_mask(7));
    u_phy1.add_row_fault(0, 7, 0, bits_mask(8));
    run_checked(1);
    fuse_ready_mode = 0;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    wait_fuse_valid();
    u_phy0.add_row_fault(0, 6, 0, bits_mask(9));
    u_phy1.add_row_fault(0, 1, 1, bits_mask(10));
    start_run();
    #3000;
    fuse_ready_mode = 2;
    finish_checked(1);
    check_read(REG_SELFTEST_RESULT, 0, "SELFTEST_RESULT after a start during streaming");
    wait_fuse_drained();
    if (repairs_received != 10)
      fail($sformatf("%0d repair records, expected 10", repairs_received));
    check_map_banks(0, 0, 0, 7);
    check_map_banks(1, 0, 0, 7);

    // Records held back with FUSE_ENABLE at 0, then sent while the next
    // run allocates spares in the same map. Each streamer access delays a
    // row, and every row still gets its spare.
    note("allocation while the streamer scans the map");
    apb_write(REG_FUSE_ENABLE, 32'h0);
    fuse_ready_mode = 1;
    set_box(1, 1, 0, 7, 0, 0, 0, 7);
    clear_faults();
    for (int b = 0; b < 8; b++)
      u_phy0.add_cell_fault(make_address(1, b, 0, b), b + 20, 2);
    u_phy1.add_cell_fault(make_address(1, 3, 0, 2), 11, 2);
    write_settings();
    run_checked(1);

    set_box(0, 0, 8, 15, 0, 1, 0, 15);
    clear_faults();
    for (int b = 8; b < 16; b++)
      u_phy0.add_cell_fault(make_address(0, b, 0, b - 5), b + 30, 2);
    u_phy0.add_cell_fault(make_address(0, 8, 1, 5), 60, 2);
    u_phy0.add_cell_fault(make_address(0, 9, 1, 6), 61, 2);
    u_phy1.add_cell_fault(make_address(0, 12, 1, 4), 12, 2);
    write_settings();
    start_run();
    while (u_phy0.events.size() < 150)
      @(posedge clk_core);
    apb_write(REG_FUSE_ENABLE, 32'h1);
    finish_checked(1);
    wait_fuse_drained();
    if (repairs_received != 30)
      fail($sformatf("%0d repair records, expected 30", repairs_received));
    check_map_banks(0, 0, 8, 15);
    check_map_banks(0, 1, 0, 7);
    check_map_banks(1, 0, 12, 12);
    check_map_banks(1, 1, 3, 3);
    last_entry_disable();
    reset_at_handshake(0);
    reset_at_handshake(1);
  endtask

  // rst_core_n falls 100 ps before the clk_core edge at which the fuse
  // controller takes an offered record, or with early = 1 one cycle before
  // that, with fuse_ready first high at the second edge of the reset. Each
  // case commits three repairs in map 0 and one in map 1 of its own SID.
  task automatic reset_at_handshake(bit early);
    logic [31:0] status;
    logic [31:0] record;
    logic [31:0] entry;
    int          sid;
    int          taken_before;
    int          repairs_before;
    int          copies;

    sid = early ? 1 : 2;
    if (early)
      note("core reset one cycle and 100 ps before the edge at which the fuse controller takes a record");
    else
      note("core reset 100 ps before the edge at which the fuse controller takes a record");
    apb_write(REG_FUSE_ENABLE, 32'h0);
    default_settings();
    set_box(sid, sid, 0, 7, 2, 3, 0, 15);
    cfg.seed = 32'h0F05_E000 + sid;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_ROW_STRIPES, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_ROW_STRIPES, 1, OP_R0));
    put(2, instr_end());
    clear_faults();
    u_phy0.add_row_fault(sid, 3, 2, bits_mask(21));
    u_phy0.add_row_fault(sid, 5, 3, bits_mask(22));
    u_phy0.add_row_fault(sid, 6, 2, bits_mask(23));
    u_phy1.add_row_fault(sid, 4, 3, bits_mask(24));
    fuse_ready_mode = 0;
    write_settings();
    run_checked(1);
    process_fuse();
    repairs_before = repairs_received;
    taken_before   = fuse_log.size();

    // the offer waits on fuse_ready, then the controller raises it
    apb_write(REG_FUSE_ENABLE, 32'h1);
    wait_fuse_valid();
    record = fuse_data;
    if (early) begin
      #(period_ns - 0.1);
      fork
        core_reset(CORE_RESET_MIN_NS);
        fuse_ready_mode = 3;
      join
    end else begin
      fuse_ready_mode = 1;
      #(period_ns - 0.1);
      core_reset(CORE_RESET_MIN_NS);
    end
    fuse_ready_mode = 0;
    wait_idle(status);
    process_fuse();

    copies = 0;
    for (int i = taken_before; i < fuse_log.size(); i++)
      if (fuse_log[i] === record)
        copies++;
    note($sformatf("record %h taken %0d times at the reset", record, copies));
    if (!early && copies != 1)
      fail($sformatf("record %h offered as the core reset fell taken %0d times, expected once", record, copies));
    apb_read(map_reg(int'(record[24]), int'(record[23:16])), entry);
    if (entry[28] !== 1'(copies > 0))
      fail($sformatf("MAP_%0d[%0d] reads %h after the core reset, the record was taken %0d times", record[24],
                     record[23:16], entry, copies));
    check_map_banks(0, sid, 0, 7);
    check_map_banks(1, sid, 0, 7);

    // every other record once, that one never again
    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    wait_fuse_drained();
    copies = 0;
    for (int i = taken_before; i < fuse_log.size(); i++)
      if (fuse_log[i] === record)
        copies++;
    if (copies != 1)
      fail($sformatf("record %h sent %0d times across the core reset, expected once", record, copies));
    if (repairs_received - repairs_before != 4)
      fail($sformatf("%0d repair records across the core reset, expected each of 4 once",
                     repairs_received - repairs_before));
    check_map_banks(0, sid, 0, 7);
    check_map_banks(1, sid, 0, 7);
  endtask

  // Lane 1's entry 255 (SID 3, bank 15, spare 3) is the last that the
  // streamer reads. Its read begins four cycles after the handshake of entry
  // 254, and FUSE_ENABLE falls five core cycles after the first core edge
  // that follows the access phase of its write, so the handshake is timed
  // from that edge to drop FUSE_ENABLE in the read. Lane 0 stays disabled,
  // so that one walk starts the scan and no second scan is pending. The map
  // read before it leaves an empty entry in the map's read register, as a
  // scan over sent entries would.
  task automatic last_entry_disable();
    logic [31:0] data;
    note("FUSE_ENABLE cleared while lane 1's entry 255 is read");
    apb_write(REG_FUSE_ENABLE, 32'h0);
    cfg.run_config = 32'h2;
    set_box(3, 3, 15, 15, 0, 3, 0, 1);
    clear_faults();
    for (int r = 0; r < 4; r++)
      u_phy1.add_cell_fault(make_address(3, 15, r, 1), 40 + r, 2);
    write_settings();
    run_checked(1);

    fuse_ready_mode = 0;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    for (int e = 252; e < 254; e++) begin
      wait_fuse_valid();
      if (fuse_data !== {8'h81, 8'(e), 16'(e - 252)})
        fail($sformatf("repair record %h offered, expected lane 1 entry %0d", fuse_data, e));
      fuse_ready_mode = 3;
      repeat (2) @(posedge clk_core);
    end
    wait_fuse_valid();
    apb_read(map_reg(1, 0), data);
    fork
      apb_write(REG_FUSE_ENABLE, 32'h0);
      begin
        @(posedge apb_penable);
        @(posedge pclk);
        @(posedge clk_core);
        fuse_ready_mode = 3;
      end
    join
    repeat (40) @(posedge clk_core);
    if (fuse_valid !== 1'b0)
      fail($sformatf("record %h offered after FUSE_ENABLE fell in the read of entry 255", fuse_data));
    process_fuse();
    if (repairs_received != 33)
      fail($sformatf("%0d repair records before entry 255, expected 33", repairs_received));

    // the entry is read again once FUSE_ENABLE is set, with no new walk
    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    wait_fuse_drained();
    if (repairs_received != 34)
      fail($sformatf("%0d repair records, expected 34", repairs_received));
    check_map_banks(1, 3, 15, 15);
  endtask

  // --------------------------------------------------------------------------
  // lost_read: a read the PHY never returns, and reads returned after a
  // core reset
  // --------------------------------------------------------------------------

  task automatic test_lost_read();
    logic [31:0] status;
    logic [31:0] want;
    logic [31:0] mask;
    int          repairs_before;
    power_up();
    clear_maps();
    default_settings();
    set_box(0, 0, 0, 3, 0, 3, 0, 31);
    cfg.seed         = 32'h7E57_0001;
    cfg.read_timeout = 200;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(2, instr_end());
    u_phy0.add_row_fault(0, 1, 0, bits_mask(33));
    u_phy1.add_row_fault(0, 2, 2, bits_mask(34));
    for (int r = 0; r < 4; r++)
      u_phy1.add_cell_fault(make_address(0, 3, r, 5 + r), 60 + r, 2);
    fuse_ready_mode = 1;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    write_settings();
    run_checked(1);
    wait_fuse_drained();
    repairs_before = repairs_received;

    // read 300 of lane 0 is lost; both lanes have new failing rows before it
    note("a lost read");
    u_phy0.add_row_fault(0, 3, 0, bits_mask(35));
    u_phy1.add_row_fault(0, 0, 1, bits_mask(36));
    u_phy0.drop_read = 300;
    start_run();
    wait_run_done(status);
    predict(0);
    want = (1 << ST_DONE) | (1 << ST_READ_LOST) | (1 << ST_DISCARDED0) | (1 << ST_DISCARDED1);
    mask = (1 << ST_BUSY) | (1 << ST_DONE) | (1 << ST_SELFTEST_FAIL) | (1 << ST_READ_LOST) |
           (1 << ST_BAD_INSTRUCTION) | (1 << ST_ABORTED) | (1 << ST_DISCARDED0) | (1 << ST_DISCARDED1);
    check_status(status, want, mask);
    for (int lane = 0; lane < 2; lane++)
      close_run_model(lane, 0);
    check_map_banks(0, 0, 0, 3);
    check_map_banks(1, 0, 0, 3);
    #2000;
    process_fuse();
    if (repairs_received != repairs_before)
      fail("a repair of the run with the lost read was streamed");
    u_phy0.drop_read = -1;

    // core reset with reads in flight whose data return inside the drain
    note("reads returned after a core reset");
    clear_faults();
    u_phy0.latency = 200;
    u_phy1.latency = 200;
    cfg.read_timeout = RESET_READ_TIMEOUT;
    write_settings();
    start_run();
    wait_reads(0, 100);
    core_reset(100.0);
    wait_idle(status);
    while (u_phy0.returns.size() > 0 || u_phy1.returns.size() > 0)
      @(posedge clk_core);
    #100;
    for (int lane = 0; lane < 2; lane++)
      check_read(lane_reg(lane, LANE_UNTAGGED), 0, $sformatf("UNTAGGED_%0d after the drain", lane));

    // a word with no read behind it, in a pause with no reads in flight
    note("an untagged word");
    u_phy0.latency = 24;
    u_phy1.latency = 24;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(2, instr_pause(2000));
    put(3, instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(4, instr_end());
    u_phy0.add_row_fault(0, 2, 3, bits_mask(100));
    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    write_settings();
    start_run();
    while (u_phy0.events.size() < 1024 || u_phy0.words_returned < 512)
      @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    u_phy0.inject_spurious();
    finish_checked(1, '0, STATUS_RESULT_MASK, 0, 1);
    wait_fuse_drained();
    check_map_banks(0, 0, 0, 3);
    late_words();
  endtask

  // The only read of a run returns a few cycles after its timeout, in steps
  // of one cycle, so that its word leaves the FIFO just before or just after
  // the run's end. Its row is new in a bank whose spares lane 1 has used up.
  task automatic late_words();
    logic [31:0] status;
    int          compared;
    int          compared_runs [2];
    int          untagged_runs [2];
    string       outcome [2];
    note("words returned around the end of a read_lost run");
    set_box(0, 0, 3, 3, 5, 5, 0, 0);
    cfg.read_timeout = 40;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(2, instr_end());
    clear_faults();
    u_phy0.add_cell_fault(make_address(0, 3, 5, 0), 7, 2);
    u_phy1.add_cell_fault(make_address(0, 3, 5, 0), 9, 2);
    write_settings();
    for (int lane = 0; lane < 2; lane++) begin
      compared_runs[lane] = 0;
      untagged_runs[lane] = 0;
    end
    for (int late = 35; late <= 38; late++) begin
      u_phy0.latency = late;
      u_phy1.latency = late;
      start_run();
      wait_run_done(status);
      check_status(status, (1 << ST_DONE) | (1 << ST_READ_LOST) | (1 << ST_DISCARDED0) | (1 << ST_DISCARDED1),
                   (1 << ST_DONE) | (1 << ST_READ_LOST) | (1 << ST_DISCARDED0) | (1 << ST_DISCARDED1));
      for (int lane = 0; lane < 2; lane++) begin
        apb_read(lane_reg(lane, LANE_COMPARED), compared);
        outcome[lane] = (compared == 1) ? "compared" : "dropped";
        if (compared == 1) begin
          compared_runs[lane]++;
          check_read(lane_reg(lane, LANE_FAILING), 1, $sformatf("FAILING_%0d of a late compared word", lane));
          check_read(lane_reg(lane, LANE_UNTAGGED), 0, $sformatf("UNTAGGED_%0d of a late compared word", lane));
          check_record(lane, 0, make_address(0, 3, 5, 0), (lane == 0) ? 36'(1) << 7 : 36'(1) << 9);
          check_read(lane_reg(lane, LANE_EXHAUSTED), lane, $sformatf("EXHAUSTED_%0d of a late compared word", lane));
          if (status[ST_SPARE_EXHAUSTED0 + lane] !== 1'(lane))
            fail($sformatf("spare_exhausted_%0d is %b after a late compared word", lane,
                           status[ST_SPARE_EXHAUSTED0 + lane]));
        end else begin
          untagged_runs[lane]++;
          check_read(lane_reg(lane, LANE_COMPARED), 0, $sformatf("COMPARED_%0d of a late word", lane));
          check_read(lane_reg(lane, LANE_FAILING), 0, $sformatf("FAILING_%0d of a late untagged word", lane));
          check_read(lane_reg(lane, LANE_UNTAGGED), 1, $sformatf("UNTAGGED_%0d of a late untagged word", lane));
          check_read(lane_reg(lane, LANE_EXHAUSTED), 0, $sformatf("EXHAUSTED_%0d of a late untagged word", lane));
          if (status[ST_SPARE_EXHAUSTED0 + lane] !== 1'b0)
            fail($sformatf("spare_exhausted_%0d set by a late untagged word", lane));
        end
      end
      note($sformatf("read latency %0d cycles: late word %s on lane 0, %s on lane 1", late, outcome[0],
                     outcome[1]));
    end
    for (int lane = 0; lane < 2; lane++)
      note($sformatf("lane %0d: late words compared in %0d runs and dropped in %0d", lane, compared_runs[lane],
                     untagged_runs[lane]));
    for (int lane = 0; lane < 2; lane++)
      if (compared_runs[lane] == 0 || untagged_runs[lane] == 0)
        fail($sformatf("lane %0d: late words compared in %0d runs and dropped in %0d, the end of the run was missed",
                       lane, compared_runs[lane], untagged_runs[lane]));
    u_phy0.latency = 24;
    u_phy1.latency = 24;
    check_map_banks(0, 0, 3, 3);
    check_map_banks(1, 0, 3, 3);
  endtask

  // --------------------------------------------------------------------------
  // rclk phases: read-back runs across the rclk phase, part of lost_read
  // --------------------------------------------------------------------------

  task automatic test_rclk_phase();
    real phase [2];
    power_up();
    clear_maps();
    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    for (int step = 0; step < 8; step++) begin
      phase[0] = period_ns * step / 8.0;
      phase[1] = period_ns * ((step * 3) % 8) / 8.0 + 0.03;
      set_rclk_phase(0, phase[0]);
      set_rclk_phase(1, phase[1]);
      u_phy0.latency = 16 + 4 * step;
      u_phy1.latency = 44 - 3 * step;
      note($sformatf("rclk0 at %0.3f ns, rclk1 at %0.3f ns, latency %0d and %0d", phase[0], phase[1],
                     u_phy0.latency, u_phy1.latency));
      default_settings();
      set_box(0, 0, 0, 3, step, step, 0, 63);
      cfg.seed = 32'h1234_0000 + step;
      new_program();
      put(0, instr_march(DIR_UP, COLUMN_FAST, 3'(step % 5), 1, OP_W0));
      put(1, instr_march(DIR_UP, COLUMN_FAST, 3'(step % 5), 1, OP_R0));
      put(2, instr_end());
      clear_faults();
      u_phy0.add_cell_fault(make_address(0, step % 4, step, 5 * step), (11 * step) % 144, 2);
      u_phy1.add_cell_fault(make_address(0, (step + 1) % 4, step, 63 - step), (13 * step + 7) % 144, 2);
      write_settings();
      run_checked(1);
      if (u_phy0.words_returned != u_phy0.reads_issued || u_phy1.words_returned != u_phy1.reads_issued)
        fail("the channel model still holds read data after the run");
    end
    wait_fuse_drained();
    check_map_banks(0, 0, 0, 3);
    check_map_banks(1, 0, 0, 3);
  endtask

  // --------------------------------------------------------------------------
  // row_fast: row-fast rate, timing rules and refresh
  // --------------------------------------------------------------------------

  task automatic test_row_fast();
    int interval;
    power_up();
    exempt_fields = 1 << FIELD_TRRD;
    run_case("row_fast");

    // row-fast at the grade's timing, 1/6 access per cycle at 1.125 GHz
    note("row-fast at the grade's timing");
    default_settings();
    set_box(0, 0, 0, 15, 0, 31, 0, 1);
    cfg.seed    = 32'h0000_F457;
    cfg.refresh = {6'b0, 10'(grade.trfc), 16'd0};
    new_program();
    put(0, instr_march(DIR_UP, ROW_FAST, BG_CHECKERBOARD, 1, OP_W0));
    put(1, instr_march(DIR_DOWN, ROW_FAST, BG_CHECKERBOARD, 1, OP_R0));
    put(2, instr_end());
    clear_faults();
    u_phy0.add_cell_fault(make_address(0, 7, 20, 1), 3, 2);
    u_phy1.add_row_fault(0, 12, 9, bits_mask(44, 45));
    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    write_settings();
    run_checked(1);
    for (int lane = 0; lane < 2; lane++)
      check_element_rates(lane);

    // several operations an element: turnarounds in both orders
    note("mixed operations");
    default_settings();
    set_box(0, 0, 0, 15, 0, 1, 0, 1);
    cfg.seed    = 32'h0000_3A3A;
    cfg.refresh = {6'b0, 10'(grade.trfc), 16'd0};
    new_program();
    put(0, instr_march(DIR_UP, ROW_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_DOWN, ROW_FAST, BG_LFSR, 2, OP_R0, OP_W1));
    put(2, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 4, OP_R1, OP_W0, OP_R0, OP_W1));
    put(3, instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 1, OP_R1));
    put(4, instr_end());
    clear_faults();
    u_phy0.add_cell_fault(make_address(0, 3, 1, 0), 77, 2);
    u_phy1.add_cell_fault(make_address(0, 14, 0, 1), 7, 0);
    write_settings();
    run_checked(1);
    for (int lane = 0; lane < 2; lane++)
      check_element_rates(lane, 0.05);

    // Column-fast over two SIDs with a interval refresh interval. The range
    // refuses REFI_PB below tRP + 3, so the 1.3 GHz grade takes 17.
    interval = (grade.trp + 3 > 16) ? grade.trp + 3 : 16;
    note($sformatf("refresh at REFI_PB %0d", interval));
    default_settings();
    set_box(0, 1, 0, 15, 0, 1, 0, 31);
    cfg.seed    = 32'h00FE_FE00;
    cfg.refresh = refresh_value(0, grade.trfc, interval);
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_COL_STRIPES, 1, OP_W0));
    put(1, instr_march(DIR_DOWN, COLUMN_FAST, BG_COL_STRIPES, 1, OP_R0));
    put(2, instr_pause(300));
    put(3, instr_end());
    clear_faults();
    write_settings();
    run_checked(1);
    check_refresh_run(interval);

    // Banks 13 and 14 stay open for tRAS while refresh falls due every 7
    // cycles. Pairs of the other bank indexes are idle and go at once, and
    // the pairs of banks 13 and 14 wait until their bank index is closed
    // and released.
    note("refresh behind open banks");
    default_settings();
    set_box(0, 1, 13, 14, 0, 7, 0, 1);
    cfg.seed    = 32'h0013_0014;
    cfg.timing0 = {2'b0, 6'(grade.twr), 2'b0, 6'd60, 2'b0, 6'd4, 2'b0, 6'(grade.trcd)};
    cfg.refresh = {6'b0, 10'd60, 16'd7};
    exempt_fields = (1 << FIELD_TRP) | (1 << FIELD_TRFC);
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_ROW_STRIPES, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_ROW_STRIPES, 1, OP_R0));
    put(2, instr_end());
    write_settings();
    run_checked(1);
    if (u_phy0.refreshes_idle == 0 || u_phy1.refreshes_idle == 0 || u_phy0.refreshes_released == 0 ||
        u_phy1.refreshes_released == 0)
      fail("refreshes of idle bank indexes and of released bank indexes were not both seen");
    test_refresh_limit();
    test_refresh_tie();
    test_precharge_closing();
    test_limit_crossing();

    wait_fuse_drained();
    check_map_banks(0, 0, 0, 15);
    check_map_banks(1, 0, 0, 15);
  endtask

  // Refreshes fall due every 7 cycles, while each row visit of a sweep over
  // the 16 banks of SID 0 lasts 256 cycles (64 columns of four reads). A
  // bank index is released only for the four closings after its own, so
  // the owed pairs run out of released bank indexes and refreshes reach
  // the limit of 24. There they go to closed pairs that are not released.
  // Near a round boundary the pairs refreshed last are owed again while
  // still recent, and are passed over.
  task automatic test_refresh_limit();
    note("refresh postponed to the limit");
    default_settings();
    set_box(0, 0, 0, 15, 0, 1, 0, 63);
    cfg.seed    = 32'h0024_0007;
    cfg.timing0 = {2'b0, 6'(grade.twr), 2'b0, 6'(grade.tras), 2'b0, 6'd4, 2'b0, 6'(grade.trcd)};
    cfg.refresh = {6'b0, 10'd60, 16'd7};
    exempt_fields = (1 << FIELD_TRP) | (1 << FIELD_TRFC);
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 4, OP_R0, OP_R0, OP_R0, OP_R0));
    put(2, instr_end());
    clear_faults();
    write_settings();
    run_checked(1);
    check_refresh_run(7);
    for (int lane = 0; lane < 2; lane++) begin
      int at_limit;
      int owed_activates;
      int past_recent;
      int released;
      at_limit       = (lane == 0) ? u_phy0.refreshes_at_limit : u_phy1.refreshes_at_limit;
      owed_activates = (lane == 0) ? u_phy0.activates_owed_at_limit : u_phy1.activates_owed_at_limit;
      past_recent    = (lane == 0) ? u_phy0.refreshes_past_recent : u_phy1.refreshes_past_recent;
      released       = (lane == 0) ? u_phy0.refreshes_released : u_phy1.refreshes_released;
      note($sformatf("lane %0d: %0d refreshes released, %0d at the limit, %0d activates to owed pairs at the limit, %0d refreshes past a recent pair",
                     lane, released, at_limit, owed_activates, past_recent));
      if (at_limit == 0)
        fail($sformatf("lane %0d: no refresh went at the limit", lane));
      if (past_recent == 0)
        fail($sformatf("lane %0d: no refresh passed over a recent pair", lane));
    end
  endtask

  // Element 0 writes and reads each address going down, so its last visit,
  // bank 0, ends with RD and gets its PRE tWR after its last WR. Element 1
  // reads going down from bank 15, and its first visit, tWR - tWTR reads
  // long, closes with RDA in the cycle of that PRE. The PRE counts one
  // cycle ahead of the RDA, so bank index 0 restarts from age 0 and then
  // counts the RDA. Bank 0 was busy from its first activate, so pair 0 is
  // still owed, and the single refresh of the run must go to it when it
  // falls due from tRP after the PRE until the fourth RDA counts, 50
  // cycles after it. A run with refresh off gives the cycle of the PRE,
  // and the intervals place the refresh 5, 25, 49 and 50 cycles after it.
  // In the last, bank index 0 is no longer released. The single refresh
  // needs an interval longer than the device allows.
  localparam int TIE_DELAYS [4] = '{5, 25, 49, 50};

  task automatic refresh_tie_run(int interval);
    default_settings();
    set_box(0, 0, 0, 15, 0, 0, 0, 15);
    cfg.seed    = 32'h0000_7E1E + 32'(interval);
    cfg.timing0 = {2'b0, 6'(grade.twtr + 16), 2'b0, 6'(grade.tras), 2'b0, 6'd4, 2'b0, 6'(grade.trcd)};
    cfg.timing1 = {10'b0, 6'(grade.trrd), 2'b0, 6'(grade.twtr), 2'b0, 6'(grade.trtw)};
    cfg.refresh = {6'b0, 10'd60, 16'(interval)};
    exempt_fields = (1 << FIELD_TRP) | (1 << FIELD_TRFC) | (1 << FIELD_REFI);
    new_program();
    put(0, instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 2, OP_W0, OP_R0));
    put(1, instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(2, instr_end());
    clear_faults();
    write_settings();
    run_checked(1);
  endtask

  task automatic test_refresh_tie();
    int     hits [2];
    longint tie;
    note("refresh behind a PRE in the cycle of an RDA, refresh off");
    refresh_tie_run(0);
    tie     = u_phy0.tie_offset;
    hits[0] = 0;
    hits[1] = 0;
    if (tie < 0 || u_phy1.tie_offset != tie)
      fail($sformatf("no PRE in the cycle of an RDA, or in different cycles on the lanes (%0d and %0d)", tie,
                     u_phy1.tie_offset));
    else
      foreach (TIE_DELAYS[k]) begin
        note($sformatf("refresh due %0d cycles after a PRE in the cycle of an RDA", TIE_DELAYS[k]));
        refresh_tie_run(int'(tie) + TIE_DELAYS[k]);
        hits[0] += u_phy0.refreshes_after_tie;
        hits[1] += u_phy1.refreshes_after_tie;
      end
    for (int lane = 0; lane < 2; lane++) begin
      note($sformatf("lane %0d: %0d refreshes to a bank index closed by PRE in the cycle of an RDA", lane,
                     hits[lane]));
      if (hits[lane] != 3)
        fail($sformatf("lane %0d: %0d refreshes of 3 went to a bank index closed in the cycle of another closing",
                       lane, hits[lane]));
    end
  endtask

  // Rows of bank 0 closed at tRAS 30 and 31, or 35 and 36 at 1.3 GHz, the
  // same times rounded up. The box holds bank 0 alone, so that every visit
  // starts tRCD after its ACT3: visits end just before, at and after tRAS,
  // single accesses come right after ACT3 and row-fast visits wait for
  // tRAS. The channel model checks that
  // each row closes by RDA or WRA exactly where section 4.4 allows it and
  // otherwise by a PRE in the first row slot that tRAS, tWR and the row
  // slot order leave.
  task automatic test_precharge_closing();
    int checked [2];
    checked[0] = u_phy0.closings_checked;
    checked[1] = u_phy1.closings_checked;
    u_phy0.check_closing = 1;
    u_phy1.check_closing = 1;
    for (int t_ras = grade.tras + 2; t_ras <= grade.tras + 3; t_ras++)
      for (int variant = 0; variant < 6; variant++) begin
        int t_rcd;
        int t_rrd;
        int cols;
        bit order;
        t_rcd = (variant < 3) ? grade.trcd : variant - 2;
        t_rrd = (variant % 2 == 0) ? 1 : grade.trrd;
        cols  = (variant < 3) ? t_ras - t_rcd + variant : 1;
        order = (variant == 5) ? ROW_FAST : COLUMN_FAST;
        note($sformatf("rows closed at tRAS %0d, tRCD %0d, tRRD %0d, %0d columns a visit%s", t_ras, t_rcd, t_rrd,
                       cols, (order == ROW_FAST) ? ", row-fast" : ""));
        default_settings();
        set_box(0, 0, 0, 0, 0, 3, 0, cols - 1);
        cfg.seed    = 32'h0030_0000 + 32'(16 * t_ras + variant);
        cfg.timing0 = {2'b0, 6'(grade.twr), 2'b0, 6'(t_ras), 2'b0, 6'(grade.trp), 2'b0, 6'(t_rcd)};
        cfg.timing1 = {10'b0, 6'(t_rrd), 2'b0, 6'(grade.twtr), 2'b0, 6'(grade.trtw)};
        cfg.refresh = {6'b0, 10'(grade.trfc), 16'd0};
        exempt_fields[FIELD_TRCD] = t_rcd < grade.trcd;
        exempt_fields[FIELD_TRRD] = t_rrd < grade.trrd;
        new_program();
        put(0, instr_march(DIR_UP, order, BG_LFSR, 1, OP_W0));
        put(1, instr_march(DIR_UP, order, BG_LFSR, 1, OP_R0));
        put(2, instr_march(DIR_DOWN, order, BG_LFSR, 2, OP_R0, OP_W1));
        put(3, instr_march(DIR_UP, order, BG_LFSR, 1, OP_R1));
        put(4, instr_end());
        clear_faults();
        write_settings();
        run_checked(1);
      end
    u_phy0.check_closing = 0;
    u_phy1.check_closing = 0;
    note($sformatf("PRE timing checked on %0d and %0d rows", u_phy0.closings_checked - checked[0],
                   u_phy1.closings_checked - checked[1]));
    if (u_phy0.closings_checked == checked[0] || u_phy1.closings_checked == checked[1])
      fail("no row closed by PRE in the cases of tRAS 2 and 3 cycles above the grade's");
  endtask

  // A column-fast read sweep over the 16 banks of SID 0, with row visits of
  // 256 cycles, takes refreshes to the limit of 24 (as in the limit case).
  // Each time the 24th falls due, the first ACT1 after it is looked at. The
  // case needs one on each lane that every timing rule allowed in that
  // very cycle, to a pair owed a refresh, and one such ACT1 sent before
  // the REFpb of its pair, since the limit bars no activate. The REFpb of
  // the lowest eligible pair takes the cycle where one exists (the channel
  // model's checks).
  task automatic test_limit_crossing();
    int ready_owed [2];
    int ahead [2];
    int total [2];
    for (int lane = 0; lane < 2; lane++) begin
      ready_owed[lane] = 0;
      ahead[lane]      = 0;
      total[lane]      = 0;
    end
    for (int variant = 0; variant < 6; variant++) begin
      int t_rrd;
      int interval;
      t_rrd    = (variant < 3) ? 1 : grade.trrd;
      interval = 7 + variant % 3;
      note($sformatf("activate ready as the 24th refresh falls due, tRRD %0d, REFI_PB %0d", t_rrd, interval));
      default_settings();
      set_box(0, 0, 0, 15, 0, 0, 0, 63);
      cfg.seed    = 32'h0024_0000 + 32'(variant);
      cfg.timing0 = {2'b0, 6'(grade.twr), 2'b0, 6'(grade.tras), 2'b0, 6'd4, 2'b0, 6'(grade.trcd)};
      cfg.timing1 = {10'b0, 6'(t_rrd), 2'b0, 6'(grade.twtr), 2'b0, 6'(grade.trtw)};
      cfg.refresh = {6'b0, 10'd60, 16'(interval)};
      exempt_fields = (1 << FIELD_TRP) | (1 << FIELD_TRFC);
      exempt_fields[FIELD_TRRD] = t_rrd < grade.trrd;
      new_program();
      put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
      put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 4, OP_R0, OP_R0, OP_R0, OP_R0));
      put(2, instr_end());
      clear_faults();
      write_settings();
      run_checked(1);
      check_refresh_run(interval);
      for (int lane = 0; lane < 2; lane++) begin
        limit_crossing_t crossings [$];
        crossings = (lane == 0) ? u_phy0.crossings : u_phy1.crossings;
        foreach (crossings[i]) begin
          total[lane]++;
          if (crossings[i].ready && crossings[i].owed) begin
            if (ready_owed[lane] < 2)
              note($sformatf("lane %0d: 24th refresh due in cycle %0d, ACT1 sid %0d bank %0d ready and owed, sent in cycle %0d %s its REFpb, row slot kind %0d in the cycle",
                             lane, crossings[i].cycle, crossings[i].sid, crossings[i].bank, crossings[i].act_cycle,
                             crossings[i].still_owed ? "before" : "after", crossings[i].row_kind));
            ready_owed[lane]++;
            if (crossings[i].still_owed)
              ahead[lane]++;
          end
        end
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      note($sformatf("lane %0d: %0d crossings of the limit, %0d with an ACT1 ready to an owed pair, %0d of them sent before its REFpb",
                     lane, total[lane], ready_owed[lane], ahead[lane]));
      if (ready_owed[lane] == 0)
        fail($sformatf("lane %0d: no ACT1 to an owed pair was ready as the 24th refresh fell due", lane));
      else if (ahead[lane] == 0)
        fail($sformatf("lane %0d: every ACT1 ready to an owed pair at the limit waited for its REFpb", lane));
    end
  endtask

  // --------------------------------------------------------------------------
  // tsv_pin: a dead DQ pin on lane 0, spares running out on lane 1
  // --------------------------------------------------------------------------

  task automatic test_tsv_pin();
    int repairs_before;
    power_up();
    run_case("tsv_pin", 4);

    // a dead pin stuck at 1, and a bank of lane 1 with six failing rows
    note("dead pin and spares exhausted");
    clear_maps();
    repairs_before = repairs_received;
    default_settings();
    set_box(0, 0, 0, 7, 0, 7, 0, 15);
    cfg.seed = 32'h75F0_0017;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_CHECKERBOARD, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_CHECKERBOARD, 1, OP_R0));
    put(2, instr_end());
    clear_faults();
    u_phy0.add_dead_pin(17, 1);
    for (int r = 0; r < 6; r++)
      u_phy1.add_row_fault(0, 6, r, bits_mask((37 * r) % 144));
    u_phy1.add_row_fault(0, 2, 7, bits_mask(99));
    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    write_settings();
    run_checked(0, '0, STATUS_RESULT_MASK, 1);
    if (exp_tsv[0] != 36'(1) << 17 || exp_tsv[1] != '0 || exp_exhausted[0] != 32 || exp_exhausted[1] != 2)
      fail("bench prediction differs from the planned case");
    wait_fuse_drained();
    if (repairs_received - repairs_before != 5)
      fail($sformatf("%0d repair records, expected the 5 of lane 1", repairs_received - repairs_before));
    check_map_banks(0, 0, 0, 7);
    check_map_banks(1, 0, 0, 7);
    test_four_sids();
  endtask

  // banks of the four-SID sweep
  task automatic check_four_sid_banks();
    for (int lane = 0; lane < 2; lane++) begin
      check_map_banks(lane, 2, 3, 3);
      check_map_banks(lane, 3, 5, 5);
      check_map_banks(lane, 3, 12, 12);
    end
  endtask

  // Every SID of a small box in rows above 511, with repairs in SIDs 2 and
  // 3 on both lanes. The last read of the run is the first failure of its
  // row, so its record and spare come after every other word of the run.
  task automatic test_four_sids();
    logic [31:0] status;
    int          r;
    note("four SIDs, repairs in SIDs 2 and 3");
    r = 512;
    default_settings();
    set_box(0, 3, 3, 12, r, r + 2, 0, 7);
    cfg.seed = 32'h51D5_0123;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(2, instr_end());
    clear_faults();
    u_phy0.add_cell_fault(make_address(3, 5, r + 1, 3), 3, 2);
    u_phy0.add_cell_fault(make_address(3, 12, r, 6), 50, 2);
    u_phy0.add_cell_fault(make_address(3, 12, r + 2, 7), 101, 2);
    u_phy1.add_cell_fault(make_address(2, 3, r, 1), 7, 2);
    u_phy1.add_cell_fault(make_address(2, 3, r + 1, 4), 80, 2);
    u_phy1.add_cell_fault(make_address(3, 12, r, 7), 12, 2);
    u_phy1.add_cell_fault(make_address(3, 12, r + 1, 2), 130, 2);
    u_phy1.add_cell_fault(make_address(3, 12, r + 2, 7), 33, 2);
    fuse_ready_mode = 2;
    apb_write(REG_FUSE_ENABLE, 32'h1);
    write_settings();
    run_checked(1);
    if (!(map_valid[1][4 * 35 + 1] && map_valid[1][4 * 60 + 2] && map_row[1][4 * 60 + 2] == r + 2 &&
          map_valid[0][4 * 60 + 1] && map_row[0][4 * 60 + 1] == r + 2))
      fail("bench model did not give the rows of SIDs 2 and 3 the planned spares");
    wait_fuse_drained();
    check_four_sid_banks();

    // used-spare counts rebuilt after a core reset: the next rows of the
    // same banks get the next spares
    note("spares after a core reset");
    core_reset(100.0);
    wait_idle(status);
    set_box(0, 3, 3, 12, r + 3, r + 3, 0, 7);
    clear_faults();
    u_phy0.add_cell_fault(make_address(3, 12, r + 3, 5), 51, 2);
    u_phy1.add_cell_fault(make_address(2, 3, r + 3, 0), 8, 2);
    u_phy1.add_cell_fault(make_address(3, 12, r + 3, 3), 131, 2);
    apb_write(REG_FUSE_ENABLE, 32'h1);
    write_settings();
    run_checked(1);
    if (!(map_valid[1][4 * 35 + 2] && map_row[1][4 * 35 + 2] == r + 3 && map_valid[1][4 * 60 + 3] &&
          map_row[1][4 * 60 + 3] == r + 3 && map_valid[0][4 * 60 + 2] && map_row[0][4 * 60 + 2] == r + 3))
      fail("bench model did not give the rows after the reset the next spares");
    wait_fuse_drained();
    check_four_sid_banks();

    // a map clear returns every bank to spare 0
    note("spares after a map clear");
    clear_maps();
    set_box(2, 3, 3, 3, r, r + 1, 0, 7);
    clear_faults();
    u_phy1.add_cell_fault(make_address(2, 3, r + 1, 6), 9, 2);
    u_phy1.add_cell_fault(make_address(3, 3, r, 1), 10, 2);
    write_settings();
    run_checked(1);
    wait_fuse_drained();
    for (int sid = 2; sid < 4; sid++)
      check_map_banks(1, sid, 3, 3);
  endtask

  // Word c of one row fails on pins c to 35 in lane 0 and on pins 0 to
  // 35 - c in lane 1, in a beat that moves with the column, so pin p counts
  // p + 1 in lane 0 and 36 - p in lane 1.
  task automatic test_pin_counts();
    logic [27:0] address;
    logic [31:0] status;
    note("a count of its own on every pin of both lanes");
    clear_maps();
    default_settings();
    set_box(0, 0, 6, 6, 3, 3, 0, 35);
    cfg.tsv_threshold = 30;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_CHECKERBOARD, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_CHECKERBOARD, 1, OP_R0));
    put(2, instr_end());
    clear_faults();
    for (int c = 0; c < 36; c++) begin
      address = make_address(0, 6, 3, c);
      for (int p = c; p < 36; p++)
        u_phy0.add_cell_fault(address, 36 * ((p + c) % 4) + p, 2);
      for (int p = 0; p < 36 - c; p++)
        u_phy1.add_cell_fault(address, 36 * ((p + 2 * c + 1) % 4) + p, 2);
    end
    write_settings();
    run_checked(0, '0, STATUS_RESULT_MASK, 1);
    for (int p = 0; p < 36; p++)
      if (exp_pin_count[0][p] != p + 1 || exp_pin_count[1][p] != 36 - p) begin
        fail($sformatf("bench predicts pin %0d counts %0d and %0d, planned %0d and %0d", p, exp_pin_count[0][p],
                       exp_pin_count[1][p], p + 1, 36 - p));
        break;
      end
    if (exp_tsv[0] != {7'h7F, 29'b0} || exp_tsv[1] != 36'h7F)
      fail("bench prediction differs from the planned TSV flags");

    // cleared by a core reset
    core_reset(CORE_RESET_MIN_NS);
    wait_idle(status);
    for (int lane = 0; lane < 2; lane++)
      for (int p = 0; p < 36; p++)
        check_read(pin_count_reg(lane, p), 0, $sformatf("PIN_COUNT_%0d_%0d after a core reset", lane, p));
  endtask

  // --------------------------------------------------------------------------
  // apb: reset values, access rules, PSLVERR, busy rules
  // --------------------------------------------------------------------------

  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    string       name;
  } register_t;

  task automatic test_apb();
    register_t   settings [$];
    logic [15:0] read_only [$];
    logic [15:0] unmapped [$];
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] during [16];
    logic [31:0] map_during;

    settings.push_back('{REG_RUN_CONFIG, RESET_RUN_CONFIG, 32'h0000_0003, "RUN_CONFIG"});
    settings.push_back('{REG_ADDR_LO, RESET_ADDR_LO, 32'h0FFF_FFFF, "ADDR_LO"});
    settings.push_back('{REG_ADDR_HI, RESET_ADDR_HI, 32'h0FFF_FFFF, "ADDR_HI"});
    settings.push_back('{REG_SEED, RESET_SEED, 32'hFFFF_FFFF, "SEED"});
    settings.push_back('{REG_TIMING0, RESET_TIMING0, 32'h3F3F_3F3F, "TIMING0"});
    settings.push_back('{REG_TIMING1, RESET_TIMING1, 32'h003F_3F3F, "TIMING1"});
    settings.push_back('{REG_REFRESH, RESET_REFRESH, 32'hFFFF_FFFF, "REFRESH"});
    settings.push_back('{REG_READ_TIMEOUT, RESET_READ_TIMEOUT, 32'h0000_FFFF, "READ_TIMEOUT"});
    settings.push_back('{REG_DRAIN_CYCLES, RESET_DRAIN_CYCLES, 32'h0000_03FF, "DRAIN_CYCLES"});
    settings.push_back('{REG_TSV_THRESHOLD, RESET_TSV_THRESHOLD, 32'h0000_FFFF, "TSV_THRESHOLD"});
    settings.push_back('{REG_PROG_START, RESET_PROG_START, 32'h0000_003F, "PROG_START"});

    power_up();

    // reset values
    check_read(REG_ID, ID_VALUE, "ID");
    check_read(16'h001, ID_VALUE, "ID at byte 1");
    check_read(16'h003, ID_VALUE, "ID at byte 3");
    check_read(REG_FUSE_ENABLE, 0, "FUSE_ENABLE reset value");
    check_read(REG_STATUS, 0, "STATUS when idle after reset", STATUS_MASK);
    check_read(REG_SELFTEST_RESULT, 0, "SELFTEST_RESULT reset value");
    check_read(REG_REVISION, REVISION_VALUE, "REVISION");
    foreach (settings[i])
      check_read(settings[i].address, settings[i].reset_value, {settings[i].name, " reset value"});
    for (int lane = 0; lane < 2; lane++) begin
      for (int offset = 0; offset <= LANE_TSV_FLAGS_HI; offset += 4)
        check_read(lane_reg(lane, offset), 0, $sformatf("lane %0d counter %h reset value", lane, offset));
      check_read(pin_count_reg(lane, 0), 0, "PIN_COUNT reset value");
      check_read(pin_count_reg(lane, 35), 0, "PIN_COUNT reset value");
    end

    // read-write settings take their fields and nothing else
    foreach (settings[i]) begin
      apb_write(settings[i].address, 32'hFFFF_FFFF);
      check_read(settings[i].address, settings[i].mask, {settings[i].name, " all ones"});
      apb_write(settings[i].address, 32'h0);
      check_read(settings[i].address, 32'h0, {settings[i].name, " zero"});
      apb_write(settings[i].address, 32'h5A5A_A5A5);
      check_read(settings[i].address, 32'h5A5A_A5A5 & settings[i].mask, {settings[i].name, " pattern"});
      apb_write(settings[i].address, settings[i].reset_value);
    end
    for (int w = 0; w < 64; w += 21) begin
      apb_write(program_reg(w), 32'hFFFF_FFFF);
      check_read(program_reg(w), 32'h07FF_FFFF, $sformatf("PROGRAM[%0d] all ones", w));
      apb_write(program_reg(w), 32'h0253_1ACE);
      check_read(program_reg(w), 32'h0253_1ACE, $sformatf("PROGRAM[%0d] pattern", w));
    end

    // read-only and unmapped addresses
    read_only = '{REG_ID, REG_STATUS, REG_SELFTEST_RESULT, REG_REVISION, lane_reg(0, LANE_COMPARED),
                  lane_reg(0, LANE_UNTAGGED), lane_reg(1, LANE_TSV_FLAGS_HI), pin_count_reg(0, 7),
                  pin_count_reg(1, 35), log_reg(0, 0, 0), log_reg(1, 511, 1), map_reg(0, 0), map_reg(1, 255)};
    foreach (read_only[i])
      apb_write(read_only[i], 32'hFFFF_FFFF, 1);
    check_read(REG_ID, ID_VALUE, "ID after a write");
    check_read(REG_REVISION, REVISION_VALUE, "REVISION after a write");
    check_read(REG_STATUS, 0, "STATUS after a write", STATUS_MASK);
    check_read(lane_reg(0, LANE_COMPARED), 0, "COMPARED_0 after a write");
    unmapped = '{16'h018, 16'h01C, 16'h04C, 16'h07C, lane_reg(0, 'h28), lane_reg(1, 'h3C), 16'h100, 16'h1FC,
                 16'h290, 16'h2FC, 16'h390, 16'h3FC, 16'h500, 16'h0FFC, 16'h3800, 16'hFFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1);
      apb_write(unmapped[i], 32'h1234_5678, 1);
    end
    check_read(REG_CONTROL, 0, "CONTROL read");

    // abort while idle is ignored
    apb_write(REG_CONTROL, CONTROL_ABORT);
    check_read(REG_STATUS, 0, "STATUS after an abort while idle", STATUS_MASK);

    // a start with a box field upside down
    apb_write(REG_ADDR_LO, {4'b0, make_address(0, 0, 5, 0)});
    apb_write(REG_ADDR_HI, {4'b0, make_address(0, 3, 4, 63)});
    lanes_idle();
    apb_write(REG_CONTROL, CONTROL_START, 1);
    check_read(REG_STATUS, 0, "STATUS after a refused start", STATUS_MASK);
    apb_write(REG_ADDR_LO, RESET_ADDR_LO);
    apb_write(REG_ADDR_HI, RESET_ADDR_HI);

    clear_maps();
    apb_write(REG_FUSE_ENABLE, 32'h1);
    check_read(REG_FUSE_ENABLE, 1, "FUSE_ENABLE written");
    apb_write(REG_FUSE_ENABLE, 32'hFFFF_FFFE);
    check_read(REG_FUSE_ENABLE, 0, "FUSE_ENABLE cleared");

    // a run whose settings and program are written while it runs
    note("writes during a run");
    default_settings();
    set_box(0, 0, 0, 7, 0, 3, 0, 63);
    cfg.seed          = 32'h0DDB_A11E;
    cfg.tsv_threshold = 1000;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(2, instr_loop(1, 1));
    put(3, instr_pause(200));
    put(4, instr_end());
    clear_faults();
    u_phy0.add_row_fault(0, 0, 0, bits_mask(21));
    u_phy0.add_row_fault(0, 1, 0, bits_mask(22, 130));
    u_phy1.add_row_fault(0, 1, 0, bits_mask(23));
    fuse_ready_mode = 2;
    write_settings();
    start_run();
    wait_reads(0, 20);
    foreach (settings[i]) begin
      logic [31:0] value;
      case (settings[i].address)
        REG_RUN_CONFIG: value = cfg.run_config;
        REG_ADDR_LO:    value = cfg.addr_lo;
        REG_ADDR_HI:    value = cfg.addr_hi;
        REG_SEED:       value = cfg.seed;
        REG_TIMING0:    value = cfg.timing0;
        REG_TIMING1:    value = cfg.timing1;
        REG_REFRESH:    value = cfg.refresh;
        REG_READ_TIMEOUT: value = cfg.read_timeout;
        REG_DRAIN_CYCLES: value = cfg.drain_cycles;
        REG_TSV_THRESHOLD: value = cfg.tsv_threshold;
        default:        value = cfg.prog_start;
      endcase
      apb_write(settings[i].address, ~value, 1);
      check_read(settings[i].address, value, {settings[i].name, " after a write while busy"}, settings[i].mask);
    end
    apb_write(program_reg(1), {5'b0, instr_march(DIR_UP, COLUMN_FAST, BG_SOLID, 1, OP_R1)}, 1);
    check_read(program_reg(1), {5'b0, prog.words[1]}, "PROGRAM[1] after a write while busy");
    apb_write(program_reg(40), 32'h0, 1);
    apb_write(REG_CONTROL, CONTROL_START, 1);
    apb_write(REG_CONTROL, CONTROL_CLEAR_MAPS, 1);
    apb_write(REG_CONTROL, CONTROL_CLEAR_COUNTS, 1);
    apb_write(REG_CONTROL, CONTROL_CLEAR_COUNTS | CONTROL_ABORT, 1);
    apb_write(REG_FUSE_ENABLE, 32'h1);

    // log and map reads while the run goes on
    do
      apb_read(lane_reg(0, LANE_RECORDS), data);
    while (data < 8 && u_phy0.events.size() < expected.size());
    apb_read(map_reg(0, 0), map_during);
    for (int n = 0; n < 8; n++) begin
      apb_read(log_reg(0, n, 0), during[2 * n]);
      apb_read(log_reg(0, n, 1), during[2 * n + 1]);
    end
    apb_read(REG_STATUS, status);
    if (!status[ST_RUN])
      fail($sformatf("the reads meant for the running program came after it, STATUS %h", status));
    finish_checked(1);
    for (int n = 0; n < 8; n++)
      if (during[2 * n] !== expected_records[0][n].mask[31:0] ||
          during[2 * n + 1] !== {expected_records[0][n].address, expected_records[0][n].mask[35:32]})
        fail($sformatf("LOG_0[%0d] read during the run was %h %h", n, during[2 * n + 1], during[2 * n]));
    if (map_during !== '0 && map_during !== 32'h4000_0000)
      fail($sformatf("MAP_0[0] read during the run was %h, expected 0 or a new entry of row 0", map_during));
    wait_fuse_drained();
    check_map_banks(0, 0, 0, 7);
    check_map_banks(1, 0, 0, 7);

    // clear_counts while idle
    apb_write(REG_CONTROL, CONTROL_CLEAR_COUNTS);
    for (int lane = 0; lane < 2; lane++) begin
      for (int offset = 0; offset <= LANE_TSV_FLAGS_HI; offset += 4)
        check_read(lane_reg(lane, offset), 0, $sformatf("lane %0d counter %h after clear_counts", lane, offset));
      check_read(pin_count_reg(lane, 22), 0, "PIN_COUNT after clear_counts");
    end

    // abort in mid-run: new allocations are discarded
    note("abort");
    u_phy0.add_row_fault(0, 5, 0, bits_mask(70));
    u_phy1.add_row_fault(0, 6, 0, bits_mask(71));
    start_run();
    wait_reads(0, 700);
    apb_write(REG_CONTROL, CONTROL_ABORT);
    wait_run_done(status);
    predict(0);
    close_run_model(0, 0);
    close_run_model(1, 0);
    check_status(status, (1 << ST_DONE) | (1 << ST_ABORTED) | (1 << ST_DISCARDED0) | (1 << ST_DISCARDED1),
                 (1 << ST_DONE) | (1 << ST_ABORTED) | (1 << ST_DISCARDED0) | (1 << ST_DISCARDED1) |
                 (1 << ST_READ_LOST) | (1 << ST_SELFTEST_FAIL) | (1 << ST_BAD_INSTRUCTION));
    if (u_phy0.events.size() >= expected.size())
      fail("the aborted run went on to its end");
    #2000;
    wait_fuse_drained();
    check_map_banks(0, 0, 0, 7);
    check_map_banks(1, 0, 0, 7);

    // lane 1 disabled
    note("lane 1 disabled");
    clear_faults();
    cfg.run_config = 32'h1;
    set_box(0, 0, 0, 1, 0, 1, 0, 15);
    new_program();
    put(0, instr_march(DIR_DOWN, COLUMN_FAST, BG_ROW_STRIPES, 1, OP_W1));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_ROW_STRIPES, 1, OP_R1));
    put(2, instr_end());
    u_phy0.add_cell_fault(make_address(0, 1, 1, 9), 99, 2);
    write_settings();

    // a start given with clear_maps begins when the clear ends
    model_clear_maps();
    start_run(0, CONTROL_START | CONTROL_CLEAR_MAPS);
    check_read(REG_STATUS, 32'h0000_0003, "STATUS busy and selftest while a start waits for its map clear", 32'h0000_0003);
    finish_checked(1);
    wait_fuse_drained();
    check_map_banks(0, 0, 0, 7);
    check_map_banks(1, 0, 0, 7);

    // an illegal opcode ends the run
    note("illegal instruction, lane 0 disabled");
    cfg.run_config = 32'h2;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_ROW_STRIPES, 1, OP_W0));
    put(1, {3'd5, 24'h00_0000});
    put(2, instr_march(DIR_UP, COLUMN_FAST, BG_ROW_STRIPES, 1, OP_R0));
    put(3, instr_end());
    write_settings();
    run_checked(1, 1 << ST_BAD_INSTRUCTION);
    wait_fuse_drained();
  endtask

  // --------------------------------------------------------------------------
  // timing_reset: the reset timing values against the device
  // --------------------------------------------------------------------------

  // Runs with the reset values of TIMING0, TIMING1 and REFRESH. Every field
  // whose reset value the grade had to raise, or REFI_PB where the grade
  // lowered it, must be reported by the channel model as outside the
  // device, and every other field must not. The box of 16 banks with
  // visits of two columns brings activates, turnarounds and refreshes to
  // their minimum spacing, and the box of one bank brings tRP to its own.
  task automatic test_timing_reset();
    timing_set_t reset;
    int          reports [2][FIELDS];
    bit          short_field [FIELDS];
    string       line;
    power_up();
    clear_maps();
    reset = timing_1125();
    for (int field = 0; field < FIELDS; field++) begin
      if (field == FIELD_REFI)
        short_field[field] = timing_field(reset, field) > timing_field(grade, field);
      else
        short_field[field] = timing_field(reset, field) < timing_field(grade, field);
      reports[0][field] = 0;
      reports[1][field] = 0;
    end
    u_phy0.device_short_expected = 1;
    u_phy1.device_short_expected = 1;

    for (int box = 0; box < 2; box++) begin
      note((box == 0) ? "reset timing values, 16 banks" : "reset timing values, one bank");
      default_settings();
      if (box == 0)
        set_box(0, 0, 0, 15, 0, 0, 0, 1);
      else
        set_box(0, 0, 0, 0, 0, 3, 0, 1);
      cfg.seed    = 32'h7105_0000 + 32'(box);
      cfg.timing0 = RESET_TIMING0;
      cfg.timing1 = RESET_TIMING1;
      cfg.refresh = (box == 0) ? RESET_REFRESH : {6'b0, 10'(RESET_TRFC), 16'd0};
      new_program();
      put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
      put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 2, OP_R0, OP_W1));
      put(2, instr_end());
      clear_faults();
      write_settings();
      run_checked(1);
      for (int field = 0; field < FIELDS; field++) begin
        reports[0][field] += u_phy0.device_reports[field];
        reports[1][field] += u_phy1.device_reports[field];
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      line = "";
      for (int field = 0; field < FIELDS; field++)
        line = {line, $sformatf(" %s %0d", field_name(field), reports[lane][field])};
      note($sformatf("lane %0d: device reports at the reset values:%s", lane, line));
      for (int field = 0; field < FIELDS; field++)
        if (short_field[field] && reports[lane][field] == 0)
          fail($sformatf("lane %0d: no report of %s at its reset value of %0d cycles, outside the device at %0.3f ns",
                         lane, field_name(field), timing_field(reset, field), period_ns));
        else if (!short_field[field] && reports[lane][field] != 0)
          fail($sformatf("lane %0d: %0d reports of %s at its reset value of %0d cycles, inside the device at %0.3f ns",
                         lane, reports[lane][field], field_name(field), timing_field(reset, field), period_ns));
    end

    // one cycle more than the grade's refresh interval
    note($sformatf("REFI_PB of %0d cycles", grade.refi + 1));
    default_settings();
    set_box(0, 0, 0, 0, 0, 1, 0, 1);
    cfg.refresh = {6'b0, 10'(grade.trfc), 16'(grade.refi + 1)};
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_end());
    write_settings();
    run_checked(1);
    for (int lane = 0; lane < 2; lane++)
      for (int field = 0; field < FIELDS; field++) begin
        int count;
        count = (lane == 0) ? u_phy0.device_reports[field] : u_phy1.device_reports[field];
        if (count != ((field == FIELD_REFI) ? 1 : 0))
          fail($sformatf("lane %0d: %0d reports of %s with REFI_PB %0d", lane, count, field_name(field),
                         grade.refi + 1));
      end
    u_phy0.device_short_expected = 0;
    u_phy1.device_short_expected = 0;
  endtask

  // --------------------------------------------------------------------------
  // refresh_range: refresh settings refused at start, and both sides of
  // every edge of the range
  // --------------------------------------------------------------------------

  // A refused start ends before the STATUS read that follows it, with done
  // and bad_refresh alone. No command may appear on either lane for longer
  // than the self-test and the PREAs would take. A block that runs the
  // settings anyway is stopped by an abort, so that later cases still run.
  localparam int REFUSED_WATCH_CYCLES = 3200;

  task automatic watch_refused(string what, logic [31:0] extra_status = '0);
    logic [31:0] status;
    logic [31:0] want;
    want = (1 << ST_DONE) | (1 << ST_BAD_REFRESH) | extra_status;
    apb_read(REG_STATUS, status);
    if ((status & STATUS_MASK) !== want)
      fail($sformatf("%s: STATUS %h, expected %h", what, status, want));
    repeat (REFUSED_WATCH_CYCLES) @(posedge clk_core);
    apb_read(REG_STATUS, status);
    if ((status & STATUS_MASK) !== want)
      fail($sformatf("%s: STATUS %h %0d cycles later, expected %h", what, status, REFUSED_WATCH_CYCLES, want));
    check_read(REG_SELFTEST_RESULT, 0, {what, ": SELFTEST_RESULT"});
    if (status[ST_BUSY] === 1'b1) begin
      apb_write(REG_CONTROL, CONTROL_ABORT);
      wait_idle(status);
    end
    lanes_idle();
  endtask

  task automatic refused_start(string what, logic [31:0] refresh, bit stuck_program = 0);
    note($sformatf("refused start, %s: REFRESH %h", what, refresh));
    cfg.refresh = refresh;
    if (!refresh_refused(cfg.timing0, cfg.refresh))
      fail($sformatf("%s: REFRESH %h lies inside the range", what, refresh));
    write_settings();
    prepare_expected();
    u_phy0.clear_log();
    u_phy1.clear_log();
    lanes_idle();
    if (stuck_program) begin
      macro_fault_pkg::fault_path   = "u_prog";
      macro_fault_pkg::fault_addr   = 40;
      macro_fault_pkg::fault_bit    = 27;
      macro_fault_pkg::fault_value  = 1;
      macro_fault_pkg::fault_enable = 1;
    end
    apb_write(REG_CONTROL, CONTROL_START);
    watch_refused(what);
    macro_fault_pkg::fault_enable = 0;
  endtask

  // A lap of 16 banks written and then read. Every lap must end, and a lap
  // that stops for good is aborted after the limit.
  task automatic accepted_lap(string what, logic [31:0] refresh);
    logic [31:0] status;
    real         limit_ns;
    note($sformatf("accepted start, %s: REFRESH %h", what, refresh));
    default_settings();
    set_box(0, 0, 0, 15, 0, 0, 0, 63);
    cfg.seed          = 32'h0E11_0000 ^ refresh;
    cfg.tsv_threshold = 1000;
    cfg.refresh       = refresh;
    if (refresh_refused(cfg.timing0, cfg.refresh))
      fail($sformatf("%s: REFRESH %h lies outside the range", what, refresh));
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(2, instr_end());
    clear_faults();
    write_settings();
    start_run();
    limit_ns = 40_000.0 * period_ns;
    wait_run_done(status, limit_ns);
    if (status[ST_BUSY] === 1'b1 || status[ST_DONE] !== 1'b1) begin
      fail($sformatf("%s: the laps did not end within %0d cycles, %0d and %0d column commands sent of %0d", what,
                     40_000, u_phy0.events.size(), u_phy1.events.size(), expected.size()));
      apb_write(REG_CONTROL, CONTROL_ABORT);
      wait_idle(status);
      lanes_idle();
      predict(0);
      close_run_model(0, 0);
      close_run_model(1, 0);
      return;
    end
    predict(1);
    check_status(status, expected_status(1, '0));
    for (int lane = 0; lane < 2; lane++)
      close_run_model(lane, exp_tsv[lane] == '0);
    if (refresh[15:0] != 0)
      check_refresh_run(int'(refresh[15:0]));
    note($sformatf("%s: the laps ended in cycle %0d and %0d, %0d holds seen", what,
                   u_phy0.events[u_phy0.events.size() - 1].cycle - u_phy0.program_start_cycle,
                   u_phy1.events[u_phy1.events.size() - 1].cycle - u_phy1.program_start_cycle,
                   u_phy0.holds_seen));
  endtask

  // The values of design review row E11 and both sides of each edge. The
  // least accepted REFI_PB is tRP + 3, 15 at 1.125 GHz and 17 at 1.3 GHz.
  task automatic test_refresh_range();
    logic [31:0] status;
    int          least;
    power_up();
    clear_maps();
    least = grade.trp + 3;

    // refused: the three pairs of row E11, then each rule alone
    default_settings();
    set_box(0, 0, 0, 15, 0, 0, 0, 63);
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(1, instr_end());
    clear_faults();
    refused_start("row E11, REFI_PB 34 and tRFC 612", refresh_value(0, 612, 34), 1);
    refused_start("row E11, REFI_PB 15 and tRFC 300", refresh_value(0, 300, 15));
    refused_start("row E11, REFI_PB 30 and tRFC 600", refresh_value(0, 600, 30));
    refused_start("tRFC one above 16*REFI_PB", refresh_value(0, 16 * 34 + 1, 34));
    refused_start("tRFC one above 16*REFI_PB at the least REFI_PB", refresh_value(0, 16 * least + 1, least));
    refused_start("REFI_PB one below tRP + 3", refresh_value(0, grade.trfc, least - 1));
    refused_start("3*tRREFD one above REFI_PB", refresh_value(20, grade.trfc, 59));
    refused_start("tRREFD equal to REFI_PB", refresh_value(40, grade.trfc, 40));
    refused_start("tRREFD 63 and REFI_PB 63", refresh_value(63, grade.trfc, 63));

    // a start with clear_maps, and an abort accepted during the clear
    note("refused start with clear_maps, abort during the clear");
    cfg.refresh = refresh_value(0, 600, 30);
    write_settings();
    prepare_expected();
    u_phy0.clear_log();
    u_phy1.clear_log();
    lanes_idle();
    model_clear_maps();
    apb_write(REG_CONTROL, CONTROL_START | CONTROL_CLEAR_MAPS);
    apb_write(REG_CONTROL, CONTROL_ABORT);
    wait_idle(status);
    watch_refused("refused start with clear_maps and an abort", 1 << ST_ABORTED);
    check_map_banks(0, 0, 0, 15);
    check_map_banks(1, 0, 0, 15);

    // accepted: refresh off with the largest tRFC and tRREFD, then laps at
    // tRFC = 16*REFI_PB, at REFI_PB = tRP + 3 and at 3*tRREFD = REFI_PB
    note("refresh off, tRFC 1023 and tRREFD 63");
    default_settings();
    set_box(0, 0, 0, 3, 0, 0, 0, 15);
    cfg.seed    = 32'h0E11_0FF0;
    cfg.refresh = refresh_value(63, 1023, 0);
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
    put(2, instr_end());
    clear_faults();
    write_settings();
    run_checked(1);
    accepted_lap("tRFC 16*REFI_PB at the least REFI_PB", refresh_value(0, 16 * least, least));
    accepted_lap("tRFC 16*REFI_PB, REFI_PB 30", refresh_value(0, 480, 30));
    accepted_lap("tRFC 16*REFI_PB, REFI_PB 34", refresh_value(0, 544, 34));
    accepted_lap("tRFC 16*REFI_PB, REFI_PB 48", refresh_value(0, 768, 48));
    accepted_lap("3*tRREFD equal to REFI_PB", refresh_value(20, grade.trfc, 60));
  endtask

  // --------------------------------------------------------------------------
  // selftest_fail: a stuck bit in a macro stops the run
  // --------------------------------------------------------------------------

  task automatic selftest_fault_run(string path, int address, int bit_index, bit value, int macro);
    logic [31:0] status;
    logic [31:0] mask;
    note($sformatf("stuck bit in %s", path));
    macro_fault_pkg::fault_path   = path;
    macro_fault_pkg::fault_addr   = address;
    macro_fault_pkg::fault_bit    = bit_index;
    macro_fault_pkg::fault_value  = value;
    macro_fault_pkg::fault_enable = 1;
    start_run();
    wait_run_done(status);
    macro_fault_pkg::fault_enable = 0;
    mask = (1 << ST_BUSY) | (1 << ST_DONE) | (1 << ST_SELFTEST_FAIL) | (1 << ST_READ_LOST) |
           (1 << ST_BAD_INSTRUCTION) | (1 << ST_ABORTED);
    check_status(status, (1 << ST_DONE) | (1 << ST_SELFTEST_FAIL), mask);
    check_read(REG_SELFTEST_RESULT, 1 << macro, $sformatf("SELFTEST_RESULT with %s stuck", path));
    if (u_phy0.events.size() != 0 || u_phy1.events.size() != 0)
      fail("the program ran after a self-test failure");
    check_map_banks(0, 0, 0, 3);
    check_map_banks(1, 0, 0, 3);
  endtask

  task automatic test_selftest_fail();
    power_up();
    clear_maps();
    default_settings();
    set_box(0, 0, 0, 3, 0, 1, 0, 15);
    cfg.seed = 32'h5E1F_7E57;
    new_program();
    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_CHECKERBOARD, 1, OP_W0));
    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_CHECKERBOARD, 1, OP_R0));
    put(2, instr_loop(1, 2));
    put(3, instr_end());
    u_phy0.add_row_fault(0, 2, 1, bits_mask(2));
    u_phy1.add_row_fault(0, 1, 0, bits_mask(3));
    write_settings();
    run_checked(1);

    // new failing rows that a run would repair
    u_phy0.add_row_fault(0, 3, 0, bits_mask(4));
    u_phy1.add_row_fault(0, 0, 1, bits_mask(5));

    selftest_fault_run("u_rlane1.u_logger.u_log_odd", 37, 5, 1, MACRO_LOG_ODD1);
    // an empty entry (bank 3, spare 3), its bit stuck at the stored value
    selftest_fault_run("u_rlane0.u_alloc.u_map", 15, 30, 0, MACRO_MAP0);
    selftest_fault_run("u_prog", 40, 27, 1, MACRO_PROG);

    note("self-test passes again");
    run_checked(1);
    check_read(REG_SELFTEST_RESULT, 0, "SELFTEST_RESULT after a passing self-test");
    check_map_banks(0, 0, 0, 3);
    check_map_banks(1, 0, 0, 3);
  endtask

  // ==========================================================================
  // Command process
  // ==========================================================================

  // The long checking sequences run in this one process, so the tests that
  // call them many times stay small when the simulator inlines tasks.
  localparam int COMMAND_FINISH  = 1;
  localparam int COMMAND_CASE    = 2;
  localparam int COMMAND_WORKS   = 3;
  localparam int COMMAND_PREDICT = 4;
  localparam int COMMAND_IDLE    = 5;
  localparam int COMMAND_DRAIN   = 6;
  localparam int COMMAND_MAP     = 7;

  bit          command_pending = 0;
  int          command;
  bit          command_full_records;
  logic [31:0] command_extra_status;
  logic [31:0] command_status_mask;
  bit          command_pin_counts;
  int          command_untagged0;
  real         command_limit_ns;
  bit          command_whole;
  string       command_text;
  int          command_stride;
  logic [31:0] command_status;
  int          command_lane;
  int          command_sid;
  int          command_bank_lo;
  int          command_bank_hi;

  initial begin : command_server
    command_pending = 0;
    forever begin
      wait (command_pending);
      case (command)
        COMMAND_FINISH:
          finish_checked_body(command_full_records, command_extra_status, command_status_mask, command_pin_counts,
                              command_untagged0, command_limit_ns);
        COMMAND_CASE:
          run_case_body(command_text, command_stride);
        COMMAND_WORKS:
          check_works_body(command_text);
        COMMAND_IDLE:
          wait_idle_body(command_status, command_limit_ns);
        COMMAND_DRAIN:
          wait_fuse_drained_body(command_limit_ns);
        COMMAND_MAP:
          check_map_banks_body(command_lane, command_sid, command_bank_lo, command_bank_hi);
        default: begin
          predict_lane(0, command_whole);
          predict_lane(1, command_whole);
        end
      endcase
      command_pending = 0;
    end
  end

  task automatic run_command(int which);
    command         = which;
    command_pending = 1;
    wait (!command_pending);
  endtask

  task automatic finish_checked(bit full_records = 1, logic [31:0] extra_status = '0,
                                logic [31:0] status_mask = STATUS_RESULT_MASK, bit pin_counts = 0,
                                int untagged0 = 0, real limit_ns = 400_000.0);
    command_full_records = full_records;
    command_extra_status = extra_status;
    command_status_mask  = status_mask;
    command_pin_counts   = pin_counts;
    command_untagged0    = untagged0;
    command_limit_ns     = limit_ns;
    run_command(COMMAND_FINISH);
  endtask

  // with stride N only every Nth logged record is read back, besides the
  // first and last eight
  task automatic run_case(string scenario, int stride = 1);
    command_text   = scenario;
    command_stride = stride;
    run_command(COMMAND_CASE);
  endtask

  task automatic check_works(string after);
    command_text = after;
    run_command(COMMAND_WORKS);
  endtask

  task automatic wait_idle(output logic [31:0] status, input real limit_ns = 100_000.0);
    command_limit_ns = limit_ns;
    run_command(COMMAND_IDLE);
    status = command_status;
  endtask

  task automatic wait_fuse_drained(real limit_ns = 20_000.0);
    command_limit_ns = limit_ns;
    run_command(COMMAND_DRAIN);
  endtask

  task automatic check_map_banks(int lane, int sid, int bank_lo, int bank_hi);
    command_lane    = lane;
    command_sid     = sid;
    command_bank_lo = bank_lo;
    command_bank_hi = bank_hi;
    run_command(COMMAND_MAP);
  endtask

  task automatic predict(bit whole);
    command_whole = whole;
    run_command(COMMAND_PREDICT);
  endtask

  // ==========================================================================
  // Test processes
  // ==========================================================================

  // One process per test keeps each test's inlined code in a routine of its
  // own.
  bit tests_go   = 0;
  bit test_found = 0;
  bit test_over  = 0;

  initial begin : run_workload
    wait (tests_go);
    if (test_name == "workload") begin
      test_found = 1;
      test_workload();
      test_over = 1;
    end
  end

  initial begin : run_resets
    wait (tests_go);
    if (test_name == "resets") begin
      test_found = 1;
      test_resets();
      test_over = 1;
    end
  end

  initial begin : run_reset_min
    wait (tests_go);
    if (test_name == "reset_min") begin
      test_found = 1;
      test_reset_min();
      test_over = 1;
    end
  end

  initial begin : run_log_overflow
    wait (tests_go);
    if (test_name == "log_overflow") begin
      test_found = 1;
      test_log_overflow();
      test_over = 1;
    end
  end

  initial begin : run_selftest_reset
    wait (tests_go);
    if (test_name == "selftest_reset") begin
      test_found = 1;
      test_selftest_reset();
      test_over = 1;
    end
  end

  initial begin : run_fuse_reset
    wait (tests_go);
    if (test_name == "fuse_reset") begin
      test_found = 1;
      test_fuse_reset();
      test_over = 1;
    end
  end

  initial begin : run_lost_read
    wait (tests_go);
    if (test_name == "lost_read") begin
      test_found = 1;
      test_lost_read();
      test_rclk_phase();
      test_over = 1;
    end
  end

  initial begin : run_row_fast
    wait (tests_go);
    if (test_name == "row_fast") begin
      test_found = 1;
      test_row_fast();
      test_over = 1;
    end
  end

  initial begin : run_tsv_pin
    wait (tests_go);
    if (test_name == "tsv_pin") begin
      test_found = 1;
      test_tsv_pin();
      test_pin_counts();
      test_over = 1;
    end
  end

  initial begin : run_apb
    wait (tests_go);
    if (test_name == "apb") begin
      test_found = 1;
      test_apb();
      test_timing_reset();
      test_refresh_range();
      test_over = 1;
    end
  end

  initial begin : run_timing_reset
    wait (tests_go);
    if (test_name == "timing_reset") begin
      test_found = 1;
      test_timing_reset();
      test_over = 1;
    end
  end

  initial begin : run_refresh_range
    wait (tests_go);
    if (test_name == "refresh_range") begin
      test_found = 1;
      test_refresh_range();
      test_over = 1;
    end
  end

  initial begin : run_selftest_fail
    wait (tests_go);
    if (test_name == "selftest_fail") begin
      test_found = 1;
      test_selftest_fail();
      test_over = 1;
    end
  end

  initial begin : run_sweeps
    wait (tests_go);
    if (test_name == "sweeps") begin
      test_found = 1;
      test_sweeps();
      test_over = 1;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    half_ns            = period_ns / 2.0;
    grade              = timing_1125();
    if (period_ns > 0.7685 && period_ns < 0.7695)
      grade = timing_1300();
    else if (period_ns < 0.8875 || period_ns > 0.8885)
      fail($sformatf("no timing values for a clk_core period of %0.4f ns", period_ns));
    rclk_phase_ns[0]   = 0.31 * period_ns;
    rclk_phase_ns[1]   = 0.67 * period_ns;
    rclk_stretch_ns[0] = 0.0;
    rclk_stretch_ns[1] = 0.0;
    rclk_current_ns[0] = rclk_phase_ns[0];
    rclk_current_ns[1] = rclk_phase_ns[1];
    macro_fault_pkg::fault_enable = 0;
    errors              = 0;
    fuse_ready_mode     = 0;
    fuse_ready          = 1'b0;
    fuse_enable_written = 0;
    fuse_pending        = 0;
    core_edges_in_reset = 0;
    core_reset_seen     = 0;
    repairs_received    = 0;
    tests_go            = 0;
    test_found          = 0;
    test_over           = 0;
    scan_en             = 1'b0;
    test_mode           = 1'b0;
    scan_in             = '0;
    map_known[0]        = 0;
    map_known[1]        = 0;
    for (int lane = 0; lane < 2; lane++)
      for (int e = 0; e < 256; e++)
        map_new[lane][e] = 0;
    default_settings();

    // both resets fall before any clock edge, from whatever state the
    // simulator started in
    rst_core_n = 1'b1;
    presetn    = 1'b1;
    #0.2;
    rst_core_n = 1'b0;
    presetn    = 1'b0;
    #0.05;
    core_reset_seen = 1;

    tests_go = 1;
    wait (test_found || $realtime > 1.0);
    if (!test_found)
      fail($sformatf("unknown test %s", test_name));
    else
      wait (test_over);

    #100;
    note($sformatf("%0d APB transfers, longest wait %0d pclk cycles", u_apb.transfers, u_apb.wait_cycles_max));
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else
      $fatal(1, "BENCH FAIL: %0d errors", total_errors());
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $fatal(1, "BENCH FAIL: watchdog after %0.0f ns in test %s", WATCHDOG_NS, test_name);
  end

endmodule
