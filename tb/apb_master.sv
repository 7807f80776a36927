// ============================================================================
// apb_master.sv
// APB requester for the testbench
// ============================================================================

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int READY_LIMIT = 2000;

  int errors;
  int transfers;
  int wait_cycles_max;
  int last_cycles;      // pclk cycles from the setup phase to the response
  bit active;

  // the bus goes idle at a falling edge with no transfer going on
  always @(negedge pclk)
    if (!active) begin
      psel    = 1'b0;
      penable = 1'b0;
      pwrite  = 1'b0;
    end

  initial begin
    psel            = 1'b0;
    penable         = 1'b0;
    pwrite          = 1'b0;
    paddr           = '0;
    pwdata          = '0;
    errors          = 0;
    transfers       = 0;
    wait_cycles_max = 0;
    last_cycles     = 0;
    active          = 0;
  end

  // Inputs change at the falling edge, which stands for the 4.5 ns input
  // delay, and outputs are taken at the rising edge. A transfer cut by
  // presetn ends with completed = 0. With immediate = 1 the setup phase is
  // driven at once, for an access in the first cycle after a reset.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output bit completed,
                          input bit immediate = 0);
    int wait_cycles;

    completed   = 0;
    slverr      = 0;
    rdata       = '0;
    last_cycles = 0;
    active      = 1;
    if (!immediate)
      @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? wdata : $urandom;
    @(negedge pclk);
    if (!presetn) begin
      psel    = 1'b0;
      penable = 1'b0;
      active  = 0;
      return;
    end
    penable     = 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge pclk);
      if (!presetn)
        break;
      if (pready === 1'b1) begin
        rdata     = prdata;
        slverr    = pslverr;
        completed = 1;
        break;
      end
      if (pready !== 1'b0) begin
        errors++;
        $display("BENCH FAIL: %t APB pready is %b during a transfer to %h", $realtime, pready, address);
      end
      wait_cycles++;
      if (wait_cycles > READY_LIMIT) begin
        errors++;
        $display("BENCH FAIL: %t APB transfer to %h got no pready in %0d cycles", $realtime, address, READY_LIMIT);
        break;
      end
    end
    last_cycles = wait_cycles + 2;
    if (wait_cycles > wait_cycles_max)
      wait_cycles_max = wait_cycles;
    transfers++;
    active = 0;
  endtask

endmodule
