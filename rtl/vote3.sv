module vote3 #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  output logic [WIDTH-1:0] voted
);

  assign voted = (in0 & in1) | (in1 & in2) | (in0 & in2);

endmodule
