`timescale 1ns/1ps
module tb_secded;

  logic [56:0] data;
  logic [63:0] code;
  logic [63:0] received;
  logic [56:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  int          errors;
  int          checks;

  secded_encode u_encode (.data(data), .code(code));
  secded_decode u_decode (.code(received), .data(decoded), .corrected(corrected), .uncorrectable(uncorrectable));

  // codeword built from the definition: data in the non-power-of-two positions, each check bit
  // chosen so that the indices of all set bits XOR to zero, bit 0 the parity of bits 1 to 63
  function automatic logic [63:0] reference_code(logic [56:0] value);
    logic [63:0] word;
    logic [5:0]  syndrome;
    int          index;
    word = '0;
    index = 0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        word[p] = value[index];
        index++;
      end
    end
    syndrome = '0;
    for (int p = 1; p < 64; p++) begin
      if (word[p]) begin
        syndrome ^= 6'(p);
      end
    end
    for (int k = 0; k < 6; k++) begin
      word[1 << k] = syndrome[k];
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  task automatic expect_decode(logic [63:0] word, logic [56:0] value, logic single, logic double, string what);
    received = word;
    #1;
    checks++;
    if (corrected !== single || uncorrectable !== double || (!double && decoded !== value)) begin
      errors++;
      $display("FAIL %s: corrected %b uncorrectable %b data %h, expected %b %b %h", what, corrected, uncorrectable, decoded, single, double, value);
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;

    // all-zero word is a codeword
    data = '0;
    #1;
    if (code !== 64'd0) begin
      errors++;
      $display("FAIL zero data gives %h", code);
    end
    expect_decode(64'd0, 57'd0, 1'b0, 1'b0, "zero word");

    for (int trial = 0; trial < 400; trial++) begin
      if (trial < 57) begin
        data = 57'd1 << trial;
      end else begin
        data = {$urandom(), $urandom()};
      end
      #1;
      if (code !== reference_code(data)) begin
        errors++;
        $display("FAIL encode %h: %h, expected %h", data, code, reference_code(data));
      end
      expect_decode(code, data, 1'b0, 1'b0, "clean");
      for (int p = 0; p < 64; p++) begin
        expect_decode(code ^ (64'd1 << p), data, 1'b1, 1'b0, $sformatf("single at %0d", p));
      end
      for (int n = 0; n < 20; n++) begin
        int a;
        int b;
        a = $urandom_range(63);
        b = (a + 1 + $urandom_range(62)) % 64;
        expect_decode(code ^ (64'd1 << a) ^ (64'd1 << b), data, 1'b0, 1'b1, $sformatf("double at %0d %0d", a, b));
      end
    end

    $display("secded: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "secded checks failed");
    end
    $finish;
  end

endmodule
