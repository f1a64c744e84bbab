module tmr_restore
  import ssr_pkg::*;
(
  input  logic             clk,
  input  logic [2:0]       rst_n_copy,
  input  logic [2:0]       ckpt_req,
  input  logic [2:0][31:0] state_word,
  output logic [2:0]       hold,
  output logic [2:0]       state_load,
  output logic [2:0]       ckpt_clear,
  output logic [2:0][2:0]  state_sel,
  output logic [2:0][31:0] load_word,
  output logic [2:0][9:0]  recoveries,
  output logic             recovery_evt,
  input  logic             recovery_clear,
  output logic             walk_active
);

  localparam int LAST_LOAD_STEP = 2 * STATE_WORDS;

  typedef struct packed {
    logic [4:0] step;
    logic       hold;
    logic [2:0] sel;
    logic       load;
    logic       clear;
  } walk_t;

  // step 0 is idle. steps 1 to 16 take two cycles a word: the first selects it, so that the three words are
  // registered here, and the second loads the vote of those registers. step 17 clears, any other value returns to idle
  function automatic walk_t walk_next(logic [4:0] step, logic start);
    walk_t next;
    logic [3:0] index;
    next = '0;
    if (step == 5'd0) begin
      next.step = start ? 5'd1 : 5'd0;
    end else if (step <= 5'(LAST_LOAD_STEP)) begin
      next.step = step + 5'd1;
    end
    index = 4'(next.step - 5'd1);
    if (next.step != 5'd0 && next.step <= 5'(LAST_LOAD_STEP)) begin
      next.hold = 1'b1;
      next.sel = index[3:1];
      next.load = index[0];
    end else if (next.step == 5'(LAST_LOAD_STEP + 1)) begin
      next.hold = 1'b1;
      next.clear = 1'b1;
    end
    return next;
  endfunction

  function automatic logic majority(logic a, logic b, logic c);
    return (a && b) || (a && c) || (b && c);
  endfunction

  logic ckpt_vote;

  assign ckpt_vote = majority(ckpt_req[0], ckpt_req[1], ckpt_req[2]);

  // the three walk controllers are equal, so they are kept apart by name or synthesis would merge them
  (* keep *) logic [4:0] step_copy0;
  (* keep *) logic [4:0] step_copy1;
  (* keep *) logic [4:0] step_copy2;
  (* keep *) logic       hold_copy0;
  (* keep *) logic       hold_copy1;
  (* keep *) logic       hold_copy2;
  (* keep *) logic [2:0] sel_copy0;
  (* keep *) logic [2:0] sel_copy1;
  (* keep *) logic [2:0] sel_copy2;
  (* keep *) logic       load_copy0;
  (* keep *) logic       load_copy1;
  (* keep *) logic       load_copy2;
  (* keep *) logic       clear_copy0;
  (* keep *) logic       clear_copy1;
  (* keep *) logic       clear_copy2;

  always_ff @(posedge clk or negedge rst_n_copy[0]) begin
    if (!rst_n_copy[0]) begin
      {step_copy0, hold_copy0, sel_copy0, load_copy0, clear_copy0} <= '0;
    end else begin
      {step_copy0, hold_copy0, sel_copy0, load_copy0, clear_copy0} <= walk_next(step_copy0, ckpt_vote);
    end
  end

  always_ff @(posedge clk or negedge rst_n_copy[1]) begin
    if (!rst_n_copy[1]) begin
      {step_copy1, hold_copy1, sel_copy1, load_copy1, clear_copy1} <= '0;
    end else begin
      {step_copy1, hold_copy1, sel_copy1, load_copy1, clear_copy1} <= walk_next(step_copy1, ckpt_vote);
    end
  end

  always_ff @(posedge clk or negedge rst_n_copy[2]) begin
    if (!rst_n_copy[2]) begin
      {step_copy2, hold_copy2, sel_copy2, load_copy2, clear_copy2} <= '0;
    end else begin
      {step_copy2, hold_copy2, sel_copy2, load_copy2, clear_copy2} <= walk_next(step_copy2, ckpt_vote);
    end
  end

  // each copy's word is registered before the vote, so no path runs from a copy's select back into a copy
  logic [2:0][31:0] word_held;
  logic [31:0]      word_vote;

  always_ff @(posedge clk) begin
    word_held <= state_word;
  end

  vote3 #(
    .WIDTH (32)
  ) u_word_vote (
    .in0   (word_held[0]),
    .in1   (word_held[1]),
    .in2   (word_held[2]),
    .voted (word_vote)
  );

  // votes at each copy's boundary
  logic [2:0] load_vote;
  logic [2:0] differ;

  for (genvar k = 0; k < 3; k++) begin : g_boundary
    vote3 #(
      .WIDTH (3)
    ) u_sel_vote (
      .in0   (sel_copy0),
      .in1   (sel_copy1),
      .in2   (sel_copy2),
      .voted (state_sel[k])
    );

    assign load_word[k] = word_vote;
    assign hold[k] = majority(hold_copy0, hold_copy1, hold_copy2);
    assign load_vote[k] = majority(load_copy0, load_copy1, load_copy2);
    assign ckpt_clear[k] = majority(clear_copy0, clear_copy1, clear_copy2);
    assign state_load[k] = load_vote[k] && word_held[k] != load_word[k];

    // recovery count of copy k
    logic       differed;
    logic [9:0] count;

    always_ff @(posedge clk or negedge rst_n_copy[k]) begin
      if (!rst_n_copy[k]) begin
        differed <= 1'b0;
        count <= 10'd0;
      end else begin
        if (ckpt_clear[k]) begin
          differed <= 1'b0;
        end else if (state_load[k]) begin
          differed <= 1'b1;
        end
        if (recovery_clear) begin
          count <= 10'd0;
        end else if (ckpt_clear[k] && differed && count != 10'h3ff) begin
          count <= count + 10'd1;
        end
      end
    end

    assign differ[k] = differed;
    assign recoveries[k] = count;
  end

  assign recovery_evt = ckpt_clear[0] && differ != 3'd0;
  assign walk_active = hold[0];

endmodule
