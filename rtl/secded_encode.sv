module secded_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // code position of data bit i, the i-th position that is neither 0 nor a power of two
  function automatic int data_position(int index);
    int count;
    count = 0;
    for (int p = 3; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) begin
          return p;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [63:0] check_cover(int k);
    logic [63:0] mask;
    for (int p = 0; p < 64; p++) begin
      mask[p] = (p != 0) && (((p >> k) & 1) == 1) && (p != (1 << k));
    end
    return mask;
  endfunction

  logic [63:0] placed;
  logic [5:0] check;

  always_comb begin
    placed = '0;
    for (int i = 0; i < 57; i++) begin
      placed[data_position(i)] = data[i];
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      check[k] = ^(placed & check_cover(k));
    end
  end

  always_comb begin
    code = placed;
    for (int k = 0; k < 6; k++) begin
      code[1 << k] = check[k];
    end
    code[0] = ^(placed[63:1]) ^ (^check);
  end

endmodule
