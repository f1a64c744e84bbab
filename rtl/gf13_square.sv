module gf13_square
  import gf13_pkg::*;
(
  input  logic [12:0] a,
  output logic [12:0] y
);

  localparam logic [12:0][12:0] COLUMN = gf13_power_columns(0, 2);

  always_comb begin
    y = '0;
    for (int k = 0; k < 13; k++) begin
      y = y ^ ({13{a[k]}} & COLUMN[k]);
    end
  end

endmodule
