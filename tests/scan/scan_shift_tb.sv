`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int PREAMBLE = 16;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [2:0] scan_in = 3'b000;
  logic       spi_cs_n = 1'b1;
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

  ssr_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sck    (1'b0),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rec_clk    (1'b0),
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

  always #(PERIOD / 2) clk = ~clk;

  // flash pins while test_mode is high
  int pin_faults = 0;
  bit watching = 1'b0;

  task automatic pin_fault(string text);
    pin_faults++;
    if (pin_faults <= 10) $error("%0.1f ns: %s", $realtime, text);
  endtask

  always @(nand0_ce_n, nand1_ce_n, nand0_wp_n, nand1_wp_n, nand0_dq, nand1_dq, watching)
    if (watching && test_mode) begin
      if (nand0_ce_n !== 2'b11) pin_fault($sformatf("nand0_ce_n is %b in test mode", nand0_ce_n));
      if (nand1_ce_n !== 2'b11) pin_fault($sformatf("nand1_ce_n is %b in test mode", nand1_ce_n));
      if (nand0_wp_n !== 1'b0) pin_fault($sformatf("nand0_wp_n is %b in test mode", nand0_wp_n));
      if (nand1_wp_n !== 1'b0) pin_fault($sformatf("nand1_wp_n is %b in test mode", nand1_wp_n));
      if (nand0_dq !== 8'hzz) pin_fault($sformatf("nand0_dq driven in test mode: %b", nand0_dq));
      if (nand1_dq !== 8'hzz) pin_fault($sformatf("nand1_dq driven in test mode: %b", nand1_dq));
    end

  // patterns
  // Each chain gets a walking one and then alternating bits, placed at its own offset so that two
  // chains of equal length with swapped outputs still fail.
  int length [3];
  bit invert [3];
  int total;

  function automatic logic pattern(int chain, int index);
    int walk = PREAMBLE + 8 * chain;
    int alternate = walk + length[chain] + 32;
    if (index == walk) return 1'b1;
    if (index >= alternate && index < alternate + length[chain] + 32) return logic'((index + chain) % 2 == 0);
    return 1'b0;
  endfunction

  function automatic int pattern_bits(int chain);
    return PREAMBLE + 8 * chain + 2 * length[chain] + 72;
  endfunction

  initial begin
    int inversions;
    int mismatches [3];
    int unknown [3];
    int arrival [3];
    int bits [3];
    int failed;
    int source;
    logic expected;
    bit good;
    logic [2:0] sample;
    string delays;

    if ($value$plusargs("delays=%s", delays)) $sdf_annotate(delays, dut);
    // the chip select idles high; +spi_cs_n=0 holds it low through the shift
    void'($value$plusargs("spi_cs_n=%b", spi_cs_n));

    for (int chain = 0; chain < 3; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no chain length for chain %0d (+length%0d=N)", chain, chain);
      inversions = 0;
      void'($value$plusargs($sformatf("inversions%0d=%%d", chain), inversions));
      invert[chain] = inversions[0];
      arrival[chain] = -1;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      bits[chain] = pattern_bits(chain);
    end
    total = 0;
    for (int chain = 0; chain < 3; chain++)
      if (bits[chain] + length[chain] > total) total = bits[chain] + length[chain];

    #1 watching = 1'b1;

    // Input j is applied before rising edge j and enters the first flop there. With a chain of L
    // flops it must be at scan_out just before edge j + L.
    #(PERIOD / 2 - 6);
    for (int edge_index = 0; edge_index < total; edge_index++) begin
      sample = scan_out;
      for (int chain = 0; chain < 3; chain++) begin
        source = edge_index - length[chain];
        if (arrival[chain] < 0 && (sample[chain] ^ invert[chain]) === 1'b1 && edge_index > PREAMBLE + 8 * chain)
          arrival[chain] = edge_index - (PREAMBLE + 8 * chain);
        if (source < 0 || source >= bits[chain]) continue;
        expected = pattern(chain, source) ^ invert[chain];
        if (sample[chain] === 1'bx || sample[chain] === 1'bz) begin
          unknown[chain]++;
          if (unknown[chain] <= 3) $error("chain %0d: scan_out is %b before edge %0d", chain, sample[chain], edge_index);
        end else if (sample[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $error("chain %0d: scan_out %b, expected %b before edge %0d", chain, sample[chain], expected, edge_index);
        end
      end
      #(PERIOD / 8 + 5);
      for (int chain = 0; chain < 3; chain++)
        scan_in[chain] = edge_index + 1 < bits[chain] ? pattern(chain, edge_index + 1) : 1'b0;
      #(PERIOD - PERIOD / 8 - 5);
    end

    failed = 0;
    for (int chain = 0; chain < 3; chain++) begin
      good = mismatches[chain] == 0 && unknown[chain] == 0 && arrival[chain] == length[chain];
      $display("chain %0d: %0d flops, walking one %s, %0d bits compared, %0d wrong, %0d unknown: %s",
               chain, length[chain], arrival[chain] < 0 ? "lost" : $sformatf("out after %0d shifts", arrival[chain]),
               bits[chain], mismatches[chain], unknown[chain], good ? "pass" : "FAIL");
      if (!good) failed++;
    end
    $display("flash pins in test mode: %0d faults: %s", pin_faults, pin_faults == 0 ? "pass" : "FAIL");
    if (pin_faults != 0) failed++;
    $display("scan shift: %0d passed, %0d failed", 4 - failed, failed);
    if (failed != 0) $fatal(1, "scan shift failed");
    $finish;
  end

  initial begin
    #2;
    #(PERIOD * (total + 100));
    $fatal(1, "scan shift: watchdog");
  end

endmodule
