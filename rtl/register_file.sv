// ============================================================================
// register_file.sv
// Configuration, status and windows onto lanes and program
// ============================================================================

module register_file (
  input  logic         clk,
  input  logic         reset,

  // bus from the APB bridge
  output logic         bus_idle,
  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [15:0]  bus_address,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  output logic         bus_error,

  // configuration
  output logic         fuse_enable,
  output logic [1:0]   cfg_lane_enable,
  output logic [27:0]  cfg_address_low,
  output logic [27:0]  cfg_address_high,
  output logic [31:0]  cfg_seed,
  output logic [5:0]   cfg_t_rcd,
  output logic [5:0]   cfg_t_rp,
  output logic [5:0]   cfg_t_ras,
  output logic [5:0]   cfg_t_wr,
  output logic [5:0]   cfg_t_rtw,
  output logic [5:0]   cfg_t_wtr,
  output logic [5:0]   cfg_t_rrd,
  output logic [15:0]  cfg_refresh_interval,
  output logic [9:0]   cfg_t_rfc,
  output logic [5:0]   cfg_t_rrefd,
  output logic [15:0]  cfg_read_timeout,
  output logic [9:0]   cfg_drain_cycles,
  output logic [15:0]  cfg_tsv_threshold,
  output logic [5:0]   cfg_program_start,

  // control pulses
  output logic         start_request,
  output logic         abort_request,
  output logic         clear_maps,
  output logic         clear_counts,

  // status from the sequencer and self-test
  input  logic         busy,
  input  logic         status_selftest,
  input  logic         status_run,
  input  logic         status_drain,
  input  logic         status_done,
  input  logic         status_bad_instruction,
  input  logic         status_aborted,
  input  logic         status_rebuild,
  input  logic         status_bad_refresh,
  input  logic [6:0]   selftest_result,

  // status from the read lanes, index is the lane
  input  logic [1:0]   read_lost,
  input  logic [1:0]   discarded,
  input  logic [1:0]   spare_exhausted,
  input  logic [1:0]   repair_incomplete,
  input  logic [1:0]   log_full,
  input  logic [1:0]   tsv_flag,

  // program store
  output logic         program_request,
  output logic         program_write,
  output logic [5:0]   program_address,
  output logic [26:0]  program_wdata,
  input  logic         program_ack,
  input  logic [26:0]  program_rdata,

  // lane register windows
  output logic [1:0]   lane_request,
  output logic [15:0]  lane_address,
  input  logic [1:0]   lane_ack,
  input  logic [31:0]  lane_rdata0,
  input  logic [31:0]  lane_rdata1
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDRESS_ID              = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL         = 16'h0004;
  localparam logic [15:0] ADDRESS_FUSE_ENABLE     = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS          = 16'h000C;
  localparam logic [15:0] ADDRESS_SELFTEST_RESULT = 16'h0010;
  localparam logic [15:0] ADDRESS_REVISION        = 16'h0014;
  localparam logic [15:0] ADDRESS_RUN_CONFIG      = 16'h0020;
  localparam logic [15:0] ADDRESS_ADDR_LO         = 16'h0024;
  localparam logic [15:0] ADDRESS_ADDR_HI         = 16'h0028;
  localparam logic [15:0] ADDRESS_SEED            = 16'h002C;
  localparam logic [15:0] ADDRESS_TIMING0         = 16'h0030;
  localparam logic [15:0] ADDRESS_TIMING1         = 16'h0034;
  localparam logic [15:0] ADDRESS_REFRESH         = 16'h0038;
  localparam logic [15:0] ADDRESS_READ_TIMEOUT    = 16'h003C;
  localparam logic [15:0] ADDRESS_DRAIN_CYCLES    = 16'h0040;
  localparam logic [15:0] ADDRESS_TSV_THRESHOLD   = 16'h0044;
  localparam logic [15:0] ADDRESS_PROG_START      = 16'h0048;

  localparam logic [31:0] ID_VALUE       = 32'h524D4231;
  localparam logic [15:0] REVISION_VALUE = 16'h0301;

  // --------------------------------------------------------------------------
  // Revision cells
  // --------------------------------------------------------------------------

  logic [15:0] revision;

  metal_constant #(
    .WIDTH (16),
    .VALUE (REVISION_VALUE)
  ) u_revision (
    .value (revision)
  );

  // --------------------------------------------------------------------------
  // Request capture and decode
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_PROGRAM,
    BUS_LANE,
    BUS_RESPOND
  } bus_state_t;

  bus_state_t  bus_state;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;

  assign bus_idle = (bus_state == BUS_IDLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      write   <= 1'b0;
      address <= '0;
      wdata   <= '0;
    end else if (bus_request & bus_idle) begin
      write   <= bus_write;
      address <= bus_address;
      wdata   <= bus_wdata;
    end
  end

  logic       in_local;
  logic       in_counters;
  logic       in_pins;
  logic       in_program;
  logic       in_log;
  logic       in_map;
  logic       window_lane;
  logic       local_read_ok;
  logic       local_write_ok;
  logic       run_setting;
  logic       control_refused;
  logic [31:0] local_rdata;

  // Lane counters at 0x080 + 0x40*L (ten words), pin counts at
  // 0x200 + 0x100*L (36 words), logs at 0x1000 + 0x1000*L, maps at
  // 0x3000 + 0x400*L.
  assign in_local    = (address[15:7] == 9'd0);
  assign in_counters = (address[15:7] == 9'd1) & (address[5:2] <= 4'd9);
  assign in_pins     = (address[15:9] == 7'd1) & (address[7:2] < 6'd36);
  assign in_program  = (address[15:8] == 8'h04);
  assign in_log      = (address[15:12] == 4'h1) | (address[15:12] == 4'h2);
  assign in_map      = (address[15:11] == 5'b00110);

  always_comb begin
    if (in_counters) begin
      window_lane = address[6];
    end else if (in_pins) begin
      window_lane = address[8];
    end else if (in_log) begin
      window_lane = address[13];
    end else begin
      window_lane = address[10];
    end
  end

  // A start is refused while any field of ADDR_LO lies above its field of
  // ADDR_HI. The compare is registered; the box only changes on its own
  // writes, which finish long before the next transfer is decoded.
  logic box_inverted;

  always_ff @(posedge clk) begin
    if (reset) begin
      box_inverted <= 1'b0;
    end else begin
      box_inverted <= (cfg_address_low[27:26] > cfg_address_high[27:26]) |
                      (cfg_address_low[25:22] > cfg_address_high[25:22]) |
                      (cfg_address_low[21:6] > cfg_address_high[21:6]) |
                      (cfg_address_low[5:0] > cfg_address_high[5:0]);
    end
  end

  // A refused CONTROL write has no effect at all, abort included.
  assign control_refused = (busy & (wdata[0] | wdata[2] | wdata[3])) | (box_inverted & wdata[0]);

  always_comb begin
    local_read_ok  = 1'b1;
    local_write_ok = 1'b1;
    run_setting    = 1'b1;
    local_rdata    = 32'd0;
    case (address)
      ADDRESS_ID: begin
        local_rdata    = ID_VALUE;
        local_write_ok = 1'b0;
        run_setting    = 1'b0;
      end
      ADDRESS_CONTROL: begin
        run_setting = 1'b0;
      end
      ADDRESS_FUSE_ENABLE: begin
        local_rdata = {31'd0, fuse_enable};
        run_setting = 1'b0;
      end
      ADDRESS_STATUS: begin
        local_write_ok = 1'b0;
        run_setting    = 1'b0;
        local_rdata    = {11'd0,
                          status_bad_refresh,
                          status_rebuild,
                          tsv_flag[1],
                          tsv_flag[0],
                          log_full[1],
                          log_full[0],
                          repair_incomplete[1],
                          repair_incomplete[0],
                          spare_exhausted[1],
                          spare_exhausted[0],
                          discarded[1],
                          discarded[0],
                          status_aborted,
                          status_bad_instruction,
                          |read_lost,
                          |selftest_result,
                          status_done,
                          status_drain,
                          status_run,
                          status_selftest,
                          busy};
      end
      ADDRESS_SELFTEST_RESULT: begin
        local_rdata    = {25'd0, selftest_result};
        local_write_ok = 1'b0;
        run_setting    = 1'b0;
      end
      ADDRESS_REVISION: begin
        local_rdata    = {16'd0, revision};
        local_write_ok = 1'b0;
        run_setting    = 1'b0;
      end
      ADDRESS_RUN_CONFIG: begin
        local_rdata = {30'd0, cfg_lane_enable};
      end
      ADDRESS_ADDR_LO: begin
        local_rdata = {4'd0, cfg_address_low};
      end
      ADDRESS_ADDR_HI: begin
        local_rdata = {4'd0, cfg_address_high};
      end
      ADDRESS_SEED: begin
        local_rdata = cfg_seed;
      end
      ADDRESS_TIMING0: begin
        local_rdata = {2'd0, cfg_t_wr, 2'd0, cfg_t_ras, 2'd0, cfg_t_rp, 2'd0, cfg_t_rcd};
      end
      ADDRESS_TIMING1: begin
        local_rdata = {10'd0, cfg_t_rrd, 2'd0, cfg_t_wtr, 2'd0, cfg_t_rtw};
      end
      ADDRESS_REFRESH: begin
        local_rdata = {cfg_t_rrefd, cfg_t_rfc, cfg_refresh_interval};
      end
      ADDRESS_READ_TIMEOUT: begin
        local_rdata = {16'd0, cfg_read_timeout};
      end
      ADDRESS_DRAIN_CYCLES: begin
        local_rdata = {22'd0, cfg_drain_cycles};
      end
      ADDRESS_TSV_THRESHOLD: begin
        local_rdata = {16'd0, cfg_tsv_threshold};
      end
      ADDRESS_PROG_START: begin
        local_rdata = {26'd0, cfg_program_start};
      end
      default: begin
        local_read_ok  = 1'b0;
        local_write_ok = 1'b0;
        run_setting    = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Transaction
  // --------------------------------------------------------------------------

  logic local_write;

  assign local_write = (bus_state == BUS_DECODE) & write & in_local & local_write_ok &
                       ~(run_setting & busy) &
                       ~((address == ADDRESS_CONTROL) & control_refused);

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_state       <= BUS_IDLE;
      bus_ack         <= 1'b0;
      bus_rdata       <= '0;
      bus_error       <= 1'b0;
      program_request <= 1'b0;
      lane_request    <= '0;
    end else begin
      bus_ack      <= 1'b0;
      lane_request <= '0;

      case (bus_state)
        BUS_IDLE: begin
          if (bus_request) begin
            bus_state <= BUS_DECODE;
          end
        end
        BUS_DECODE: begin
          bus_rdata <= '0;
          bus_error <= 1'b0;
          bus_state <= BUS_RESPOND;
          if (in_local) begin
            if (write) begin
              bus_error <= ~local_write_ok | (run_setting & busy) |
                           ((address == ADDRESS_CONTROL) & control_refused);
            end else begin
              bus_error <= ~local_read_ok;
              bus_rdata <= local_rdata;
            end
          end else if (in_program) begin
            if (write & busy) begin
              bus_error <= 1'b1;
            end else begin
              program_request <= 1'b1;
              bus_state       <= BUS_PROGRAM;
            end
          end else if ((in_counters | in_pins | in_log | in_map) & ~write) begin
            lane_request[window_lane] <= 1'b1;
            bus_state                 <= BUS_LANE;
          end else begin
            bus_error <= 1'b1;
          end
        end
        BUS_PROGRAM: begin
          if (program_ack) begin
            program_request <= 1'b0;
            bus_rdata       <= write ? 32'd0 : {5'd0, program_rdata};
            bus_state       <= BUS_RESPOND;
          end
        end
        BUS_LANE: begin
          if (lane_ack[window_lane]) begin
            bus_rdata <= window_lane ? lane_rdata1 : lane_rdata0;
            bus_state <= BUS_RESPOND;
          end
        end
        default: begin
          bus_ack   <= 1'b1;
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  assign program_write   = write;
  assign program_address = address[7:2];
  assign program_wdata   = wdata[26:0];
  assign lane_address    = address;

  // --------------------------------------------------------------------------
  // Control pulses
  // --------------------------------------------------------------------------

  logic control_write;

  assign control_write = local_write & (address == ADDRESS_CONTROL);

  always_ff @(posedge clk) begin
    if (reset) begin
      start_request <= 1'b0;
      abort_request <= 1'b0;
      clear_maps    <= 1'b0;
      clear_counts  <= 1'b0;
    end else begin
      start_request <= control_write & wdata[0];
      abort_request <= control_write & wdata[1];
      clear_maps    <= control_write & wdata[2];
      clear_counts  <= control_write & wdata[3];
    end
  end

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      fuse_enable          <= 1'b0;
      cfg_lane_enable      <= 2'b11;
      cfg_address_low      <= '0;
      cfg_address_high     <= '1;
      cfg_seed             <= 32'd1;
      cfg_t_rcd            <= 6'd12;
      cfg_t_rp             <= 6'd12;
      cfg_t_ras            <= 6'd28;
      cfg_t_wr             <= 6'd14;
      cfg_t_rtw            <= 6'd4;
      cfg_t_wtr            <= 6'd8;
      cfg_t_rrd            <= 6'd4;
      cfg_refresh_interval <= 16'd68;
      cfg_t_rfc            <= 10'd180;
      cfg_t_rrefd          <= 6'd0;
      cfg_read_timeout     <= 16'd1024;
      cfg_drain_cycles     <= 10'd255;
      cfg_tsv_threshold    <= 16'd64;
      cfg_program_start    <= 6'd0;
    end else if (local_write) begin
      case (address)
        ADDRESS_FUSE_ENABLE: begin
          fuse_enable <= wdata[0];
        end
        ADDRESS_RUN_CONFIG: begin
          cfg_lane_enable <= wdata[1:0];
        end
        ADDRESS_ADDR_LO: begin
          cfg_address_low <= wdata[27:0];
        end
        ADDRESS_ADDR_HI: begin
          cfg_address_high <= wdata[27:0];
        end
        ADDRESS_SEED: begin
          cfg_seed <= wdata;
        end
        ADDRESS_TIMING0: begin
          cfg_t_rcd <= wdata[5:0];
          cfg_t_rp  <= wdata[13:8];
          cfg_t_ras <= wdata[21:16];
          cfg_t_wr  <= wdata[29:24];
        end
        ADDRESS_TIMING1: begin
          cfg_t_rtw <= wdata[5:0];
          cfg_t_wtr <= wdata[13:8];
          cfg_t_rrd <= wdata[21:16];
        end
        ADDRESS_REFRESH: begin
          cfg_refresh_interval <= wdata[15:0];
          cfg_t_rfc            <= wdata[25:16];
          cfg_t_rrefd          <= wdata[31:26];
        end
        ADDRESS_READ_TIMEOUT: begin
          cfg_read_timeout <= wdata[15:0];
        end
        ADDRESS_DRAIN_CYCLES: begin
          cfg_drain_cycles <= wdata[9:0];
        end
        ADDRESS_TSV_THRESHOLD: begin
          cfg_tsv_threshold <= wdata[15:0];
        end
        ADDRESS_PROG_START: begin
          cfg_program_start <= wdata[5:0];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
