module bch_syn
  import gf13_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             srst,
  input  logic             in_valid,
  input  logic [7:0]       in_byte,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [3:0]       in_tag,
  output logic             syn_valid,
  output logic [7:0][12:0] syn,
  output logic [3:0]       syn_tag,
  input  logic             syn_ready
);

  logic [7:0][12:0] accumulator;
  logic [7:0][12:0] stepped;
  logic [7:0][12:0] byte_term;
  logic [7:0][12:0] next_value;

  // horner step per byte: S_i = S_i * alpha^(8i) + sum of bit b * alpha^(i*b)
  for (genvar s = 0; s < 8; s++) begin : g_syndrome
    localparam int I = 2 * s + 1;
    localparam logic [12:0][12:0] BYTE_COLUMN = gf13_power_columns(0, I);

    gf13_mul_const #(
      .POWER(8 * I)
    ) u_step (
      .a(accumulator[s]),
      .y(stepped[s])
    );

    always_comb begin
      byte_term[s] = '0;
      for (int b = 0; b < 8; b++) begin
        byte_term[s] = byte_term[s] ^ ({13{in_byte[b]}} & BYTE_COLUMN[b]);
      end
    end

    assign next_value[s] = (in_first ? 13'd0 : stepped[s]) ^ byte_term[s];
  end

  // running sector
  always_ff @(posedge clk) begin
    if (in_valid) begin
      accumulator <= next_value;
    end
  end

  // finished sector, held for the key equation solver
  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      syn <= next_value;
      syn_tag <= in_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
    end else if (srst) begin
      syn_valid <= 1'b0;
    end else if (in_valid && in_last) begin
      syn_valid <= 1'b1;
    end else if (syn_ready) begin
      syn_valid <= 1'b0;
    end
  end

  // a sector that ends while the previous one still waits would be lost
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n || srst) !(in_valid && in_last && syn_valid && !syn_ready));

endmodule
