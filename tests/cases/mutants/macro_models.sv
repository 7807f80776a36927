// ============================================================================
// macro_models.sv
// Formal models of the SRAM macros and clock gate
// ============================================================================

// One access per cycle, read data registered, rd_out held otherwise
module single_port_ram #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS    = 64
) (
  input  logic                    clk,
  input  logic                    ce_in,
  input  logic                    we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [DATA_BITS-1:0]    wd_in,
  output logic [DATA_BITS-1:0]    rd_out
);

  logic [DATA_BITS-1:0] mem [2**ADDRESS_BITS];
  logic                 write;
  logic [DATA_BITS-1:0] stored;

  // A proof may cut the array out at write and stored.
  assign write  = ce_in & we_in;
  assign stored = mem[addr_in];

  always_ff @(posedge clk) begin
    if (write) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in & ~we_in) begin
      rd_out <= stored;
    end
  end

endmodule

// Kit macros by name
module fakeram7_64x28 (input logic clk, ce_in, we_in, input logic [5:0] addr_in, input logic [27:0] wd_in,
                       output logic [27:0] rd_out);
  single_port_ram #(.ADDRESS_BITS(6), .DATA_BITS(28)) u_ram (.*);
endmodule

module fakeram7_256x32 (input logic clk, ce_in, we_in, input logic [7:0] addr_in, input logic [31:0] wd_in,
                        output logic [31:0] rd_out);
  single_port_ram #(.ADDRESS_BITS(8), .DATA_BITS(32)) u_ram (.*);
endmodule

module fakeram_256x64 (input logic clk, ce_in, we_in, input logic [7:0] addr_in, input logic [63:0] wd_in,
                       output logic [63:0] rd_out);
  single_port_ram #(.ADDRESS_BITS(8), .DATA_BITS(64)) u_ram (.*);
endmodule

// Latch open while CLK is low, as in the library cell
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
