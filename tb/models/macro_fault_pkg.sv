// ============================================================================
// macro_fault_pkg.sv
// Stuck-at fault hook shared by the macro models
// ============================================================================

package macro_fault_pkg;

  bit    fault_enable = 1'b0;
  string fault_path   = "";
  int    fault_addr   = 0;
  int    fault_bit    = 0;
  bit    fault_value  = 1'b0;

  function automatic bit path_matches(string instance_path);
    int length;
    length = fault_path.len();
    if (length == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + length <= instance_path.len(); i++) begin
      if (instance_path.substr(i, i + length - 1) == fault_path) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
