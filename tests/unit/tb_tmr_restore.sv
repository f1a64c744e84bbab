`timescale 1ns/1ps
module tb_tmr_restore;

  logic             clk;
  logic [2:0]       rst_n_copy;
  logic             rst_n_models;
  logic [2:0]       raise;
  logic             advance;
  logic [2:0]       ckpt_req;
  logic [2:0][31:0] state_word;
  logic [2:0]       hold;
  logic [2:0]       state_load;
  logic [2:0]       ckpt_clear;
  logic [2:0][2:0]  state_sel;
  logic [2:0][31:0] load_word;
  logic [2:0][9:0]  recoveries;
  logic             recovery_evt;
  logic             recovery_clear;
  logic             walk_active;

  int checks;
  int errors;

  tmr_restore u_dut (.*);

  restore_copy_model u_copy0 (.clk(clk), .rst_n(rst_n_models), .raise(raise[0]), .advance(advance), .hold(hold[0]),
    .state_sel(state_sel[0]), .state_load(state_load[0]), .load_word(load_word[0]), .ckpt_clear(ckpt_clear[0]),
    .ckpt_req(ckpt_req[0]), .state_word(state_word[0]));
  restore_copy_model u_copy1 (.clk(clk), .rst_n(rst_n_models), .raise(raise[1]), .advance(advance), .hold(hold[1]),
    .state_sel(state_sel[1]), .state_load(state_load[1]), .load_word(load_word[1]), .ckpt_clear(ckpt_clear[1]),
    .ckpt_req(ckpt_req[1]), .state_word(state_word[1]));
  restore_copy_model u_copy2 (.clk(clk), .rst_n(rst_n_models), .raise(raise[2]), .advance(advance), .hold(hold[2]),
    .state_sel(state_sel[2]), .state_load(state_load[2]), .load_word(load_word[2]), .ckpt_clear(ckpt_clear[2]),
    .ckpt_req(ckpt_req[2]), .state_word(state_word[2]));

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic check(logic condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic logic copies_equal();
    return u_copy0.state == u_copy1.state && u_copy0.state == u_copy2.state;
  endfunction

  // upsets of one walk controller, deposited between clock edges
  localparam int UPSET_NONE = 0;
  localparam int UPSET_SEL = 1;
  localparam int UPSET_LOAD = 2;
  localparam int UPSET_HOLD = 3;
  localparam int UPSET_CLEAR = 4;
  localparam int UPSET_STEP = 5;
  localparam int UPSET_RESET = 6;

  task automatic upset_controller(int kind, int controller);
    case (kind)
      UPSET_SEL: begin
        case (controller)
          0: u_dut.sel_copy0 = ~u_dut.sel_copy0;
          1: u_dut.sel_copy1 = ~u_dut.sel_copy1;
          default: u_dut.sel_copy2 = ~u_dut.sel_copy2;
        endcase
      end
      UPSET_LOAD: begin
        case (controller)
          0: u_dut.load_copy0 = ~u_dut.load_copy0;
          1: u_dut.load_copy1 = ~u_dut.load_copy1;
          default: u_dut.load_copy2 = ~u_dut.load_copy2;
        endcase
      end
      UPSET_HOLD: begin
        case (controller)
          0: u_dut.hold_copy0 = ~u_dut.hold_copy0;
          1: u_dut.hold_copy1 = ~u_dut.hold_copy1;
          default: u_dut.hold_copy2 = ~u_dut.hold_copy2;
        endcase
      end
      UPSET_CLEAR: begin
        case (controller)
          0: u_dut.clear_copy0 = ~u_dut.clear_copy0;
          1: u_dut.clear_copy1 = ~u_dut.clear_copy1;
          default: u_dut.clear_copy2 = ~u_dut.clear_copy2;
        endcase
      end
      UPSET_STEP: begin
        case (controller)
          0: u_dut.step_copy0 = u_dut.step_copy0 ^ 4'b0100;
          1: u_dut.step_copy1 = u_dut.step_copy1 ^ 4'b0100;
          default: u_dut.step_copy2 = u_dut.step_copy2 ^ 4'b0100;
        endcase
      end
      default: begin
      end
    endcase
  endtask

  // one checkpoint, asked for by the copies in raisers and watched cycle by cycle
  int walk_loads [3];
  int walk_recoveries;

  task automatic walk(logic [2:0] raisers, int upset_kind, int upset_controller_index, int upset_cycle, string what);
    int cycle;
    int held;
    logic [2:0] loads_seen;
    walk_loads = '{0, 0, 0};
    walk_recoveries = 0;
    raise = raisers;
    @(negedge clk);
    raise = 3'b000;
    cycle = 0;
    held = 0;
    while (cycle < 24) begin
      if (upset_kind == UPSET_RESET && cycle == upset_cycle) begin
        rst_n_copy[upset_controller_index] = 1'b0;
      end else if (cycle == upset_cycle) begin
        upset_controller(upset_kind, upset_controller_index);
      end
      #1;
      check(hold[0] == hold[1] && hold[0] == hold[2], $sformatf("%s: hold alike at every copy", what));
      check(ckpt_clear[0] == ckpt_clear[1] && ckpt_clear[0] == ckpt_clear[2], $sformatf("%s: clear alike", what));
      if (hold[0]) begin
        if (held < 16) begin
          check(state_sel[0] == 3'(held / 2) && state_sel[1] == 3'(held / 2) && state_sel[2] == 3'(held / 2),
                $sformatf("%s: select %0d in walk cycle %0d", what, state_sel[0], held));
          check(!ckpt_clear[0], $sformatf("%s: no clear while loading", what));
        end else begin
          check(ckpt_clear[0], $sformatf("%s: clear in the last walk cycle", what));
        end
        for (int k = 0; k < 3; k++) begin
          if (state_load[k]) begin
            walk_loads[k]++;
          end
        end
        if (recovery_evt) begin
          walk_recoveries++;
        end
        held++;
      end else begin
        check(state_load == 3'b000, $sformatf("%s: no load outside a walk", what));
        check(!recovery_evt, $sformatf("%s: no recovery event outside a walk", what));
      end
      @(negedge clk);
      if (upset_kind == UPSET_RESET && cycle == upset_cycle) begin
        rst_n_copy[upset_controller_index] = 1'b1;
      end
      cycle++;
    end
    check(held == 17, $sformatf("%s: held for %0d cycles, not 17", what, held));
    check(copies_equal(), $sformatf("%s: copies equal after the walk", what));
    check(ckpt_req == 3'b000, $sformatf("%s: checkpoint requests cleared", what));

    // a controller knocked out of step finishes its own walk alone, outvoted
    cycle = 0;
    while ((u_dut.step_copy0 != 0 || u_dut.step_copy1 != 0 || u_dut.step_copy2 != 0) && cycle < 24) begin
      #1;
      check(hold == 3'b000 && state_load == 3'b000 && ckpt_clear == 3'b000, $sformatf("%s: late controller masked", what));
      @(negedge clk);
      cycle++;
    end
    check(u_dut.step_copy0 == 0 && u_dut.step_copy1 == 0 && u_dut.step_copy2 == 0, $sformatf("%s: controllers idle", what));
  endtask

  task automatic flip_state(int copy, int word, int bit_index);
    case (copy)
      0: u_copy0.state[word][bit_index] = ~u_copy0.state[word][bit_index];
      1: u_copy1.state[word][bit_index] = ~u_copy1.state[word][bit_index];
      default: u_copy2.state[word][bit_index] = ~u_copy2.state[word][bit_index];
    endcase
  endtask

  logic [2:0][9:0] counts;
  logic [7:0][31:0] pattern;

  initial begin
    checks = 0;
    errors = 0;
    raise = 3'b000;
    advance = 1'b0;
    recovery_clear = 1'b0;
    rst_n_copy = 3'b000;
    rst_n_models = 1'b0;
    repeat (2) @(negedge clk);
    rst_n_copy = 3'b111;
    rst_n_models = 1'b1;
    @(negedge clk);
    for (int w = 0; w < 8; w++) begin
      pattern[w] = $urandom();
    end
    u_copy0.state = pattern;
    u_copy1.state = pattern;
    u_copy2.state = pattern;

    // a walk over equal copies loads nothing
    walk(3'b111, UPSET_NONE, 0, 0, "clean walk");
    check(walk_loads[0] == 0 && walk_loads[1] == 0 && walk_loads[2] == 0, "clean walk loads nothing");
    check(walk_recoveries == 0 && recoveries == '0, "clean walk counts nothing");

    // an upset copy is restored where it differs and counted
    for (int k = 0; k < 3; k++) begin
      for (int w = 0; w < 8; w += 7) begin
        counts = recoveries;
        flip_state(k, (w + k) % 8, 31 - 5 * k);
        advance = 1'b1;
        walk(3'b111, UPSET_NONE, 0, 0, $sformatf("copy %0d word %0d upset", k, (w + k) % 8));
        advance = 1'b0;
        check(walk_loads[k] == 1 && walk_loads[(k + 1) % 3] == 0 && walk_loads[(k + 2) % 3] == 0,
              $sformatf("only copy %0d loads, once", k));
        check(walk_recoveries == 1, "one recovery event");
        check(recoveries[k] == counts[k] + 1 && recoveries[(k + 1) % 3] == counts[(k + 1) % 3], $sformatf("copy %0d counted", k));
      end
    end

    // the upset copy need not ask, two requests start the walk
    flip_state(1, 4, 0);
    walk(3'b101, UPSET_NONE, 0, 0, "two of three ask");
    check(walk_loads[1] == 1, "silent copy restored");

    // one request alone starts nothing
    raise = 3'b010;
    @(negedge clk);
    raise = 3'b000;
    repeat (15) begin
      @(negedge clk);
      check(hold == 3'b000, "one request alone holds nothing");
    end
    walk(3'b101, UPSET_NONE, 0, 0, "walk after a lone request");

    // an upset in any register of one controller, at any cycle of a walk, reaches no copy
    for (int kind = UPSET_SEL; kind <= UPSET_RESET; kind++) begin
      for (int c = 0; c < 3; c++) begin
        for (int at = 1; at < 12; at += 3) begin
          flip_state((c + 1) % 3, at % 8, at);
          walk(3'b111, kind, c, at, $sformatf("upset %0d in controller %0d at cycle %0d", kind, c, at));
          check(walk_loads[(c + 1) % 3] == 1, $sformatf("upset %0d in controller %0d: copy restored", kind, c));
        end
      end
    end

    // a controller upset while idle makes a lone walk, which the others outvote
    for (int c = 0; c < 3; c++) begin
      @(negedge clk);
      upset_controller(UPSET_STEP, c);
      repeat (12) begin
        #1;
        check(hold == 3'b000 && state_load == 3'b000 && ckpt_clear == 3'b000, $sformatf("lone walk of controller %0d masked", c));
        @(negedge clk);
      end
      walk(3'b111, UPSET_NONE, 0, 0, $sformatf("walk after a lone walk of controller %0d", c));
    end

    // the recovery count saturates
    u_dut.g_boundary[2].count = 10'd1022;
    for (int n = 0; n < 3; n++) begin
      flip_state(2, 6, n);
      walk(3'b111, UPSET_NONE, 0, 0, "count near saturation");
    end
    check(recoveries[2] == 10'h3ff, $sformatf("count saturates at 1023, got %0d", recoveries[2]));

    // a register write clears all three counts
    recovery_clear = 1'b1;
    @(negedge clk);
    recovery_clear = 1'b0;
    check(recoveries == '0, "counts cleared");
    flip_state(0, 3, 9);
    walk(3'b111, UPSET_NONE, 0, 0, "count after a clear");
    check(recoveries[0] == 10'd1 && recoveries[1] == 10'd0 && recoveries[2] == 10'd0, "count restarts after a clear");

    $display("tmr_restore: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tmr_restore bench failed");
    end
    $finish;
  end

endmodule
