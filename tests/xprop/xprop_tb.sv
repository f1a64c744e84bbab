`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic rec_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b0;

  wire  [2:0] scan_out;
  wire        spi_miso;
  wire        irq;
  wire        rec_ready;
  wire        pb_clk;
  wire        pb_valid;
  wire        pb_last;
  wire  [7:0] pb_data;
  wire        nand0_re_n;
  wire  [1:0] nand0_ce_n;
  wire        nand0_cle;
  wire        nand0_ale;
  wire        nand0_we_n;
  wire        nand0_wp_n;
  wire  [7:0] nand0_dq;
  wire        nand1_re_n;
  wire  [1:0] nand1_ce_n;
  wire        nand1_cle;
  wire        nand1_ale;
  wire        nand1_we_n;
  wire        nand1_wp_n;
  wire  [7:0] nand1_dq;

  // idle flash buses float high
  pullup bus0_pullup [7:0] (nand0_dq);
  pullup bus1_pullup [7:0] (nand1_dq);

  ssr_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (3'b000),
    .scan_out   (scan_out),
    .rec_clk    (rec_clk),
    .rec_valid  (1'b0),
    .rec_ready  (rec_ready),
    .rec_data   (8'h00),
    .pb_clk     (pb_clk),
    .pb_valid   (pb_valid),
    .pb_last    (pb_last),
    .pb_data    (pb_data),
    .nand0_rb_n (1'b1),
    .nand0_re_n (nand0_re_n),
    .nand0_ce_n (nand0_ce_n),
    .nand0_cle  (nand0_cle),
    .nand0_ale  (nand0_ale),
    .nand0_we_n (nand0_we_n),
    .nand0_wp_n (nand0_wp_n),
    .nand0_dq   (nand0_dq),
    .nand1_rb_n (1'b1),
    .nand1_re_n (nand1_re_n),
    .nand1_ce_n (nand1_ce_n),
    .nand1_cle  (nand1_cle),
    .nand1_ale  (nand1_ale),
    .nand1_we_n (nand1_we_n),
    .nand1_wp_n (nand1_wp_n),
    .nand1_dq   (nand1_dq)
  );

  always #5 clk = ~clk;
  always #10 rec_clk = ~rec_clk;
  always #50 spi_sck = ~spi_sck;

  // enables at the DQ pads, which the pins alone can't show behind the pull-ups
  wire [7:0] nand0_dq_oe = {dut.u_pad_nand0_dq_7.c2p_en, dut.u_pad_nand0_dq_6.c2p_en, dut.u_pad_nand0_dq_5.c2p_en,
                            dut.u_pad_nand0_dq_4.c2p_en, dut.u_pad_nand0_dq_3.c2p_en, dut.u_pad_nand0_dq_2.c2p_en,
                            dut.u_pad_nand0_dq_1.c2p_en, dut.u_pad_nand0_dq_0.c2p_en};
  wire [7:0] nand1_dq_oe = {dut.u_pad_nand1_dq_7.c2p_en, dut.u_pad_nand1_dq_6.c2p_en, dut.u_pad_nand1_dq_5.c2p_en,
                            dut.u_pad_nand1_dq_4.c2p_en, dut.u_pad_nand1_dq_3.c2p_en, dut.u_pad_nand1_dq_2.c2p_en,
                            dut.u_pad_nand1_dq_1.c2p_en, dut.u_pad_nand1_dq_0.c2p_en};

  localparam int SIGNALS = 21;
  string names [SIGNALS] = '{"nand0_ce_n", "nand0_we_n", "nand0_re_n", "nand0_cle", "nand0_ale", "nand0_wp_n",
                             "nand0_dq_oe", "nand1_ce_n", "nand1_we_n", "nand1_re_n", "nand1_cle", "nand1_ale",
                             "nand1_wp_n", "nand1_dq_oe", "rec_ready", "pb_clk", "pb_valid", "pb_last", "spi_miso",
                             "irq", "scan_out"};
  localparam int WIDTHS [SIGNALS] = '{2, 1, 1, 1, 1, 1, 8, 2, 1, 1, 1, 1, 1, 8, 1, 1, 1, 1, 1, 1, 3};
  int first_unknown [SIGNALS];

  function automatic logic [7:0] value(int index);
    case (index)
      0: return {6'd0, nand0_ce_n};
      1: return {7'd0, nand0_we_n};
      2: return {7'd0, nand0_re_n};
      3: return {7'd0, nand0_cle};
      4: return {7'd0, nand0_ale};
      5: return {7'd0, nand0_wp_n};
      6: return nand0_dq_oe;
      7: return {6'd0, nand1_ce_n};
      8: return {7'd0, nand1_we_n};
      9: return {7'd0, nand1_re_n};
      10: return {7'd0, nand1_cle};
      11: return {7'd0, nand1_ale};
      12: return {7'd0, nand1_wp_n};
      13: return nand1_dq_oe;
      14: return {7'd0, rec_ready};
      15: return {7'd0, pb_clk};
      16: return {7'd0, pb_valid};
      17: return {7'd0, pb_last};
      18: return {7'd0, spi_miso};
      19: return {7'd0, irq};
      default: return {5'd0, scan_out};
    endcase
  endfunction

  localparam int CHECKPOINTS [6] = '{1, 4, 16, 100, 1000, CYCLES};

  function automatic string bits(int index);
    logic [7:0] word = value(index);
    string text = "";
    for (int position = WIDTHS[index] - 1; position >= 0; position--)
      text = {text, word[position] === 1'bx ? "x" : word[position] === 1'bz ? "z" : word[position] ? "1" : "0"};
    return text;
  endfunction

  initial begin
    int unknown_now;
    int failed;

    foreach (first_unknown[index]) first_unknown[index] = -1;
    repeat (RESET_CYCLES) @(posedge clk);
    #2 rst_n = 1'b1;

    // every cycle after the release, a nanosecond before the next rising edge
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk);
      #9;
      unknown_now = 0;
      for (int index = 0; index < SIGNALS; index++)
        if ($isunknown(value(index))) begin
          unknown_now++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
            $error("%s is %s in cycle %0d after reset", names[index], bits(index), cycle);
          end
        end
      if (cycle inside {CHECKPOINTS})
        $display("cycle %0d after reset: %0d control outputs unknown", cycle, unknown_now);
    end

    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      $display("%s: %s", names[index],
               first_unknown[index] < 0 ? "known" : $sformatf("UNKNOWN from cycle %0d", first_unknown[index]));
      if (first_unknown[index] >= 0) failed++;
    end
    $display("xprop: %0d passed, %0d failed", SIGNALS - failed, failed);
    if (failed != 0) $fatal(1, "control outputs unknown after reset");
    $finish;
  end

endmodule
