module metal_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic y
);

  // One kit tie cell, kept through synthesis and placed beside a tie of the other kind, so that the value
  // can be changed on the metal and via layers alone.
  if (VALUE) begin : g_high
    sg13g2_tiehi u_cell (
      .L_HI (y)
    );
  end else begin : g_low
    sg13g2_tielo u_cell (
      .L_LO (y)
    );
  end

endmodule
