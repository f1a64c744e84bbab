package gf13_pkg;

  // x^13 = x^4 + x^3 + x + 1
  localparam logic [12:0] GF13_REDUCE = 13'h001b;
  localparam int GF13_ORDER = 8191;

  function automatic logic [12:0] gf13_times_x(input logic [12:0] a);
    return {a[11:0], 1'b0} ^ ({13{a[12]}} & GF13_REDUCE);
  endfunction

  function automatic logic [12:0] gf13_multiply(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] product;
    logic [12:0] shifted;
    product = '0;
    shifted = a;
    for (int k = 0; k < 13; k++) begin
      if (b[k]) begin
        product = product ^ shifted;
      end
      shifted = gf13_times_x(shifted);
    end
    return product;
  endfunction

  function automatic logic [12:0] gf13_alpha(input int exponent);
    logic [12:0] result;
    logic [12:0] base;
    int e;
    e = exponent % GF13_ORDER;
    if (e < 0) begin
      e = e + GF13_ORDER;
    end
    result = 13'd1;
    base = 13'd2;
    for (int k = 0; k < 13; k++) begin
      if (e[k]) begin
        result = gf13_multiply(result, base);
      end
      base = gf13_multiply(base, base);
    end
    return result;
  endfunction

  // column k = factor * alpha^k, the matrix of a constant multiplier
  function automatic logic [12:0][12:0] gf13_columns(input logic [12:0] factor);
    logic [12:0][12:0] column;
    column[0] = factor;
    for (int k = 1; k < 13; k++) begin
      column[k] = gf13_times_x(column[k - 1]);
    end
    return column;
  endfunction

  // column k = alpha^(first + step * k)
  function automatic logic [12:0][12:0] gf13_power_columns(input int first, input int step);
    logic [12:0][12:0] column;
    for (int k = 0; k < 13; k++) begin
      column[k] = gf13_alpha(first + step * k);
    end
    return column;
  endfunction

endpackage
