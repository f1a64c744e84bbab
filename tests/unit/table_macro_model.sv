module table_macro_model (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic [63:0] array [1024];
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [9:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] q;

  initial begin
    for (int r = 0; r < 1024; r++) begin
      array[r] = 64'd0;
    end
    q = 64'd0;
    dout = 64'd0;
  end

  // wrapper input registers (E1), macro edge (E2), wrapper output register (E3)
  always @(posedge clk) begin
    men_q <= men;
    wen_q <= wen;
    ren_q <= ren;
    addr_q <= addr;
    din_q <= din;
    if (men_q && wen_q) begin
      array[addr_q] <= din_q;
    end else if (men_q && ren_q) begin
      q <= array[addr_q];
    end
    dout <= q;
  end

endmodule
