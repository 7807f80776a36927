// ============================================================================
// runnel_tb_pkg.sv
// Testbench register map, backgrounds and program helpers
// ============================================================================

package runnel_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] REG_ID              = 16'h000;
  localparam logic [15:0] REG_CONTROL         = 16'h004;
  localparam logic [15:0] REG_FUSE_ENABLE     = 16'h008;
  localparam logic [15:0] REG_STATUS          = 16'h00C;
  localparam logic [15:0] REG_SELFTEST_RESULT = 16'h010;
  localparam logic [15:0] REG_REVISION        = 16'h014;
  localparam logic [15:0] REG_RUN_CONFIG      = 16'h020;
  localparam logic [15:0] REG_ADDR_LO         = 16'h024;
  localparam logic [15:0] REG_ADDR_HI         = 16'h028;
  localparam logic [15:0] REG_SEED            = 16'h02C;
  localparam logic [15:0] REG_TIMING0         = 16'h030;
  localparam logic [15:0] REG_TIMING1         = 16'h034;
  localparam logic [15:0] REG_REFRESH         = 16'h038;
  localparam logic [15:0] REG_READ_TIMEOUT    = 16'h03C;
  localparam logic [15:0] REG_DRAIN_CYCLES    = 16'h040;
  localparam logic [15:0] REG_TSV_THRESHOLD   = 16'h044;
  localparam logic [15:0] REG_PROG_START      = 16'h048;

  localparam logic [31:0] ID_VALUE       = 32'h524D_4231;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0301;

  // lane counter offsets from 0x080 + 0x40 * lane
  localparam int LANE_COMPARED     = 'h00;
  localparam int LANE_FAILING      = 'h04;
  localparam int LANE_RECORDS      = 'h08;
  localparam int LANE_UNLOGGED     = 'h0C;
  localparam int LANE_UNTAGGED     = 'h10;
  localparam int LANE_EXHAUSTED    = 'h14;
  localparam int LANE_PIN_MASK_LO  = 'h18;
  localparam int LANE_PIN_MASK_HI  = 'h1C;
  localparam int LANE_TSV_FLAGS_LO = 'h20;
  localparam int LANE_TSV_FLAGS_HI = 'h24;

  function automatic logic [15:0] lane_reg(int lane, int offset);
    return 16'(32'h080 + 32'h40 * lane + offset);
  endfunction

  function automatic logic [15:0] pin_count_reg(int lane, int pin);
    return 16'(32'h200 + 32'h100 * lane + 4 * pin);
  endfunction

  function automatic logic [15:0] program_reg(int index);
    return 16'(32'h400 + 4 * index);
  endfunction

  function automatic logic [15:0] log_reg(int lane, int record, int word);
    return 16'(32'h1000 + 32'h1000 * lane + 8 * record + 4 * word);
  endfunction

  function automatic logic [15:0] map_reg(int lane, int entry);
    return 16'(32'h3000 + 32'h400 * lane + 4 * entry);
  endfunction

  // CONTROL bits
  localparam logic [31:0] CONTROL_START        = 32'h1;
  localparam logic [31:0] CONTROL_ABORT        = 32'h2;
  localparam logic [31:0] CONTROL_CLEAR_MAPS   = 32'h4;
  localparam logic [31:0] CONTROL_CLEAR_COUNTS = 32'h8;

  // STATUS bits
  localparam int ST_BUSY              = 0;
  localparam int ST_SELFTEST          = 1;
  localparam int ST_RUN               = 2;
  localparam int ST_DRAIN             = 3;
  localparam int ST_DONE              = 4;
  localparam int ST_SELFTEST_FAIL     = 5;
  localparam int ST_READ_LOST         = 6;
  localparam int ST_BAD_INSTRUCTION   = 7;
  localparam int ST_ABORTED           = 8;
  localparam int ST_DISCARDED0        = 9;
  localparam int ST_DISCARDED1        = 10;
  localparam int ST_SPARE_EXHAUSTED0  = 11;
  localparam int ST_SPARE_EXHAUSTED1  = 12;
  localparam int ST_REPAIR_INCOMPLETE0 = 13;
  localparam int ST_REPAIR_INCOMPLETE1 = 14;
  localparam int ST_LOG_FULL0         = 15;
  localparam int ST_LOG_FULL1         = 16;
  localparam int ST_TSV0              = 17;
  localparam int ST_TSV1              = 18;
  localparam int ST_REBUILD           = 19;
  localparam int ST_BAD_REFRESH       = 20;

  // result bits that a finished run reports, everything from done upwards
  localparam logic [31:0] STATUS_RESULT_MASK = 32'h001F_FFF0;
  localparam logic [31:0] STATUS_MASK        = 32'h001F_FFFF;

  // SELFTEST_RESULT macro numbers
  localparam int MACRO_PROG      = 0;
  localparam int MACRO_LOG_EVEN0 = 1;
  localparam int MACRO_LOG_ODD0  = 2;
  localparam int MACRO_MAP0      = 3;
  localparam int MACRO_LOG_EVEN1 = 4;
  localparam int MACRO_LOG_ODD1  = 5;
  localparam int MACRO_MAP1      = 6;

  // --------------------------------------------------------------------------
  // Reset values
  // --------------------------------------------------------------------------

  localparam int RESET_TRCD   = 12;
  localparam int RESET_TRP    = 12;
  localparam int RESET_TRAS   = 28;
  localparam int RESET_TWR    = 14;
  localparam int RESET_TRTW   = 4;
  localparam int RESET_TWTR   = 8;
  localparam int RESET_TRRD   = 4;
  localparam int RESET_REFI   = 68;
  localparam int RESET_TRFC   = 180;
  localparam int RESET_TRREFD = 0;

  localparam logic [31:0] RESET_TIMING0       = {2'b0, 6'(RESET_TWR), 2'b0, 6'(RESET_TRAS),
                                                 2'b0, 6'(RESET_TRP), 2'b0, 6'(RESET_TRCD)};
  localparam logic [31:0] RESET_TIMING1       = {10'b0, 6'(RESET_TRRD), 2'b0, 6'(RESET_TWTR),
                                                 2'b0, 6'(RESET_TRTW)};
  localparam logic [31:0] RESET_REFRESH       = {6'(RESET_TRREFD), 10'(RESET_TRFC), 16'(RESET_REFI)};
  localparam logic [31:0] RESET_RUN_CONFIG    = 32'h3;
  localparam logic [31:0] RESET_ADDR_LO       = 32'h0;
  localparam logic [31:0] RESET_ADDR_HI       = 32'h0FFF_FFFF;
  localparam logic [31:0] RESET_SEED          = 32'h1;
  localparam logic [31:0] RESET_READ_TIMEOUT  = 32'd1024;
  localparam logic [31:0] RESET_DRAIN_CYCLES  = 32'd255;
  localparam logic [31:0] RESET_TSV_THRESHOLD = 32'd64;
  localparam logic [31:0] RESET_PROG_START    = 32'd0;

  // --------------------------------------------------------------------------
  // Timing values of each grade
  // --------------------------------------------------------------------------

  typedef struct {
    int trcd;
    int trp;
    int tras;
    int twr;
    int trtw;
    int twtr;
    int trrd;
    int trfc;
    int refi;
    int trrefd;
  } timing_set_t;

  // fields of the timing registers, as bit numbers of a field mask
  localparam int FIELD_TRCD = 0;
  localparam int FIELD_TRP  = 1;
  localparam int FIELD_TRAS = 2;
  localparam int FIELD_TWR  = 3;
  localparam int FIELD_TRTW = 4;
  localparam int FIELD_TWTR = 5;
  localparam int FIELD_TRRD = 6;
  localparam int FIELD_TRFC = 7;
  localparam int FIELD_REFI = 8;
  localparam int FIELDS     = 9;

  function automatic string field_name(int field);
    case (field)
      FIELD_TRCD: return "tRCD";
      FIELD_TRP:  return "tRP";
      FIELD_TRAS: return "tRAS";
      FIELD_TWR:  return "tWR";
      FIELD_TRTW: return "tRTW";
      FIELD_TWTR: return "tWTR";
      FIELD_TRRD: return "tRRD";
      FIELD_TRFC: return "tRFC";
      default:    return "REFI_PB";
    endcase
  endfunction

  function automatic timing_set_t timing_1125();
    timing_set_t t;
    t.trcd = RESET_TRCD;
    t.trp  = RESET_TRP;
    t.tras = RESET_TRAS;
    t.twr  = RESET_TWR;
    t.trtw = RESET_TRTW;
    t.twtr = RESET_TWTR;
    t.trrd = RESET_TRRD;
    t.trfc   = RESET_TRFC;
    t.refi   = RESET_REFI;
    t.trrefd = RESET_TRREFD;
    return t;
  endfunction

  // the 1.3 GHz column of the specification, section 10.6
  function automatic timing_set_t timing_1300();
    timing_set_t t;
    t.trcd = 14;
    t.trp  = 14;
    t.tras = 33;
    t.twr  = 17;
    t.trtw = 5;
    t.twtr = 10;
    t.trrd = 5;
    t.trfc   = 208;
    t.refi   = 79;
    t.trrefd = RESET_TRREFD;
    return t;
  endfunction

  function automatic int timing_field(timing_set_t t, int field);
    case (field)
      FIELD_TRCD: return t.trcd;
      FIELD_TRP:  return t.trp;
      FIELD_TRAS: return t.tras;
      FIELD_TWR:  return t.twr;
      FIELD_TRTW: return t.trtw;
      FIELD_TWTR: return t.twtr;
      FIELD_TRRD: return t.trrd;
      FIELD_TRFC: return t.trfc;
      default:    return t.refi;
    endcase
  endfunction

  function automatic timing_set_t timing_of(logic [31:0] timing0, logic [31:0] timing1, logic [31:0] refresh);
    timing_set_t t;
    t.trcd = int'(timing0[5:0]);
    t.trp  = int'(timing0[13:8]);
    t.tras = int'(timing0[21:16]);
    t.twr  = int'(timing0[29:24]);
    t.trtw = int'(timing1[5:0]);
    t.twtr = int'(timing1[13:8]);
    t.trrd = int'(timing1[21:16]);
    t.trfc   = int'(refresh[25:16]);
    t.refi   = int'(refresh[15:0]);
    t.trrefd = int'(refresh[31:26]);
    return t;
  endfunction

  function automatic logic [31:0] timing0_word(timing_set_t t);
    return {2'b0, 6'(t.twr), 2'b0, 6'(t.tras), 2'b0, 6'(t.trp), 2'b0, 6'(t.trcd)};
  endfunction

  function automatic logic [31:0] timing1_word(timing_set_t t);
    return {10'b0, 6'(t.trrd), 2'b0, 6'(t.twtr), 2'b0, 6'(t.trtw)};
  endfunction

  function automatic logic [31:0] refresh_word(timing_set_t t);
    return {6'(t.trrefd), 10'(t.trfc), 16'(t.refi)};
  endfunction

  function automatic logic [31:0] refresh_value(int trrefd, int trfc, int refi);
    return {6'(trrefd), 10'(trfc), 16'(refi)};
  endfunction

  // the REFpb spacing d of a REFRESH word
  function automatic int spacing_of(logic [31:0] refresh);
    return (refresh[31:26] > 1) ? int'(refresh[31:26]) : 1;
  endfunction

  // A run is refused at start for these refresh settings (interface,
  // section 4.2.1).
  function automatic bit refresh_refused(logic [31:0] timing0, logic [31:0] refresh);
    int refi;
    int trfc;
    int trrefd;
    int trp;
    refi   = int'(refresh[15:0]);
    trfc   = int'(refresh[25:16]);
    trrefd = int'(refresh[31:26]);
    trp    = int'(timing0[13:8]);
    return refi != 0 && (refi < trp + 3 || trfc > 16 * refi || 3 * trrefd > refi);
  endfunction

  // --------------------------------------------------------------------------
  // Addresses and command word
  // --------------------------------------------------------------------------

  function automatic logic [27:0] make_address(int sid, int bank, int row, int col);
    return {2'(sid), 4'(bank), 16'(row), 6'(col)};
  endfunction

  function automatic int address_sid(logic [27:0] address);
    return int'(address[27:26]);
  endfunction

  function automatic int address_bank(logic [27:0] address);
    return int'(address[25:22]);
  endfunction

  function automatic int address_row(logic [27:0] address);
    return int'(address[21:6]);
  endfunction

  function automatic int address_col(logic [27:0] address);
    return int'(address[5:0]);
  endfunction

  localparam logic [2:0] COP_NOP = 3'b000;
  localparam logic [2:0] COP_RD  = 3'b001;
  localparam logic [2:0] COP_WR  = 3'b010;
  localparam logic [2:0] COP_RDA = 3'b101;
  localparam logic [2:0] COP_WRA = 3'b110;

  localparam logic [1:0] ROP_NOP = 2'b00;
  localparam logic [1:0] ROP_ACT1 = 2'b01;
  localparam logic [1:0] ROP_ACT23 = 2'b10;
  localparam logic [1:0] ROP_PRE = 2'b11;

  // row slot kinds as the channel model records them
  localparam int ROW_NOP   = 0;
  localparam int ROW_ACT1  = 1;
  localparam int ROW_ACT23 = 2;
  localparam int ROW_PRE   = 3;
  localparam int ROW_PREA  = 4;
  localparam int ROW_REFPB = 5;
  localparam int ROW_OTHER = 6;

  localparam logic [1:0] SUB_PRE   = 2'b00;
  localparam logic [1:0] SUB_PREA  = 2'b01;
  localparam logic [1:0] SUB_REFPB = 2'b10;

  // --------------------------------------------------------------------------
  // Backgrounds
  // --------------------------------------------------------------------------

  localparam logic [2:0] BG_SOLID        = 3'd0;
  localparam logic [2:0] BG_CHECKERBOARD = 3'd1;
  localparam logic [2:0] BG_ROW_STRIPES  = 3'd2;
  localparam logic [2:0] BG_COL_STRIPES  = 3'd3;
  localparam logic [2:0] BG_LFSR         = 3'd4;

  function automatic logic [31:0] lfsr_step32(logic [31:0] state);
    logic [31:0] x;
    x = state;
    for (int k = 0; k < 32; k++)
      x = {x[30:0], x[31] ^ x[21] ^ x[1] ^ x[0]};
    return x;
  endfunction

  function automatic logic [143:0] background(logic [27:0] address, logic [2:0] code,
                                              logic polarity, logic [31:0] seed);
    logic [143:0] word;
    logic [31:0]  x;
    logic         row0;
    logic         col0;

    word = '0;
    row0 = address[6];
    col0 = address[0];
    case (code)
      BG_CHECKERBOARD: begin
        for (int beat = 0; beat < 4; beat++)
          for (int pin = 0; pin < 36; pin++)
            word[36 * beat + pin] = pin[0] ^ beat[0] ^ row0 ^ col0;
      end
      BG_ROW_STRIPES: word = {144{row0}};
      BG_COL_STRIPES: begin
        for (int beat = 0; beat < 4; beat++)
          for (int pin = 0; pin < 36; pin++)
            word[36 * beat + pin] = pin[0];
      end
      BG_LFSR: begin
        x = seed ^ {address[3:0], address[27:0]};
        word[31:0] = x;
        for (int k = 1; k < 5; k++) begin
          x = lfsr_step32(x);
          if (k < 4)
            word[32 * k +: 32] = x;
          else
            word[143:128] = x[15:0];
        end
      end
      default: word = '0;
    endcase
    return word ^ {144{polarity}};
  endfunction

  function automatic logic [35:0] pin_mask(logic [143:0] mismatch);
    return mismatch[35:0] | mismatch[71:36] | mismatch[107:72] | mismatch[143:108];
  endfunction

  // --------------------------------------------------------------------------
  // Instructions
  // --------------------------------------------------------------------------

  localparam logic [2:0] OPC_END   = 3'd0;
  localparam logic [2:0] OPC_MARCH = 3'd1;
  localparam logic [2:0] OPC_LOOP  = 3'd2;
  localparam logic [2:0] OPC_PAUSE = 3'd3;

  // op k: {write, polarity}
  localparam logic [1:0] OP_R0 = 2'b00;
  localparam logic [1:0] OP_R1 = 2'b01;
  localparam logic [1:0] OP_W0 = 2'b10;
  localparam logic [1:0] OP_W1 = 2'b11;

  localparam bit DIR_UP   = 1'b0;
  localparam bit DIR_DOWN = 1'b1;
  localparam bit COLUMN_FAST = 1'b0;
  localparam bit ROW_FAST    = 1'b1;

  function automatic logic [26:0] instr_end();
    return '0;
  endfunction

  function automatic logic [26:0] instr_march(bit direction, bit order, logic [2:0] code,
                                              int count, logic [1:0] op0, logic [1:0] op1 = 2'b00,
                                              logic [1:0] op2 = 2'b00, logic [1:0] op3 = 2'b00);
    return {OPC_MARCH, direction, order, 2'(count - 1), op3, op2, op1, op0, code, 9'b0};
  endfunction

  function automatic logic [26:0] instr_loop(int target, int count);
    return {OPC_LOOP, 6'(target), 10'(count), 8'b0};
  endfunction

  function automatic logic [26:0] instr_pause(int cycles);
    return {OPC_PAUSE, 4'b0, 20'(cycles)};
  endfunction

  // --------------------------------------------------------------------------
  // Expected accesses
  // --------------------------------------------------------------------------

  typedef struct {
    bit          write;
    bit          polarity;
    logic [2:0]  code;
    logic [27:0] address;
    int          element;
  } access_t;


  typedef struct {
    logic [26:0] words [64];
    int          start;
    logic [27:0] low;
    logic [27:0] high;
  } program_t;

  // a PAUSE of the walked program and the accesses issued before it
  typedef struct {
    int accesses;
    int cycles;
  } pause_t;

  // one field of the address box, walked up or down
  function automatic int field_value(int low, int high, int index, bit direction);
    return (direction == DIR_UP) ? low + index : high - index;
  endfunction

  function automatic void expand_march(logic [26:0] instr, logic [27:0] low, logic [27:0] high,
                                       int element, ref access_t accesses[$]);
    bit         direction;
    bit         order;
    int         count;
    logic [2:0] code;
    int sid_n, bank_n, row_n, col_n;
    int sid, bank, row, col;
    int outer_n, inner_n;
    access_t a;

    direction = instr[23];
    order     = instr[22];
    count     = int'(instr[21:20]) + 1;
    code      = instr[11:9];
    sid_n  = int'(high[27:26]) - int'(low[27:26]) + 1;
    bank_n = int'(high[25:22]) - int'(low[25:22]) + 1;
    row_n  = int'(high[21:6])  - int'(low[21:6])  + 1;
    col_n  = int'(high[5:0])   - int'(low[5:0])   + 1;

    for (int s = 0; s < sid_n; s++) begin
      sid = field_value(int'(low[27:26]), int'(high[27:26]), s, direction);
      // column-fast: row, bank, col; row-fast: col, row, bank
      outer_n = (order == COLUMN_FAST) ? row_n : col_n;
      for (int o = 0; o < outer_n; o++) begin
        inner_n = (order == COLUMN_FAST) ? bank_n : row_n;
        for (int m = 0; m < inner_n; m++) begin
          for (int i = 0; i < ((order == COLUMN_FAST) ? col_n : bank_n); i++) begin
            if (order == COLUMN_FAST) begin
              row  = field_value(int'(low[21:6]), int'(high[21:6]), o, direction);
              bank = field_value(int'(low[25:22]), int'(high[25:22]), m, direction);
              col  = field_value(int'(low[5:0]), int'(high[5:0]), i, direction);
            end else begin
              col  = field_value(int'(low[5:0]), int'(high[5:0]), o, direction);
              row  = field_value(int'(low[21:6]), int'(high[21:6]), m, direction);
              bank = field_value(int'(low[25:22]), int'(high[25:22]), i, direction);
            end
            for (int k = 0; k < count; k++) begin
              a.write    = instr[13 + 2 * k];
              a.polarity = instr[12 + 2 * k];
              a.code     = code;
              a.address  = make_address(sid, bank, row, col);
              a.element  = element;
              accesses.push_back(a);
            end
          end
        end
      end
    end
  endfunction

  // Walks the program as the sequencer does; returns 1 when it ends on an
  // illegal opcode. element_index maps each element to its program index.
  function automatic bit expand_program(program_t prog, ref access_t accesses[$], ref int elements,
                                        ref int element_index[$], ref pause_t pauses[$]);
    int pc;
    int loop_counter;
    int steps;
    logic [26:0] instr;
    pause_t      pause;

    accesses.delete();
    element_index.delete();
    pauses.delete();
    elements     = 0;
    pc           = prog.start;
    loop_counter = 0;
    steps        = 0;
    while (pc < 64 && steps < 100000) begin
      instr = prog.words[pc];
      steps++;
      case (instr[26:24])
        OPC_END: return 0;
        OPC_MARCH: begin
          expand_march(instr, prog.low, prog.high, elements, accesses);
          element_index.push_back(pc);
          elements++;
          pc++;
        end
        OPC_LOOP: begin
          if (loop_counter < int'(instr[17:8])) begin
            loop_counter++;
            pc = int'(instr[23:18]);
          end else begin
            loop_counter = 0;
            pc++;
          end
        end
        OPC_PAUSE: begin
          pause.accesses = accesses.size();
          pause.cycles   = int'(instr[19:0]);
          pauses.push_back(pause);
          pc++;
        end
        default: return 1;
      endcase
    end
    return 0;
  endfunction

  // A row visit of the sweep, each opened by one ACT1: the column range of
  // one row in column-fast order, one address in row-fast order. first and
  // next are the indexes of its first access and of the access after its
  // last, and pauses the number of PAUSEs ahead of it in the program.
  typedef struct {
    int sid;
    int bank;
    int element;
    int first;
    int next;
    int pauses;
  } visit_t;

  function automatic void expand_visits(program_t prog, access_t accesses[$], int element_index[$],
                                        pause_t pauses[$], ref visit_t visits[$]);
    visit_t v;
    bit     row_fast;
    bit     next;
    visits.delete();
    foreach (accesses[i]) begin
      row_fast = prog.words[element_index[accesses[i].element]][22];
      if (i == 0 || accesses[i].element != accesses[i - 1].element)
        next = 1;
      else if (row_fast)
        next = accesses[i].address != accesses[i - 1].address;
      else
        next = accesses[i].address[27:6] != accesses[i - 1].address[27:6];
      if (!next)
        continue;
      v.sid     = address_sid(accesses[i].address);
      v.bank    = address_bank(accesses[i].address);
      v.element = accesses[i].element;
      v.first   = i;
      v.next    = accesses.size();
      v.pauses  = 0;
      if (visits.size() > 0)
        visits[visits.size() - 1].next = i;
      foreach (pauses[k])
        if (pauses[k].accesses <= i)
          v.pauses++;
      visits.push_back(v);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Access rates
  // --------------------------------------------------------------------------

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // steady accesses per cycle of one element with refresh off
  function automatic real element_rate(logic [26:0] instr, logic [27:0] low, logic [27:0] high,
                                       logic [31:0] timing0, logic [31:0] timing1);
    int  n, s, d, cols, banks, visit_addresses, v, l, lw, a, e, p, pc;
    int  t_rcd, t_rp, t_ras, t_wr, t_rtw, t_wtr, t_rrd;
    int  offset [4];
    int  last_write;
    bit  writes [4];
    real rate;
    real limit;
    t_rcd = int'(timing0[5:0]);
    t_rp  = int'(timing0[13:8]);
    t_ras = int'(timing0[21:16]);
    t_wr  = int'(timing0[29:24]);
    t_rtw = int'(timing1[5:0]);
    t_wtr = int'(timing1[13:8]);
    t_rrd = int'(timing1[21:16]);
    n     = int'(instr[21:20]) + 1;
    for (int k = 0; k < n; k++)
      writes[k] = instr[13 + 2 * k];

    // spacings of the operations, d from the last one to the next address
    s          = 0;
    d          = 0;
    last_write = -1;
    for (int k = 0; k < n; k++) begin
      int spacing;
      bit next;
      offset[k] = s;
      if (writes[k])
        last_write = k;
      next = writes[(k + 1) % n];
      if (writes[k] == next)
        spacing = 1;
      else if (!writes[k])
        spacing = t_rtw;
      else
        spacing = t_wtr;
      s += spacing;
      if (k == n - 1)
        d = spacing;
    end

    // one row visit
    cols            = int'(high[5:0]) - int'(low[5:0]) + 1;
    banks           = int'(high[25:22]) - int'(low[25:22]) + 1;
    visit_addresses = (instr[22] == ROW_FAST) ? 1 : cols;
    v  = visit_addresses * s;
    l  = v - d;
    lw = (visit_addresses - 1) * s + ((last_write >= 0) ? offset[last_write] : 0);
    a  = max2(3, t_rrd + 2);
    e  = max2(t_ras, t_rcd + l);
    if (last_write >= 0)
      e = max2(e, t_rcd + lw + t_wr);
    pc = 2 + e + t_rp;
    if (writes[n - 1])
      p = (e == t_rcd + l + t_wr) ? 0 : 1;
    else
      p = (e == t_rcd + l) ? 0 : 1;

    if (instr[22] == ROW_FAST) begin
      limit = real'(pc) / real'(banks);
      if (limit < real'(max2(a, s)))
        limit = real'(max2(a, s));
      return real'(n) / limit;
    end
    rate  = 1.0;
    limit = real'(v) / real'(max2(3 + p, t_rrd + 2));
    if (limit < rate)
      rate = limit;
    limit = real'(banks * v) / real'(pc);
    if (limit < rate)
      rate = limit;
    return real'(n) / real'(s) * rate;
  endfunction

  // --------------------------------------------------------------------------
  // Channel model records
  // --------------------------------------------------------------------------

  // kinds 1 to 4 as in the model's case files, then the bench's own
  localparam int FAULT_END       = 0;
  localparam int FAULT_CELL      = 1;   // bit of one word reads as value
  localparam int FAULT_ROW       = 2;   // bit of every word of a row reads as value
  localparam int FAULT_PIN       = 3;   // pin reads as value in every beat
  localparam int FAULT_LOST      = 4;   // read number address is never returned
  localparam int FAULT_CELL_FLIP = 5;   // bit of one word reads inverted
  localparam int FAULT_ROW_FLIP  = 6;   // bits of mask inverted in every word of a row
  localparam int FAULT_PIN_FLIP  = 7;   // pin reads inverted in every beat

  typedef struct {
    int           kind;
    logic [27:0]  address;
    int           bit_index;
    bit           value;
    logic [143:0] mask;
  } fault_t;

  typedef struct {
    bit           write;
    bit           auto_precharge;
    logic [27:0]  address;
    logic [143:0] data;       // written word, or the word returned with faults
    longint       cycle;
    real          returned_ns;
    bit           dropped;
  } column_event_t;

  typedef struct {
    longint cycle;
    int     sid;
    int     bank;
    int     outstanding;      // refreshes outstanding at the REFpb, itself included
  } refresh_event_t;

  // the first ACT1 at or after a cycle in which the 24th outstanding
  // refresh fell due, whether it could have gone in that cycle, and whether
  // its pair was owed a refresh then and at the ACT1
  typedef struct {
    longint cycle;
    longint act_cycle;
    int     sid;
    int     bank;
    bit     ready;
    bit     owed;
    bit     still_owed;
    int     row_kind;
  } limit_crossing_t;

  // a closing of a bank index and the cycle from which refreshes count it,
  // with the bank index of an RDA or WRA in the cycle of a PRE
  typedef struct {
    longint cycle;
    longint command;
    int     bank;
    int     partner;
  } closing_t;

  typedef struct {
    real          due_ns;
    int           index;
    int           generation;
    logic [143:0] data;
  } return_t;

endpackage
