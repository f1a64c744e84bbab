module bch_enc (
  input  logic clk,
  input  logic rst_n,
  output logic [1:0] in_ready,
  input  logic [1:0] in_valid,
  input  logic [1:0] in_first,
  input  logic [1:0] in_shift,
  input  logic [1:0][7:0] in_byte,
  output logic [7:0] parity
);

  // g(x) below x^104, coefficient of x^103 first: the product of the minimal polynomials of
  // alpha, alpha^3, ..., alpha^15 over GF(2^13) built on x^13 + x^4 + x^3 + x + 1, all eight
  // distinct and of degree 13. generator_polynomial() of the reference model gives the same value
  localparam logic [103:0] GENERATOR = 104'h15f914e07b0c138741c5c4fb23;

  // remainder change for each feedback bit, from eight serial steps starting at zero
  function automatic logic [7:0][103:0] feedback_columns();
    logic [7:0][103:0] columns;
    logic [103:0] remainder;
    logic feedback;
    for (int j = 0; j < 8; j++) begin
      remainder = '0;
      for (int i = 7; i >= 0; i--) begin
        feedback = remainder[103] ^ (i == j);
        remainder = {remainder[102:0], 1'b0};
        if (feedback) begin
          remainder = remainder ^ GENERATOR;
        end
      end
      columns[j] = remainder;
    end
    return columns;
  endfunction

  localparam logic [7:0][103:0] COLUMNS = feedback_columns();

  // the two remainders swap places every cycle. current belongs to the channel whose turn it is
  // and waiting to the other one. the step writes waiting, so no register needs a select.
  logic turn;
  logic [103:0] current;
  logic [103:0] waiting;
  logic valid;
  logic step;
  logic hold;
  logic [7:0] feedback;
  logic [103:0] next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else begin
      turn <= ~turn;
    end
  end

  assign in_ready[0] = turn;
  assign in_ready[1] = ~turn;

  // one byte step, or a hold when the channel sends nothing
  assign valid = in_valid[turn];
  assign step = valid && !in_first[turn];
  assign hold = !valid;

  always_comb begin
    feedback = in_byte[turn] ^ (current[103:96] & {8{step}});
    if (!valid || in_shift[turn]) begin
      feedback = 8'h00;
    end

    next = (current & {104{hold}}) | ({current[95:0], 8'h00} & {104{step}});
    for (int j = 0; j < 8; j++) begin
      next = next ^ (COLUMNS[j] & {104{feedback[j]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      waiting <= '0;
    end else begin
      current <= waiting;
      waiting <= next;
    end
  end

  // the channel whose in_ready is high finds its remainder in waiting
  assign parity = waiting[103:96];

  channel0_steps_in_turn: assert property (@(posedge clk) disable iff (!rst_n) in_valid[0] |-> !turn);
  channel1_steps_in_turn: assert property (@(posedge clk) disable iff (!rst_n) in_valid[1] |-> turn);

endmodule
