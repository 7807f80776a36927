// ============================================================================
// block_ports.sv
// Port lists of the two compared blocks
// ============================================================================

module release_block (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         fuse_valid,
  output logic [31:0]  fuse_data,
  input  logic         fuse_ready,
  output logic [143:0] wr0_data,
  output logic [23:0]  wr0_cmd,
  output logic         wclk0,
  output logic [143:0] wr1_data,
  output logic [23:0]  wr1_cmd,
  output logic         wclk1,
  input  logic         rclk0,
  input  logic         rd0_valid,
  input  logic [143:0] rd0_data,
  input  logic         rclk1,
  input  logic         rd1_valid,
  input  logic [143:0] rd1_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
endmodule

module mutant_block (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         fuse_valid,
  output logic [31:0]  fuse_data,
  input  logic         fuse_ready,
  output logic [143:0] wr0_data,
  output logic [23:0]  wr0_cmd,
  output logic         wclk0,
  output logic [143:0] wr1_data,
  output logic [23:0]  wr1_cmd,
  output logic         wclk1,
  input  logic         rclk0,
  input  logic         rd0_valid,
  input  logic [143:0] rd0_data,
  input  logic         rclk1,
  input  logic         rd1_valid,
  input  logic [143:0] rd1_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
endmodule
