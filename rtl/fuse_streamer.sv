// ============================================================================
// fuse_streamer.sv
// Repair record stream to the fuse controller
// ============================================================================

module fuse_streamer (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        enable,

  // pause requests from the map owners
  input  logic        selftest_pause,
  input  logic        lane0_pause,
  input  logic        lane1_pause,
  output logic        paused,

  // walks in the lanes, a rescan follows each
  input  logic        lane0_map_busy,
  input  logic        lane1_map_busy,

  // repair map access, request pulse per lane
  output logic        lane0_req,
  output logic        lane1_req,
  output logic        map_write,
  output logic [7:0]  map_index,
  output logic [15:0] map_row,
  input  logic        lane0_ack,
  input  logic [30:0] lane0_entry,
  input  logic        lane1_ack,
  input  logic [30:0] lane1_entry,

  // repair stream
  output logic        fuse_valid,
  output logic [31:0] fuse_data,
  input  logic        fuse_ready
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    OFFER,
    MARK
  } stream_state_t;

  stream_state_t state;
  logic [8:0]    position;
  logic          scanning;
  logic          scan_pending;
  logic [1:0]    busy_before;
  logic          pause_any;
  logic          lane_ack;
  logic [30:0]   lane_entry;
  logic          sendable;
  logic          issue;
  logic          valid_hold;
  logic          offer_taken;
  logic [15:0]   row_hold;

  // --------------------------------------------------------------------------
  // Rescan after every walk in a lane
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_before <= '0;
    end else begin
      busy_before <= {lane1_map_busy, lane0_map_busy};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_pending <= 1'b0;
    end else if ((busy_before[0] && !lane0_map_busy) || (busy_before[1] && !lane1_map_busy)) begin
      scan_pending <= 1'b1;
    end else if (state == IDLE && !scanning) begin
      scan_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Scan of both maps
  // --------------------------------------------------------------------------

  // position is {lane, sid, bank, spare}.
  assign pause_any  = selftest_pause | lane0_pause | lane1_pause;
  assign issue      = (state == IDLE) & scanning & enable & ~pause_any;
  assign lane_ack   = position[8] ? lane1_ack : lane0_ack;
  assign lane_entry = position[8] ? lane1_entry : lane0_entry;
  assign sendable   = lane_entry[30] & lane_entry[29] & ~lane_entry[28];

  // fuse_valid is the register itself, so the controller and the streamer
  // judge the same value at every edge, whatever the controller's input delay.
  assign offer_taken = valid_hold & fuse_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      scanning   <= 1'b0;
      position   <= '0;
      valid_hold <= 1'b0;
      lane0_req  <= 1'b0;
      lane1_req  <= 1'b0;
      map_write  <= 1'b0;
    end else begin
      lane0_req <= 1'b0;
      lane1_req <= 1'b0;

      case (state)
        IDLE: begin
          if (!scanning && scan_pending) begin
            scanning <= 1'b1;
            position <= '0;
          end else if (issue) begin
            lane0_req <= ~position[8];
            lane1_req <= position[8];
            map_write <= 1'b0;
            state     <= READ;
          end
        end

        // An entry read while a pause or disable arrives is read again later.
        READ: begin
          if (lane_ack) begin
            if (sendable && enable && !pause_any) begin
              valid_hold <= 1'b1;
              state      <= OFFER;
            end else if (sendable) begin
              state <= IDLE;
            end else begin
              position <= position + 9'd1;
              scanning <= (position != 9'h1FF);
              state    <= IDLE;
            end
          end
        end

        OFFER: begin
          if (offer_taken) begin
            valid_hold <= 1'b0;
            lane0_req  <= ~position[8];
            lane1_req  <= position[8];
            map_write  <= 1'b1;
            state      <= MARK;
          end
        end

        MARK: begin
          if (lane_ack) begin
            position <= position + 9'd1;
            scanning <= (position != 9'h1FF);
            state    <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // The offer is withdrawn one edge before the reset reaches the maps,
      // so a record taken at the last edge still has its sent bit written.
      if (reset_early) begin
        valid_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_hold <= '0;
    end else if (state == READ && lane_ack) begin
      row_hold <= lane_entry[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      paused <= 1'b0;
    end else begin
      paused <= pause_any & (state == IDLE);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign map_index = position[7:0];
  assign map_row   = row_hold;

  assign fuse_valid = valid_hold;
  assign fuse_data  = {1'b1, 6'b0, position[8], position[7:0], row_hold};

endmodule
