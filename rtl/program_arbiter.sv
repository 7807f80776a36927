// ============================================================================
// program_arbiter.sv
// Program store port shared by self-test, fetch and APB
// ============================================================================

module program_arbiter (
  input  logic        clk,
  input  logic        reset,

  // self-test, owns the port while bist_mode is 1
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_address,
  input  logic [27:0] bist_wdata,
  output logic [27:0] stored_word,

  // instruction fetch, served at once
  input  logic        fetch_request,
  input  logic [5:0]  fetch_address,
  output logic        fetch_valid,
  output logic [26:0] fetch_instruction,

  // register file, held until program_ack
  input  logic        program_request,
  input  logic        program_write,
  input  logic [5:0]  program_address,
  input  logic [26:0] program_wdata,
  output logic        program_ack,
  output logic [26:0] program_rdata,

  // macro pins
  output logic        macro_ce,
  output logic        macro_we,
  output logic [5:0]  macro_address,
  output logic [27:0] macro_wdata,
  input  logic [27:0] macro_rdata
);

  // --------------------------------------------------------------------------
  // Port select
  // --------------------------------------------------------------------------

  logic program_busy;
  logic program_grant;
  logic read_issued;
  logic fetch_issued;
  logic program_issued;

  assign program_grant = program_request & ~program_busy & ~fetch_request & ~bist_mode;

  // APB writes store the word with polarity 0.
  always_comb begin
    if (bist_mode) begin
      macro_ce      = bist_ce;
      macro_we      = bist_we;
      macro_address = bist_address;
      macro_wdata   = bist_wdata;
    end else if (fetch_request) begin
      macro_ce      = 1'b1;
      macro_we      = 1'b0;
      macro_address = fetch_address;
      macro_wdata   = '0;
    end else begin
      macro_ce      = program_grant;
      macro_we      = program_write;
      macro_address = program_address;
      macro_wdata   = {1'b0, program_wdata};
    end
  end

  // --------------------------------------------------------------------------
  // Read data and responses
  // --------------------------------------------------------------------------

  // Read data is registered straight from the macro. The word read in
  // cycle k is on stored_word in cycle k + 2.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued    <= 1'b0;
      fetch_issued   <= 1'b0;
      program_issued <= 1'b0;
      fetch_valid    <= 1'b0;
      program_ack    <= 1'b0;
      program_busy   <= 1'b0;
      stored_word    <= '0;
    end else begin
      read_issued    <= macro_ce & ~macro_we;
      fetch_issued   <= ~bist_mode & fetch_request;
      program_issued <= program_grant;
      fetch_valid    <= fetch_issued;
      program_ack    <= program_issued;

      if (program_grant) begin
        program_busy <= 1'b1;
      end else if (program_ack) begin
        program_busy <= 1'b0;
      end

      if (read_issued) begin
        stored_word <= macro_rdata;
      end
    end
  end

  // Every reader corrects the word by its polarity bit.
  assign fetch_instruction = stored_word[26:0] ^ {27{stored_word[27]}};
  assign program_rdata     = fetch_instruction;

endmodule
