// ============================================================================
// lane_window.sv
// Register reads of one read lane
// ============================================================================

module lane_window (
  input  logic              clk,
  input  logic              reset,

  // requests from the register file
  input  logic              reg_req,
  input  logic [15:0]       reg_addr,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  // counts and masks
  input  logic [31:0]       compared_count,
  input  logic [31:0]       failing_count,
  input  logic [9:0]        records_count,
  input  logic [31:0]       unlogged_count,
  input  logic [31:0]       untagged_count,
  input  logic [31:0]       exhausted_count,
  input  logic [35:0]       pin_mask,
  input  logic [35:0]       tsv_flags,
  input  logic [35:0][15:0] pin_counts,

  // fail log records
  output logic              log_req,
  output logic [8:0]        log_number,
  input  logic              log_ack,
  input  logic [63:0]       log_data,

  // repair map entries
  output logic              map_req,
  output logic [7:0]        map_index,
  input  logic              map_ack,
  input  logic [30:0]       map_entry
);

  logic [11:2] address;
  logic        local_pending;
  logic        request_log;
  logic        request_map;
  logic [31:0] local_data;
  logic [5:0]  pin;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  // LOG windows sit at 0x1000 and 0x2000, MAP windows at 0x3000 and 0x3400,
  // counters and pin counts below 0x1000.
  assign request_map = reg_addr[13] & reg_addr[12];
  assign request_log = reg_addr[13] ^ reg_addr[12];

  always_ff @(posedge clk) begin
    if (reset) begin
      local_pending <= 1'b0;
      log_req       <= 1'b0;
      map_req       <= 1'b0;
    end else begin
      local_pending <= reg_req & ~request_map & ~request_log;
      log_req       <= reg_req & request_log;
      map_req       <= reg_req & request_map;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      address <= reg_addr[11:2];
    end
  end

  assign log_number = address[11:3];
  assign map_index  = address[9:2];

  // --------------------------------------------------------------------------
  // Counters, masks and pin counts
  // --------------------------------------------------------------------------

  assign pin = address[7:2];

  always_comb begin
    local_data = '0;
    if (address[9]) begin
      if (pin < 6'd36) begin
        local_data = {16'b0, pin_counts[pin]};
      end
    end else begin
      case (address[5:2])
        4'd0:    local_data = compared_count;
        4'd1:    local_data = failing_count;
        4'd2:    local_data = {22'b0, records_count};
        4'd3:    local_data = unlogged_count;
        4'd4:    local_data = untagged_count;
        4'd5:    local_data = exhausted_count;
        4'd6:    local_data = pin_mask[31:0];
        4'd7:    local_data = {28'b0, pin_mask[35:32]};
        4'd8:    local_data = tsv_flags[31:0];
        4'd9:    local_data = {28'b0, tsv_flags[35:32]};
        default: local_data = '0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= local_pending | log_ack | map_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (local_pending) begin
      reg_rdata <= local_data;
    end else if (log_ack) begin
      reg_rdata <= address[2] ? log_data[63:32] : log_data[31:0];
    end else if (map_ack) begin
      reg_rdata <= {1'b0, map_entry};
    end
  end

endmodule
