module secded_decode (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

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

  function automatic logic [63:0] syndrome_cover(int k);
    logic [63:0] mask;
    for (int p = 0; p < 64; p++) begin
      mask[p] = (p != 0) && (((p >> k) & 1) == 1);
    end
    return mask;
  endfunction

  logic [5:0] syndrome;
  logic       overall;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      syndrome[k] = ^(code & syndrome_cover(k));
    end
  end

  assign overall = ^code;
  assign corrected = overall;
  assign uncorrectable = !overall && (syndrome != 6'd0);

  // a single error at position syndrome is flipped back, and position 0 holds no data
  always_comb begin
    for (int i = 0; i < 57; i++) begin
      data[i] = code[data_position(i)] ^ (overall && (syndrome == 6'(data_position(i))));
    end
  end

endmodule
