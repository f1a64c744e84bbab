`timescale 1ns/1ps
module tb_tmr_vote;

  localparam int WIDTH = 37;

  logic [WIDTH-1:0] in0;
  logic [WIDTH-1:0] in1;
  logic [WIDTH-1:0] in2;
  logic [WIDTH-1:0] voted;
  logic [2:0]       disagree;
  logic [WIDTH-1:0] expect_voted;
  int               checks;
  int               errors;

  tmr_vote #(.WIDTH(WIDTH)) u_dut (.*);

  task automatic check(logic condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL: %s", what);
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    for (int n = 0; n < 2000; n++) begin
      logic [WIDTH-1:0] base;
      logic [WIDTH-1:0] upset;
      int               odd;
      base = {$urandom(), $urandom()};
      upset = (n % 4 == 3) ? {$urandom(), $urandom()} : WIDTH'(1) << (n % WIDTH);
      odd = n % 3;
      in0 = base;
      in1 = base;
      in2 = base;

      // one copy upset, masked by the vote and flagged alone
      case (odd)
        0: in0 = base ^ upset;
        1: in1 = base ^ upset;
        default: in2 = base ^ upset;
      endcase
      #1;
      check(voted == base, "one upset copy is outvoted");
      check(disagree == (upset != 0 ? 3'(1 << odd) : 3'b000), $sformatf("disagree %b for copy %0d", disagree, odd));

      // three different words give the bitwise majority, and every copy that differs is flagged
      in0 = {$urandom(), $urandom()};
      in1 = {$urandom(), $urandom()};
      in2 = {$urandom(), $urandom()};
      expect_voted = (in0 & in1) | (in0 & in2) | (in1 & in2);
      #1;
      check(voted == expect_voted, "bitwise majority");
      check(disagree == {in2 != expect_voted, in1 != expect_voted, in0 != expect_voted}, "disagree flags");
    end
    $display("tmr_vote: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tmr_vote bench failed");
    end
    $finish;
  end

endmodule
