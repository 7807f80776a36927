// ============================================================================
// metal_constant.sv
// Constant bits from tie cell pairs of the cell library
// ============================================================================

module metal_constant #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // Each bit has a tie-high and a tie-low cell side by side and takes its
  // value from one of them. The other one stays with its output open, so
  // that a change in the metal layers alone can move the bit to it. The
  // cells and their nets carry keep, because synthesis removes a cell that
  // drives nothing and would carry a constant into the read logic.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
