module restore_copy_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        raise,
  input  logic        advance,
  input  logic        hold,
  input  logic [2:0]  state_sel,
  input  logic        state_load,
  input  logic [31:0] load_word,
  input  logic        ckpt_clear,
  output logic        ckpt_req,
  output logic [31:0] state_word
);

  logic [7:0][31:0] state;

  assign state_word = state[state_sel];

  // word 7 counts running cycles, so a copy that is not held drifts away from the others
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      ckpt_req <= 1'b0;
    end else begin
      if (state_load) begin
        state[state_sel] <= load_word;
      end else if (!hold && advance) begin
        state[7] <= state[7] + 32'd1;
      end
      if (ckpt_clear) begin
        ckpt_req <= 1'b0;
      end else if (raise && !hold) begin
        ckpt_req <= 1'b1;
      end
    end
  end

endmodule
