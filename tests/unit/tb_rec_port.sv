`timescale 1ns/1ps

module tb_rec_port;

  logic clk = 1'b0;
  logic rec_clk = 1'b0;
  logic rst_n = 1'b0;
  logic srst_rec = 1'b0;
  logic rec_open = 1'b0;
  logic rec_valid = 1'b0;
  logic [7:0] rec_data = '0;
  logic fifo_take = 1'b0;
  logic rec_ready;
  logic fifo_valid;
  logic [7:0] fifo_byte;
  logic fifo_overrun_evt;
  int errors = 0;

  always #5 clk = ~clk;
  always #10.15 rec_clk = ~rec_clk;

  // record clock reset: asserted at once, released on the second rec_clk edge
  logic rec_reset_in;
  logic [1:0] rec_release;
  logic rec_rst_n;

  assign rec_reset_in = rst_n && !srst_rec;
  assign rec_rst_n = rec_release[1];

  always @(posedge rec_clk or negedge rec_reset_in) begin
    if (!rec_reset_in) begin
      rec_release <= 2'b00;
    end else begin
      rec_release <= {rec_release[0], 1'b1};
    end
  end

  rec_port u_dut (
    .rec_clk          (rec_clk),
    .rec_rst_n        (rec_rst_n),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .clk              (clk),
    .rst_n            (rst_n),
    .srst_rec         (srst_rec),
    .rec_open         (rec_open),
    .fifo_valid       (fifo_valid),
    .fifo_byte        (fifo_byte),
    .fifo_take        (fifo_take),
    .fifo_overrun_evt (fifo_overrun_evt)
  );

  task automatic fail(string text);
    errors++;
    $error("%t: %s", $time, text);
  endtask

  // source: follows rec_ready seen through a few registers, or ignores it
  int lag = 3;
  bit obey = 1'b1;
  bit sending = 1'b0;
  int sent = 0;
  int next_value = 0;
  logic [7:0] ready_seen = '0;

  always @(negedge rec_clk) begin
    ready_seen <= {ready_seen[6:0], rec_ready};
    rec_valid <= 1'b0;
    if (sending && (!obey || ready_seen[lag - 1]) && $urandom_range(5) != 0) begin
      rec_valid <= 1'b1;
      rec_data <= 8'(next_value);
      next_value++;
      sent++;
    end
  end

  // sink in clk: takes bytes at random, or stalls
  int stall_percent = 20;
  int received = 0;
  int expect_value = -1;
  int overruns = 0;

  always @(negedge clk) begin
    fifo_take <= $urandom_range(99) >= stall_percent;
  end

  always @(posedge clk) begin
    if (fifo_overrun_evt) begin
      overruns++;
    end
    if (fifo_valid && fifo_take) begin
      if (expect_value >= 0 && obey && fifo_byte !== 8'(expect_value)) begin
        fail($sformatf("byte %02h, expected %02h", fifo_byte, 8'(expect_value)));
      end
      expect_value = int'(fifo_byte) + 1;
      received++;
    end
  end

  task automatic drain(int limit);
    int quiet = 0;
    while (quiet < 40 && limit > 0) begin
      @(posedge clk);
      quiet = fifo_valid ? 0 : quiet + 1;
      limit--;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 11;
    end
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (rec_ready) begin
      fail("rec_ready high before the record opens");
    end

    $display("test: steady stream, sink stalls at times");
    rec_open = 1'b1;
    sending = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      stall_percent = phase % 2 == 0 ? 20 : 97;
      repeat (3000) @(negedge clk);
    end
    sending = 1'b0;
    stall_percent = 0;
    drain(1000);
    if (received != sent || overruns != 0) begin
      fail($sformatf("sent %0d, received %0d, overrun pulses %0d", sent, received, overruns));
    end

    $display("test: record reset in mid-stream, traffic in the first cycle after it");
    for (int length = 1; length <= 5; length += 4) begin
      stall_percent = 50;
      sending = 1'b1;
      repeat (500) @(negedge clk);
      sending = 1'b0;
      srst_rec = 1'b1;
      repeat (length) @(negedge clk);
      if (rec_ready) begin
        fail("rec_ready high in the record reset");
      end
      srst_rec = 1'b0;
      @(posedge clk);
      if (fifo_valid) begin
        fail("FIFO not empty in the first cycle after the record reset");
      end
      repeat (20) @(negedge clk);
      if (fifo_valid) begin
        fail("bytes from before the record reset came out");
      end
      expect_value = next_value;
      sent = 0;
      received = 0;
      sending = 1'b1;
      repeat (2000) @(negedge clk);
      sending = 1'b0;
      drain(1000);
      if (received != sent || overruns != 0) begin
        fail($sformatf("after reset: sent %0d, received %0d, overrun pulses %0d", sent, received, overruns));
      end
    end

    $display("test: record closed");
    rec_open = 1'b0;
    repeat (20) @(negedge clk);
    if (rec_ready) begin
      fail("rec_ready stays high after the record closed");
    end

    $display("test: source that ignores rec_ready");
    rec_open = 1'b1;
    obey = 1'b0;
    stall_percent = 100;
    sent = 0;
    received = 0;
    sending = 1'b1;
    repeat (400) @(negedge clk);
    sending = 1'b0;
    repeat (20) @(negedge clk);
    stall_percent = 0;
    drain(1000);
    if (received != 16 || received + overruns != sent) begin
      fail($sformatf("ignored ready: sent %0d, received %0d, overrun pulses %0d", sent, received, overruns));
    end

    if (errors == 0) begin
      $display("PASS tb_rec_port");
    end else begin
      $display("FAIL tb_rec_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_rec_port: time limit");
    $finish;
  end

endmodule
