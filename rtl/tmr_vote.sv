module tmr_vote #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  output logic [WIDTH-1:0] voted,
  output logic [2:0]       disagree
);

  vote3 #(
    .WIDTH (WIDTH)
  ) u_vote (
    .in0   (in0),
    .in1   (in1),
    .in2   (in2),
    .voted (voted)
  );

  assign disagree[0] = |(in0 ^ voted);
  assign disagree[1] = |(in1 ^ voted);
  assign disagree[2] = |(in2 ^ voted);

endmodule
