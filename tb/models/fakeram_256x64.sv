// ============================================================================
// fakeram_256x64.sv
// Simulation model of the 256x64 single-port macro
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];
  string       instance_path;

  // Memories start at zero unless the simulator has filled them already.
  initial begin
    instance_path = $sformatf("%m");
    for (int i = 0; i < 256; i++) begin
      if ($isunknown(mem[i])) begin
        mem[i] = '0;
      end
    end
  end

  function automatic logic [63:0] faulty(logic [7:0] address, logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (macro_fault_pkg::fault_enable &&
        int'(address) == macro_fault_pkg::fault_addr &&
        macro_fault_pkg::fault_bit >= 0 &&
        macro_fault_pkg::fault_bit < 64 &&
        macro_fault_pkg::path_matches(instance_path)) begin
      result[macro_fault_pkg::fault_bit] = macro_fault_pkg::fault_value;
    end
    return result;
  endfunction

  // One access per cycle, read data after the edge, rd_out held otherwise
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= faulty(addr_in, mem[addr_in]);
      end
    end
  end

endmodule
