module gf13_mul
  import gf13_pkg::*;
(
  input  logic [12:0] a,
  input  logic [12:0] b,
  output logic [12:0] p
);

  localparam logic [12:0][12:0] FOLD = gf13_power_columns(13, 1);

  logic [24:0] product;

  // partial products
  always_comb begin
    product = '0;
    for (int i = 0; i < 13; i++) begin
      for (int j = 0; j < 13; j++) begin
        product[i + j] = product[i + j] ^ (a[i] & b[j]);
      end
    end
  end

  // fold x^13..x^24 back with constant columns, so each output bit is one flat xor
  always_comb begin
    p = product[12:0];
    for (int k = 13; k < 25; k++) begin
      p = p ^ ({13{product[k]}} & FOLD[k - 13]);
    end
  end

endmodule
