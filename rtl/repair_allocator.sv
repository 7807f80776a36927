// ============================================================================
// repair_allocator.sv
// Spare row allocation into the lane's repair map
// ============================================================================

module repair_allocator (
  input  logic         clk,
  input  logic         reset,

  // run control
  input  logic         lane_enable,
  input  logic         run_start,
  input  logic         run_finish,
  input  logic         run_ok,
  input  logic         clear_maps,
  input  logic         clear_counts,
  input  logic         checker_busy,
  input  logic         tsv_flag,
  input  logic         read_lost,

  // failing words from the record register
  input  logic         record_fail,
  input  logic [21:0]  record_row,

  // status
  output logic         lane_done,
  output logic         map_busy,
  output logic         spare_exhausted,
  output logic         repair_incomplete,
  output logic         discarded,
  output logic [31:0]  exhausted_count,

  // entry reads for the register window
  input  logic         read_req,
  input  logic [7:0]   read_index,
  output logic         read_ack,
  output logic [30:0]  read_entry,

  // fuse streamer access
  input  logic         fuse_req,
  input  logic         fuse_write,
  input  logic [7:0]   fuse_index,
  input  logic [15:0]  fuse_row,
  output logic         fuse_ack,
  output logic [30:0]  fuse_entry,
  output logic         fuse_pause,
  input  logic         fuse_paused,

  // self-test access
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_wdata,
  output logic [31:0]  bist_rdata
);

  localparam int FILTER_ROWS = 4;
  localparam int QUEUE_ROWS  = 8;

  // Corrected entry fields
  localparam int VALID     = 30;
  localparam int COMMITTED = 29;

  // A queued row is {sid, bank, row}, the bank's index is {sid, bank}.
  typedef logic [21:0] row_key_t;

  // --------------------------------------------------------------------------
  // Recent-row filter
  // --------------------------------------------------------------------------

  logic                   allocating;
  row_key_t               incoming;
  row_key_t               filter_key [FILTER_ROWS];
  logic [FILTER_ROWS-1:0] filter_valid;
  logic [FILTER_ROWS-1:0] filter_hit;
  logic                   offer;
  logic                   queue_push;
  logic                   queue_full;

  assign incoming = record_row;

  for (genvar i = 0; i < FILTER_ROWS; i++) begin : g_filter_hit
    assign filter_hit[i] = filter_valid[i] & (filter_key[i] == incoming);
  end

  assign offer      = allocating & record_fail & ~(|filter_hit);
  assign queue_push = offer & ~queue_full;

  // Only queued rows enter the filter, so a row lost to overflow can retry.
  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      filter_valid <= '0;
    end else if (queue_push) begin
      filter_valid <= {filter_valid[FILTER_ROWS-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      filter_key[0] <= incoming;
      for (int i = 1; i < FILTER_ROWS; i++) begin
        filter_key[i] <= filter_key[i-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row queue
  // --------------------------------------------------------------------------

  row_key_t   queue_key [QUEUE_ROWS];
  logic [2:0] queue_write_pointer;
  logic [2:0] queue_read_pointer;
  logic [3:0] queue_count;
  logic       queue_empty;
  logic       queue_pop;

  assign queue_full  = queue_count[3];
  assign queue_empty = (queue_count == '0);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_key[queue_write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Map access
  // --------------------------------------------------------------------------

  // Order: sent-bit write, self-test, register window, fuse read, engine.
  // The sent bit is written in the cycle after the handshake, before a core
  // reset that follows the handshake can act. The window also takes the
  // self-test's idle cycles; the march only samples read data two cycles
  // after its own reads, and a marched word always reads correctly.
  logic        fuse_pending;
  logic        fuse_active;
  logic        fuse_write_grant;
  logic        fuse_read_grant;
  logic        bist_access;
  logic        window_pending;
  logic        window_grant;
  logic        engine_req;
  logic        engine_write;
  logic [7:0]  engine_index;
  logic [30:0] engine_wdata;
  logic        engine_grant;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;
  logic [31:0] map_hold;
  logic [30:0] entry;

  assign fuse_active      = fuse_req | fuse_pending;
  assign fuse_write_grant = fuse_active & fuse_write;
  assign bist_access      = bist_mode & bist_ce & ~fuse_write_grant;
  assign window_grant     = window_pending & ~fuse_write_grant & ~bist_access;
  assign fuse_read_grant  = fuse_active & ~fuse_write & ~bist_mode & ~window_pending;
  assign engine_grant     = engine_req & ~fuse_active & ~bist_mode & ~window_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      fuse_pending   <= 1'b0;
      window_pending <= 1'b0;
    end else begin
      fuse_pending   <= fuse_active & ~fuse_write_grant & ~fuse_read_grant;
      window_pending <= read_req | (window_pending & ~window_grant);
    end
  end

  always_comb begin
    if (fuse_write_grant) begin
      macro_ce    = 1'b1;
      macro_we    = 1'b1;
      macro_addr  = fuse_index;
      macro_wdata = {1'b0, 3'b111, 12'b0, fuse_row};
    end else if (bist_mode && !window_grant) begin
      macro_ce    = bist_ce;
      macro_we    = bist_we;
      macro_addr  = bist_addr;
      macro_wdata = bist_wdata;
    end else if (window_grant) begin
      macro_ce    = 1'b1;
      macro_we    = 1'b0;
      macro_addr  = read_index;
      macro_wdata = {1'b0, engine_wdata};
    end else if (fuse_active) begin
      macro_ce    = 1'b1;
      macro_we    = 1'b0;
      macro_addr  = fuse_index;
      macro_wdata = {1'b0, engine_wdata};
    end else begin
      macro_ce    = engine_req;
      macro_we    = engine_write;
      macro_addr  = engine_index;
      macro_wdata = {1'b0, engine_wdata};
    end
  end

  sram_256x32 u_map (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  always_ff @(posedge clk) begin
    map_hold <= macro_rdata;
  end

  // Bit 31 is the polarity of the stored word.
  assign entry = map_hold[30:0] ^ {31{map_hold[31]}};

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  logic       fuse_write_done;
  logic [1:0] fuse_read_stage;
  logic [1:0] window_stage;
  logic [1:0] engine_stage;
  logic [7:0] engine_stage_index [2];
  logic       engine_data;
  logic       walk_kill;

  always_ff @(posedge clk) begin
    if (reset) begin
      fuse_write_done <= 1'b0;
      fuse_read_stage <= '0;
      window_stage    <= '0;
      engine_stage    <= '0;
    end else begin
      fuse_write_done <= fuse_write_grant;
      fuse_read_stage <= {fuse_read_stage[0], fuse_read_grant};
      window_stage    <= {window_stage[0], window_grant};
      engine_stage    <= {engine_stage[0] & ~walk_kill, engine_grant & ~engine_write & ~walk_kill};
    end
  end

  always_ff @(posedge clk) begin
    engine_stage_index[0] <= engine_index;
    engine_stage_index[1] <= engine_stage_index[0];
  end

  assign engine_data = engine_stage[1];
  assign fuse_ack    = fuse_write_done | fuse_read_stage[1];
  assign fuse_entry  = entry;
  assign read_ack    = window_stage[1];
  assign read_entry  = entry;
  assign bist_rdata  = map_hold;

  // --------------------------------------------------------------------------
  // Used-spare counts
  // --------------------------------------------------------------------------

  logic [2:0] used_count [64];
  logic       used_clear;
  logic       used_write;
  logic [5:0] used_index;
  logic [2:0] used_value;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 64; b++) begin
      if (reset || used_clear) begin
        used_count[b] <= '0;
      end else if (used_write && used_index == 6'(b)) begin
        used_count[b] <= used_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  logic rebuild_pending;
  logic clear_pending;
  logic finish_pending;
  logic run_ok_held;

  always_ff @(posedge clk) begin
    if (run_finish) begin
      run_ok_held <= run_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      repair_incomplete <= 1'b0;
    end else if (offer && queue_full) begin
      repair_incomplete <= 1'b1;
    end
  end

  assign map_busy   = rebuild_pending | clear_pending | finish_pending;
  assign fuse_pause = clear_pending;

  // --------------------------------------------------------------------------
  // Engine: rows, then commit, rebuild and clear walks
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    ROW_ISSUE,
    ROW_WAIT,
    ROW_WRITE,
    WALK_READ,
    WALK_WRITE
  } engine_state_t;

  typedef enum logic [1:0] {
    WALK_COMMIT,
    WALK_DISCARD,
    WALK_REBUILD,
    WALK_CLEAR
  } walk_mode_t;

  engine_state_t state;
  walk_mode_t    walk_mode;
  row_key_t      row_key;
  logic [2:0]    row_used;
  logic [1:0]    row_issue;
  logic [1:0]    row_seen;
  logic          row_hit;
  logic          row_match;
  logic          row_last_data;
  logic          row_held;
  logic          row_refused;
  logic [8:0]    walk_issue;
  logic [7:0]    walk_target;
  logic [7:0]    walk_response;
  logic [2:0]    walk_used;
  logic [30:0]   walk_wdata;
  logic          walk_new_entry;
  logic          walk_done;
  logic          commit_now;
  logic          start_clear;
  logic          start_commit;

  // A row costs one read per used spare, issued back to back, and at most
  // one write, so it leaves the engine within 8 cycles of leaving the queue.
  assign row_match     = entry[VALID] & (entry[15:0] == row_key[15:0]);
  assign row_last_data = (state == ROW_WAIT) & engine_data & (3'(row_seen) + 3'd1 == row_used);
  assign row_held      = row_hit | row_match;
  assign row_refused   = row_last_data & ~row_held & (row_used == 3'd4);

  // Walk reads go out back to back. An entry that needs a write stops the
  // stream: reads in flight are dropped, the write goes out, and reading
  // resumes at the next entry.
  assign walk_response  = engine_stage_index[1];
  assign walk_used      = used_count[walk_response[7:2]];
  assign walk_new_entry = entry[VALID] & ~entry[COMMITTED];
  assign walk_kill      = (state == WALK_READ) & engine_data & walk_new_entry;
  assign walk_done      = ((state == WALK_WRITE) & engine_grant & (walk_target == 8'hFF)) |
                          ((state == WALK_READ) & engine_data & ~walk_new_entry & (walk_response == 8'hFF));

  assign commit_now   = run_ok_held & ~tsv_flag & ~read_lost;
  assign start_clear  = (state == IDLE) & ~rebuild_pending & clear_pending & fuse_paused;
  assign queue_pop    = (state == IDLE) & ~rebuild_pending & ~start_clear & ~queue_empty;
  assign start_commit = (state == IDLE) & ~rebuild_pending & ~start_clear & queue_empty &
                        finish_pending & ~checker_busy;

  assign engine_req   = (state == ROW_ISSUE) | (state == ROW_WRITE) |
                        ((state == WALK_READ) & ~walk_issue[8]) | (state == WALK_WRITE);
  assign engine_write = ((state == ROW_ISSUE) & (row_used == 3'd0)) |
                        (state == ROW_WRITE) | (state == WALK_WRITE);

  always_comb begin
    case (state)
      ROW_ISSUE:  engine_index = {row_key[21:16], row_issue};
      ROW_WRITE:  engine_index = {row_key[21:16], row_used[1:0]};
      WALK_WRITE: engine_index = walk_target;
      default:    engine_index = walk_issue[7:0];
    endcase
  end

  always_comb begin
    if (state == ROW_ISSUE || state == ROW_WRITE) begin
      engine_wdata = {1'b1, 1'b0, 1'b0, 12'b0, row_key[15:0]};
    end else begin
      engine_wdata = walk_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= IDLE;
      walk_mode       <= WALK_REBUILD;
      allocating      <= 1'b0;
      rebuild_pending <= 1'b1;
      clear_pending   <= 1'b0;
      finish_pending  <= 1'b0;
      lane_done       <= 1'b0;
      discarded       <= 1'b0;
      spare_exhausted <= 1'b0;
      walk_issue      <= '0;
      walk_target     <= '0;
    end else begin
      if (clear_maps) begin
        clear_pending <= 1'b1;
      end

      if (run_start) begin
        allocating      <= 1'b1;
        lane_done       <= 1'b0;
        discarded       <= 1'b0;
        spare_exhausted <= 1'b0;
      end

      // A disabled lane allocated nothing, so it needs no walk.
      if (run_finish) begin
        if (lane_enable) begin
          finish_pending <= 1'b1;
        end else begin
          allocating <= 1'b0;
          lane_done  <= 1'b1;
          discarded  <= ~run_ok;
        end
      end

      if (row_refused) begin
        spare_exhausted <= 1'b1;
      end

      case (state)
        IDLE: begin
          walk_issue  <= '0;
          walk_target <= '0;
          if (rebuild_pending) begin
            walk_mode <= WALK_REBUILD;
            state     <= WALK_READ;
          end else if (start_clear) begin
            walk_mode <= WALK_CLEAR;
            state     <= WALK_WRITE;
          end else if (queue_pop) begin
            state <= ROW_ISSUE;
          end else if (start_commit) begin
            allocating <= 1'b0;
            walk_mode  <= commit_now ? WALK_COMMIT : WALK_DISCARD;
            discarded  <= ~commit_now;
            state      <= WALK_READ;
          end
        end

        ROW_ISSUE: begin
          if (engine_grant) begin
            if (row_used == 3'd0) begin
              state <= IDLE;
            end else if (3'(row_issue) + 3'd1 == row_used) begin
              state <= ROW_WAIT;
            end
          end
        end

        ROW_WAIT: begin
          if (row_last_data) begin
            if (row_held || row_used == 3'd4) begin
              state <= IDLE;
            end else begin
              state <= ROW_WRITE;
            end
          end
        end

        ROW_WRITE: begin
          if (engine_grant) begin
            state <= IDLE;
          end
        end

        WALK_READ: begin
          if (engine_grant) begin
            walk_issue <= walk_issue + 9'd1;
          end
          if (walk_kill) begin
            walk_target <= walk_response;
            state       <= WALK_WRITE;
          end else if (walk_done) begin
            state <= IDLE;
          end
        end

        WALK_WRITE: begin
          if (engine_grant) begin
            walk_target <= walk_target + 8'd1;
            walk_issue  <= {1'b0, walk_target} + 9'd1;
            if (walk_done) begin
              state <= IDLE;
            end else if (walk_mode != WALK_CLEAR) begin
              state <= WALK_READ;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (walk_done) begin
        case (walk_mode)
          WALK_REBUILD: begin
            rebuild_pending <= 1'b0;
          end
          WALK_CLEAR: begin
            clear_pending <= 1'b0;
          end
          default: begin
            finish_pending <= 1'b0;
            lane_done      <= 1'b1;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row in service
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      row_key  <= queue_key[queue_read_pointer];
      row_used <= used_count[queue_key[queue_read_pointer][21:16]];
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      row_issue <= '0;
      row_seen  <= '0;
      row_hit   <= 1'b0;
    end else begin
      if (state == ROW_ISSUE && engine_grant) begin
        row_issue <= row_issue + 2'd1;
      end
      if (engine_data) begin
        row_seen <= row_seen + 2'd1;
        row_hit  <= row_held;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Walk write data and used-spare updates
  // --------------------------------------------------------------------------

  // Committing keeps the sent bit and writes polarity 0. A discard, a
  // rebuild and a clear write the entry as 0.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      walk_wdata <= '0;
    end else if (walk_kill) begin
      walk_wdata <= (walk_mode == WALK_COMMIT) ? (entry | (31'd1 << COMMITTED)) : '0;
    end
  end

  assign used_clear = start_clear;

  always_comb begin
    used_write = 1'b0;
    used_index = walk_response[7:2];
    used_value = walk_used;
    if (state == ROW_ISSUE && row_used == 3'd0) begin
      used_write = engine_grant;
      used_index = row_key[21:16];
      used_value = 3'd1;
    end else if (state == ROW_WRITE) begin
      used_write = engine_grant;
      used_index = row_key[21:16];
      used_value = row_used + 3'd1;
    end else if (state == WALK_READ && engine_data && entry[VALID]) begin
      if (walk_mode == WALK_REBUILD && entry[COMMITTED]) begin
        used_write = 1'b1;
        used_value = 3'(walk_response[1:0]) + 3'd1;
      end else if (walk_mode == WALK_DISCARD && !entry[COMMITTED]) begin
        used_write = 1'b1;
        used_value = walk_used - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Exhausted count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || run_start || clear_counts) begin
      exhausted_count <= '0;
    end else if (row_refused && !(&exhausted_count)) begin
      exhausted_count <= exhausted_count + 32'd1;
    end
  end

endmodule
