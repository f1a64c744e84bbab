module gf13_mul_const
  import gf13_pkg::*;
#(
  parameter int POWER = 0
) (
  input  logic [12:0] a,
  output logic [12:0] y
);

  localparam logic [12:0][12:0] COLUMN = gf13_columns(gf13_alpha(POWER));

  always_comb begin
    y = '0;
    for (int k = 0; k < 13; k++) begin
      y = y ^ ({13{a[k]}} & COLUMN[k]);
    end
  end

endmodule
