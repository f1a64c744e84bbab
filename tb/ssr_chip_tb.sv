`timescale 1ns/1ps

module ssr_chip_tb;

  // registers
  localparam logic [6:0] ID              = 7'h00;
  localparam logic [6:0] CONTROL         = 7'h01;
  localparam logic [6:0] STATUS          = 7'h02;
  localparam logic [6:0] IRQ_STATUS      = 7'h03;
  localparam logic [6:0] IRQ_ENABLE      = 7'h04;
  localparam logic [6:0] TIMEOUT         = 7'h05;
  localparam logic [6:0] COMMAND         = 7'h08;
  localparam logic [6:0] COMMAND_BLOCK   = 7'h09;
  localparam logic [6:0] COMMAND_COUNT   = 7'h0a;
  localparam logic [6:0] FAIL_BLOCK      = 7'h0c;
  localparam logic [6:0] SCRUB_WORST     = 7'h0d;
  localparam logic [6:0] ERASE_BASE      = 7'h0e;
  localparam logic [6:0] TABLE_ADDR      = 7'h10;
  localparam logic [6:0] TABLE_DATA_LO   = 7'h11;
  localparam logic [6:0] TABLE_DATA_HI   = 7'h12;
  localparam logic [6:0] TABLE_CONTROL   = 7'h13;
  localparam logic [6:0] TABLE_STATUS    = 7'h14;
  localparam logic [6:0] TABLE_ERROR     = 7'h15;
  localparam logic [6:0] TABLE_COUNTS    = 7'h16;
  localparam logic [6:0] INJECT_STATE    = 7'h18;
  localparam logic [6:0] RECOVERY_COUNTS = 7'h19;
  localparam logic [6:0] VOTE_FLAGS      = 7'h1a;
  localparam logic [6:0] CODEC_BITS      = 7'h20;
  localparam logic [6:0] CODEC_FAILS     = 7'h21;
  localparam logic [6:0] MBIST_CONTROL   = 7'h28;
  localparam logic [6:0] MBIST_STATUS    = 7'h29;
  localparam logic [6:0] RECORD_STATUS   = 7'h2a;

  localparam logic [23:0] DEVICE_CODE    = 24'h53_5352;
  localparam logic [3:0]  BASE_REVISION  = 4'h3;
  localparam logic [3:0]  METAL_REVISION = 4'h0;
  localparam logic [31:0] CHIP_ID        = {DEVICE_CODE, BASE_REVISION, METAL_REVISION};

  // commands and results
  localparam int RECORD   = 1;
  localparam int PLAYBACK = 2;
  localparam int SCRUB    = 3;
  localparam int ERASE    = 4;
  localparam int FORMAT   = 5;

  localparam int RESULT_OK            = 0;
  localparam int RESULT_UNFORMATTED   = 1;
  localparam int RESULT_TABLE_ERROR   = 2;
  localparam int RESULT_PROGRAM_FAIL  = 3;
  localparam int RESULT_NO_FREE       = 4;
  localparam int RESULT_TIMEOUT       = 5;
  localparam int RESULT_UNCORRECTABLE = 6;
  localparam int RESULT_NOT_MAPPED    = 7;
  localparam int RESULT_BAD_ARGUMENT  = 8;
  localparam int RESULT_ABORTED       = 9;

  // interrupt causes
  localparam int IRQ_DONE        = 0;
  localparam int IRQ_MBIST       = 1;
  localparam int IRQ_TABLE       = 2;
  localparam int IRQ_RECOVERY    = 3;
  localparam int IRQ_UNCORR      = 4;
  localparam int IRQ_TABLE_UNCORR = 5;
  localparam int IRQ_OVERRUN     = 6;
  localparam int IRQ_REFUSED     = 7;
  localparam int IRQ_TIMEOUT     = 8;
  localparam int IRQ_VOTE        = 9;

  localparam int PAGE_BYTES  = 4096;
  localparam int IMAGE_BYTES = 4201;

  real         period_ns = 10.0;
  string       test = "smoke";
  int          seed = 1;
  int unsigned random_state = 1;
  real         watchdog_us = 20000.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [2:0]  scan_in = 3'b000;
  wire  [2:0]  scan_out;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;
  wire         rec_clk;
  wire         rec_valid;
  wire         rec_ready;
  wire  [7:0]  rec_data;
  wire         pb_clk;
  wire         pb_valid;
  wire         pb_last;
  wire  [7:0]  pb_data;
  wire         nand0_rb_n;
  wire         nand0_re_n;
  wire  [1:0]  nand0_ce_n;
  wire         nand0_cle;
  wire         nand0_ale;
  wire         nand0_we_n;
  wire         nand0_wp_n;
  wire  [7:0]  nand0_dq;
  wire         nand1_rb_n;
  wire         nand1_re_n;
  wire  [1:0]  nand1_ce_n;
  wire         nand1_cle;
  wire         nand1_ale;
  wire         nand1_we_n;
  wire         nand1_wp_n;
  wire  [7:0]  nand1_dq;
  wire         ready00;
  wire         ready01;
  wire         ready10;
  wire         ready11;

  bit          armed = 0;
  bit          reset_quiet = 0;
  bit          record_quiet = 0;
  bit          playback_quiet = 0;
  bit  [1:0]   channel_quiet = 2'b00;
  longint      cycle = 0;
  int          errors = 0;
  logic [31:0] irq_enable_shadow = 0;
  int          rec_ready_falls = 0;
  longint      frame_end = 0;
  longint      release_cycle = 0;

  logic [7:0]  page_data  [0:8*PAGE_BYTES-1];
  logic [7:0]  page_image [0:8*IMAGE_BYTES-1];
  logic [63:0] secded_vectors [0:127];

  ssr_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rec_clk    (rec_clk),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .pb_clk     (pb_clk),
    .pb_valid   (pb_valid),
    .pb_last    (pb_last),
    .pb_data    (pb_data),
    .nand0_rb_n (nand0_rb_n),
    .nand0_re_n (nand0_re_n),
    .nand0_ce_n (nand0_ce_n),
    .nand0_cle  (nand0_cle),
    .nand0_ale  (nand0_ale),
    .nand0_we_n (nand0_we_n),
    .nand0_wp_n (nand0_wp_n),
    .nand0_dq   (nand0_dq),
    .nand1_rb_n (nand1_rb_n),
    .nand1_re_n (nand1_re_n),
    .nand1_ce_n (nand1_ce_n),
    .nand1_cle  (nand1_cle),
    .nand1_ale  (nand1_ale),
    .nand1_we_n (nand1_we_n),
    .nand1_wp_n (nand1_wp_n),
    .nand1_dq   (nand1_dq)
  );

  // board: bus pull-ups and wired R/B#
  pullup bus0_pullup [7:0] (nand0_dq);
  pullup bus1_pullup [7:0] (nand1_dq);

  assign nand0_rb_n = ready00 & ready01;
  assign nand1_rb_n = ready10 & ready11;

  nand_flash flash00 (.active(armed), .ce_n(nand0_ce_n[0]), .cle(nand0_cle), .ale(nand0_ale), .we_n(nand0_we_n),
                      .re_n(nand0_re_n), .wp_n(nand0_wp_n), .dq(nand0_dq), .ready(ready00));
  nand_flash flash01 (.active(armed), .ce_n(nand0_ce_n[1]), .cle(nand0_cle), .ale(nand0_ale), .we_n(nand0_we_n),
                      .re_n(nand0_re_n), .wp_n(nand0_wp_n), .dq(nand0_dq), .ready(ready01));
  nand_flash flash10 (.active(armed), .ce_n(nand1_ce_n[0]), .cle(nand1_cle), .ale(nand1_ale), .we_n(nand1_we_n),
                      .re_n(nand1_re_n), .wp_n(nand1_wp_n), .dq(nand1_dq), .ready(ready10));
  nand_flash flash11 (.active(armed), .ce_n(nand1_ce_n[1]), .cle(nand1_cle), .ale(nand1_ale), .we_n(nand1_we_n),
                      .re_n(nand1_re_n), .wp_n(nand1_wp_n), .dq(nand1_dq), .ready(ready11));

  spi_host spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  record_source source (.active(armed), .rec_clk(rec_clk), .rec_valid(rec_valid), .rec_data(rec_data),
                        .rec_ready(rec_ready));

  playback_sink sink (.active(armed), .pb_clk(pb_clk), .pb_valid(pb_valid), .pb_last(pb_last), .pb_data(pb_data));

  // the reset falls before the first clock edge, so that every asynchronous clear sees an edge from any start state
  initial begin
    #(1);
    rst_n = 1'b0;
  end

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle++;

  // checks and stop
  function automatic void check(bit condition, string text);
    if (!condition) begin
      errors++;
      $error("%s (at %0t, cycle %0d)", text, $realtime, cycle);
    end
  endfunction

  function automatic void step(string text);
    $display("[%0t] %s: %s", $realtime, test, text);
  endfunction

  task automatic give_up(string text);
    errors++;
    $display("BENCH FAIL %s (at %0t)", text, $realtime);
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  // pins that a reset or a soft reset must hold
  always @(posedge clk) begin
    if (armed) begin
      if (!test_mode && scan_out != 3'b000)
        check(0, "scan_out is not low in functional mode");
      if (nand0_ce_n == 2'b00 && !nand0_re_n || nand1_ce_n == 2'b00 && !nand1_re_n)
        check(0, "both dies of a channel are selected for a read cycle");
      if (rst_n && cycle > release_cycle + 200 && (nand0_wp_n !== 1'b1 || nand1_wp_n !== 1'b1))
        check(0, "WP# is low in functional mode");
      if (reset_quiet) begin
        if (nand0_ce_n != 2'b11 || nand1_ce_n != 2'b11)
          check(0, "a chip enable is low during rst_n");
        if (rec_ready)
          check(0, "rec_ready is high during rst_n");
        if (pb_valid)
          check(0, "pb_valid is high during rst_n");
        if (irq)
          check(0, "irq is high during rst_n");
      end
      if (record_quiet && rec_ready)
        check(0, "rec_ready is high while the record path is in reset");
      if (playback_quiet && pb_valid)
        check(0, "pb_valid is high while the playback path is in reset");
      if (channel_quiet[0] && nand0_ce_n != 2'b11)
        check(0, "channel 0 chip enable low while the channel is in reset");
      if (channel_quiet[1] && nand1_ce_n != 2'b11)
        check(0, "channel 1 chip enable low while the channel is in reset");
    end
  end

  always @(pb_clk) begin
    if (armed && (reset_quiet || playback_quiet))
      check(0, "pb_clk toggles while the playback path is in reset");
  end

  always @(spi_miso) begin
    if (armed && spi_cs_n && spi_miso === 1'b1)
      check(0, "spi_miso is high outside a frame");
  end

  always @(posedge spi_cs_n) frame_end = cycle;

  always @(negedge rec_ready) begin
    if (armed)
      rec_ready_falls++;
  end

  // one process owns the SPI host, so that its frames are not copied into every caller
  localparam int SPI_WRITE     = 0;
  localparam int SPI_READ      = 1;
  localparam int SPI_CUT_WRITE = 2;
  localparam int SPI_CUT_READ  = 3;

  int          spi_kind;
  logic [6:0]  spi_address;
  logic [31:0] spi_data;
  int          spi_length;
  bit          spi_request = 0;

  always begin
    wait (spi_request);
    case (spi_kind)
      SPI_WRITE:     spi.write(spi_address, spi_data);
      SPI_READ:      spi.read(spi_address, spi_data);
      SPI_CUT_WRITE: spi.cut_write(spi_address, spi_data, spi_length);
      default:       spi.cut_read(spi_address, spi_length);
    endcase
    spi_request = 0;
  end

  task automatic spi_transfer(int kind, logic [6:0] address, logic [31:0] data, int length, output logic [31:0] result);
    spi_kind = kind;
    spi_address = address;
    spi_data = data;
    spi_length = length;
    spi_request = 1;
    wait (!spi_request);
    result = spi_data;
  endtask

  // register access
  task automatic reg_write(logic [6:0] address, logic [31:0] data);
    logic [31:0] ignored;
    spi_transfer(SPI_WRITE, address, data, 40, ignored);
    if (address == IRQ_ENABLE)
      irq_enable_shadow = data;
  endtask

  task automatic reg_read(logic [6:0] address, output logic [31:0] data);
    spi_transfer(SPI_READ, address, 32'h0, 48, data);
    if (address == IRQ_STATUS && (data & irq_enable_shadow) != 0)
      check(irq === 1'b1, $sformatf("irq is low with IRQ_STATUS %03h and IRQ_ENABLE %03h", data, irq_enable_shadow));
  endtask

  task automatic expect_reg(logic [6:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic expect_irq_bit(int index, bit value, string what);
    logic [31:0] data;
    reg_read(IRQ_STATUS, data);
    check(data[index] == value, $sformatf("%s: IRQ_STATUS %03h, bit %0d should be %0d", what, data, index, value));
    if (data[index])
      reg_write(IRQ_STATUS, 32'(1) << index);
  endtask

  // resets
  task automatic chip_reset(int cycles);
    @(negedge clk);
    #(period_ns / 7.0);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    armed = 1;
    reset_quiet = 1;
    repeat (cycles) @(negedge clk);
    reset_quiet = 0;
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic soft_reset(logic [4:0] bits, int hold_cycles);
    reg_write(CONTROL, {27'b0, bits});
    repeat (20) @(posedge clk);
    record_quiet = bits[0];
    playback_quiet = bits[1];
    channel_quiet = bits[3:2];
    repeat (hold_cycles) @(posedge clk);
    record_quiet = 0;
    playback_quiet = 0;
    channel_quiet = 2'b00;
    reg_write(CONTROL, 32'h0);
  endtask

  // bytes offered whatever rec_ready says, then dropped from the queue
  task automatic junk_bytes(int count);
    source.flush();
    for (int index = 0; index < count; index++)
      source.push(8'hc3);
    source.ignore_ready = 1;
    repeat (count + 8) @(posedge rec_clk);
    source.ignore_ready = 0;
    source.flush();
  endtask

  // commands
  task automatic start_command(int op, int block, int count);
    reg_write(COMMAND_BLOCK, block);
    reg_write(COMMAND_COUNT, count);
    reg_write(COMMAND, op);
  endtask

  task automatic wait_irq(real limit_us, string what);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (irq !== 1'b1 && $realtime < deadline)
      @(posedge clk);
    if (irq !== 1'b1) begin
      $display("source: %0d bytes sent, %0d queued, rec_ready %0d; flash: %0d data bytes out, %0d programs; sink: %0d received",
               source.sent, source.queue.size(), rec_ready, data_bytes_out(), programs_done(), sink.received);
      give_up($sformatf("time-out: %s did not end within %0.0f us", what, limit_us));
    end
  endtask

  task automatic wait_busy(int channel, real limit_us, string what);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ((channel == 0 ? nand0_rb_n : nand1_rb_n) !== 1'b0 && $realtime < deadline)
      @(posedge clk);
    if ((channel == 0 ? nand0_rb_n : nand1_rb_n) !== 1'b0)
      give_up($sformatf("time-out: %s, channel %0d never became busy within %0.0f us", what, channel, limit_us));
  endtask

  task automatic finish_command(real limit_us, int expected, string what, output logic [31:0] status);
    logic [31:0] causes;
    wait_irq(limit_us, what);
    reg_read(IRQ_STATUS, causes);
    check(causes[IRQ_DONE], $sformatf("%s: irq without command done (IRQ_STATUS %03h)", what, causes));
    reg_write(IRQ_STATUS, 32'(1) << IRQ_DONE);
    reg_read(STATUS, status);
    check(!status[0], $sformatf("%s: STATUS %08h still busy after command done", what, status));
    $display("[%0t] %s: result %0d, %0d pages", $realtime, what, status[7:4], status[31:16]);
    check(int'(status[7:4]) == expected,
          $sformatf("%s: result %0d, expected %0d (STATUS %08h)", what, status[7:4], expected, status));
  endtask

  task automatic run_command(int op, int block, int count, real limit_us, int expected, string what);
    logic [31:0] status;
    start_command(op, block, count);
    finish_command(limit_us, expected, what, status);
  endtask

  // flash models by channel and die
  function automatic logic [7:0] flash_peek(int channel, int die, int row, int column);
    case ({channel[0], die[0]})
      2'b00: return flash00.peek(row, column);
      2'b01: return flash01.peek(row, column);
      2'b10: return flash10.peek(row, column);
      default: return flash11.peek(row, column);
    endcase
  endfunction

  function automatic logic [7:0] flash_flips(int channel, int die, int row, int column);
    case ({channel[0], die[0]})
      2'b00: return flash00.flipped(row, column);
      2'b01: return flash01.flipped(row, column);
      2'b10: return flash10.flipped(row, column);
      default: return flash11.flipped(row, column);
    endcase
  endfunction

  function automatic int data_bytes_out();
    return flash00.data_bytes_out + flash01.data_bytes_out + flash10.data_bytes_out + flash11.data_bytes_out;
  endfunction

  function automatic int flips_delivered();
    return flash00.flips_delivered + flash01.flips_delivered + flash10.flips_delivered + flash11.flips_delivered;
  endfunction

  function automatic int programs_done();
    return flash00.programs + flash01.programs + flash10.programs + flash11.programs;
  endfunction

  function automatic int array_reads();
    return flash00.array_reads + flash01.array_reads + flash10.array_reads + flash11.array_reads;
  endfunction

  function automatic void flash_errors(int low, int high);
    flash00.error_low = low;
    flash00.error_high = high;
    flash01.error_low = low;
    flash01.error_high = high;
    flash10.error_low = low;
    flash10.error_high = high;
    flash11.error_low = low;
    flash11.error_high = high;
  endfunction

  function automatic void flash_times(real read_ns, real program_ns, real erase_ns);
    flash00.t_read = read_ns;
    flash01.t_read = read_ns;
    flash10.t_read = read_ns;
    flash11.t_read = read_ns;
    flash00.t_program = program_ns;
    flash01.t_program = program_ns;
    flash10.t_program = program_ns;
    flash11.t_program = program_ns;
    flash00.t_erase = erase_ns;
    flash01.t_erase = erase_ns;
    flash10.t_erase = erase_ns;
    flash11.t_erase = erase_ns;
  endfunction

  function automatic void flash_sector_errors(int channel, int die, int row, int sector, int count);
    case ({channel[0], die[0]})
      2'b00: flash00.sector_errors_once[row * 8 + sector] = count;
      2'b01: flash01.sector_errors_once[row * 8 + sector] = count;
      2'b10: flash10.sector_errors_once[row * 8 + sector] = count;
      default: flash11.sector_errors_once[row * 8 + sector] = count;
    endcase
  endfunction

  function automatic void flash_preload(int channel, int die, int row, int content);
    logic [7:0] page [0:IMAGE_BYTES-1];
    for (int index = 0; index < IMAGE_BYTES; index++)
      page[index] = page_image[content * IMAGE_BYTES + index];
    case ({channel[0], die[0]})
      2'b00: flash00.preload(row, page);
      2'b01: flash01.preload(row, page);
      2'b10: flash10.preload(row, page);
      default: flash11.preload(row, page);
    endcase
  endfunction

  // record and playback data: page p of a stream carries reference page (first + p) mod 8
  task automatic feed_pages(int first, int count);
    for (int page = 0; page < count; page++)
      for (int index = 0; index < PAGE_BYTES; index++)
        source.push(page_data[((first + page) % 8) * PAGE_BYTES + index]);
  endtask

  task automatic expect_pages(int first, int count);
    for (int page = 0; page < count; page++)
      for (int index = 0; index < PAGE_BYTES; index++)
        sink.expect_byte(page_data[((first + page) % 8) * PAGE_BYTES + index]);
  endtask

  task automatic wait_playback(int pages, real limit_us, string what);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (sink.expected.size() > 0 && $realtime < deadline)
      @(posedge clk);
    check(sink.expected.size() == 0,
          $sformatf("%s: %0d playback bytes missing", what, sink.expected.size()));
    check(sink.mismatches == 0 && sink.last_errors == 0 && sink.unexpected == 0,
          $sformatf("%s: playback had %0d wrong bytes, %0d pb_last errors, %0d unexpected bytes",
                    what, sink.mismatches, sink.last_errors, sink.unexpected));
  endtask

  // table words
  function automatic logic [63:0] encode_word(logic [56:0] data);
    logic [63:0] word;
    int next;
    word = '0;
    next = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[next];
        next++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      logic parity;
      parity = 1'b0;
      for (int position = 1; position < 64; position++)
        if (position[k])
          parity ^= word[position];
      word[1 << k] = parity;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic logic [56:0] word_data(logic [63:0] word);
    logic [56:0] data;
    int next;
    next = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[next] = word[position];
        next++;
      end
    end
    return data;
  endfunction

  task automatic table_access(int op, int macro, int row, logic [56:0] data, int bit_index,
                              output logic [31:0] status);
    reg_write(TABLE_ADDR, {19'b0, macro[2:0], row[9:0]});
    if (op == 1) begin
      reg_write(TABLE_DATA_LO, data[31:0]);
      reg_write(TABLE_DATA_HI, {7'b0, data[56:32]});
    end
    reg_write(TABLE_CONTROL, {18'b0, bit_index[5:0], 6'b0, op[1:0]});
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(TABLE_STATUS, status);
      if (!status[0])
        break;
    end
    check(!status[0], "table access still busy");
  endtask

  task automatic table_read(int macro, int row, output logic [63:0] word, output logic [31:0] status);
    logic [31:0] low;
    logic [31:0] high;
    table_access(0, macro, row, '0, 0, status);
    reg_read(TABLE_DATA_LO, low);
    reg_read(TABLE_DATA_HI, high);
    word = {high, low};
  endtask

  task automatic map_word(int block, output logic [56:0] data);
    logic [63:0] word;
    logic [31:0] status;
    table_read(block / 2048, (block / 2) % 1024, word, status);
    check(status[1] && !status[2] && !status[4] && !status[5],
          $sformatf("map word of logical block %0d: TABLE_STATUS %02h", block, status));
    data = word_data(word);
  endtask

  task automatic map_entry(int block, output logic [27:0] entry);
    logic [56:0] data;
    map_word(block, data);
    entry = block % 2 ? data[55:28] : data[27:0];
  endtask

  task automatic state_entry(int block, output logic [13:0] entry);
    logic [63:0] word;
    logic [31:0] status;
    logic [56:0] data;
    table_read(4 + block / 4096, (block / 4) % 1024, word, status);
    check(status[1] && !status[2] && !status[4] && !status[5],
          $sformatf("state word of physical block %0d: TABLE_STATUS %02h", block, status));
    data = word_data(word);
    entry = data[14 * (block % 4) +: 14];
  endtask

  // programmed pages against the reference images
  task automatic check_programmed(int block, int count, int first, int checked);
    logic [27:0] entry;
    logic [56:0] data;
    int          mapped = -1;
    int          logical;
    int          page;
    int          physical;
    int          wrong;
    for (int index = 0; index < count && index < checked; index++) begin
      logical = block + 2 * (index / 128) + index % 2;
      page = (index / 2) % 64;

      // one map word holds an even logical block and the next, so read it once for all their pages
      if (logical / 2 != mapped) begin
        map_word(logical, data);
        mapped = logical / 2;
      end
      entry = logical % 2 ? data[55:28] : data[27:0];
      physical = int'(entry[12:0]);
      check(entry[27] && int'(entry[26:20]) > page,
            $sformatf("logical block %0d: map entry %07h does not hold page %0d", logical, entry, page));
      check(physical / 4096 == logical % 2,
            $sformatf("logical block %0d mapped to block %0d on the other channel", logical, physical));
      wrong = 0;
      for (int column = 0; column < IMAGE_BYTES; column++)
        if (flash_peek(physical / 4096, (physical / 2048) % 2, (physical % 2048) * 64 + page, column) !==
            page_image[((first + index) % 8) * IMAGE_BYTES + column])
          wrong++;
      check(wrong == 0, $sformatf("page %0d (logical block %0d page %0d, physical block %0d): %0d of %0d bytes differ from the reference image",
                                  index, logical, page, physical, wrong, IMAGE_BYTES));
    end
  endtask

  // reference data
  task automatic load_reference();
    int bad;
    $readmemh("tests/cases/page_data.hex", page_data);
    $readmemh("tests/cases/page_image.hex", page_image);
    bad = 0;
    for (int page = 0; page < 8; page++) begin
      if (page_image[page * IMAGE_BYTES + 4200] !== 8'h00)
        bad++;
      for (int sector = 0; sector < 8; sector++)
        for (int index = 0; index < 512; index++)
          if (page_image[page * IMAGE_BYTES + sector * 525 + index] !== ~page_data[page * PAGE_BYTES + sector * 512 + index])
            bad++;
    end
    if (bad != 0)
      give_up($sformatf("reference pages missing or inconsistent (%0d bytes)", bad));
  endtask

  task automatic check_encoder();
    int pairs;
    for (int index = 0; index < 128; index++)
      secded_vectors[index] = 64'hdead_beef_dead_beef;
    $readmemh("tests/cases/secded.hex", secded_vectors);
    pairs = 0;
    for (int index = 0; index + 1 < 128; index += 2) begin
      if (secded_vectors[index] == 64'hdead_beef_dead_beef)
        break;
      check(encode_word(secded_vectors[index][56:0]) == secded_vectors[index + 1],
            $sformatf("bench SEC-DED encoder disagrees with the reference on %015h", secded_vectors[index][56:0]));
      check(word_data(secded_vectors[index + 1]) == secded_vectors[index][56:0], "bench SEC-DED data extraction");
      pairs++;
    end
    check(pairs >= 8, $sformatf("only %0d SEC-DED reference pairs", pairs));
  endtask

  // common start
  task automatic bring_up();
    logic [31:0] data;
    chip_reset(20);
    repeat (5) @(posedge clk);
    reg_read(ID, data);
    check(data[31:8] == DEVICE_CODE, $sformatf("ID reads %08h: device code", data));
    check(data[7:4] == BASE_REVISION, $sformatf("ID reads %08h: base revision %0d", data, data[7:4]));
    check(data[3:0] == METAL_REVISION, $sformatf("ID reads %08h: metal revision %0d", data, data[3:0]));
    $display("ID %08h: base revision %0d, metal revision %0d", data, data[7:4], data[3:0]);
    reg_write(IRQ_ENABLE, 32'(1) << IRQ_DONE);
  endtask

  task automatic format_tables();
    run_command(FORMAT, 0, 0, 400.0, RESULT_OK, "format");
    expect_reg(ERASE_BASE, 32'hff, 32'h0, "erase base after format");
  endtask

  // smoke: reset and register defaults
  task automatic test_smoke();
    bring_up();
    expect_reg(CONTROL, 32'hffff_ffff, 32'h0, "CONTROL after reset");
    expect_reg(IRQ_STATUS, 32'h3ff, 32'h0, "IRQ_STATUS after reset");
    expect_reg(TIMEOUT, 32'hffff_ffff, 32'h0020_0000, "TIMEOUT after reset");
    expect_reg(STATUS, 32'h0000_000f, 32'h0000_0002, "STATUS after reset");
    expect_reg(7'h7f, 32'hffff_ffff, 32'h0, "unlisted address");
    reg_write(7'h7f, 32'h1234_5678);
    expect_reg(7'h7f, 32'hffff_ffff, 32'h0, "unlisted address after a write");
    reg_write(TIMEOUT, 32'h0001_2345);
    expect_reg(TIMEOUT, 32'hffff_ffff, 32'h0001_2345, "TIMEOUT write");
    expect_reg(ID, 32'hffff_ffff, CHIP_ID, "ID again");
  endtask

  // workload: record, check the flash image, playback with errors, throughput scrub
  task automatic test_workload();
    logic [31:0] status;
    logic [31:0] data;
    int          flips_before;
    int          reads_before;
    int          bytes_before;
    longint      first_cycle;
    longint      last_cycle;
    int          pages;

    bring_up();
    flash_times(3000.0, 20000.0, 40000.0);
    format_tables();

    step("record on both channels");
    pages = 16;
    feed_pages(0, pages);
    start_command(RECORD, 0, pages);
    expect_reg(RECORD_STATUS, 32'h3, 32'h2, "record open");
    finish_command(3000.0, RESULT_OK, "record", status);
    check(int'(status[31:16]) == pages, $sformatf("record: pages done %0d", status[31:16]));
    check(source.queue.size() == 0, $sformatf("record left %0d bytes unsent", source.queue.size()));
    expect_reg(RECORD_STATUS, 32'h3, 32'h0, "record status after the record");
    check(!rec_ready, "rec_ready high with no record open");
    check_programmed(0, pages, 0, pages);

    step("playback, up to eight errors in each sector");
    reg_write(CODEC_BITS, 0);
    reg_write(CODEC_FAILS, 0);
    flash_errors(0, 8);
    flips_before = flips_delivered();
    reads_before = array_reads();
    expect_pages(0, 8);
    start_command(PLAYBACK, 0, 8);
    finish_command(2000.0, RESULT_OK, "playback", status);
    wait_playback(8, 100.0, "playback");
    expect_reg(CODEC_BITS, 32'h0000_ffff, flips_delivered() - flips_before, "bits corrected in playback");
    expect_reg(CODEC_FAILS, 32'hffff_ffff, 32'h0, "no uncorrectable sector in playback");

    // each channel reads pages 0 to 3 of a block written to page 7, so its fourth read must end the cache sequence
    check(array_reads() - reads_before == 8,
          $sformatf("playback of 8 pages made %0d array reads", array_reads() - reads_before));

    step("steady scrub of both channels, eight errors in every sector, tR 25 us");
    reg_write(CODEC_BITS, 0);
    flash_errors(8, 8);
    flash_times(25000.0, 20000.0, 40000.0);
    bytes_before = data_bytes_out();
    start_command(SCRUB, 0, pages);
    while (data_bytes_out() == bytes_before)
      @(posedge clk);
    first_cycle = cycle;
    wait_irq(2000.0, "scrub");
    last_cycle = cycle;
    $display("FIGURE page_clear_cycles %0d", (last_cycle - first_cycle) / pages);
    check((last_cycle - first_cycle) / pages <= 4800,
          $sformatf("page clear takes %0d cycles, more than 4,800", (last_cycle - first_cycle) / pages));
    finish_command(10.0, RESULT_OK, "scrub", status);
    check(int'(status[31:16]) == pages, $sformatf("scrub: pages done %0d", status[31:16]));
    reg_read(SCRUB_WORST, data);
    check(data[3:0] == 4'd8 && data[28:16] <= 13'd1, $sformatf("SCRUB_WORST %08h after eight errors a sector", data));
    expect_reg(CODEC_BITS, 32'hffff_ffff, {16'(pages * 8), 16'(pages * 64)}, "bits corrected in the scrub");
    expect_reg(CODEC_FAILS, 32'hffff_ffff, 32'h0, "no uncorrectable sector in the scrub");

    // rows 0 and 128 of the second map macro differ in one address bit, and the fourth macro is read last
    step("records in the second and fourth map macros, two of them one row address bit apart");
    flash_errors(0, 0);
    flash_times(3000.0, 20000.0, 40000.0);
    begin
      int far_blocks [3] = '{2048, 2304, 7000};
      for (int index = 0; index < 3; index++) begin
        feed_pages(index + 1, 1);
        run_command(RECORD, far_blocks[index], 1, 1000.0, RESULT_OK, "record in a far map macro");
      end
      for (int index = 0; index < 3; index++) begin
        expect_pages(index + 1, 1);
        run_command(PLAYBACK, far_blocks[index], 1, 1000.0, RESULT_OK, "playback from a far map macro");
        wait_playback(1, 100.0, "playback from a far map macro");
      end
    end
  endtask

  // mbist: clean run, refused start, planted fault, tables unformatted after
  function automatic int macro_index(string name);
    string names [10] = '{"u_map0", "u_map1", "u_map2", "u_map3", "u_state0", "u_state1",
                          "u_pbuf0a", "u_pbuf0b", "u_pbuf1a", "u_pbuf1b"};
    for (int index = 0; index < 10; index++)
      if (names[index] == name)
        return index;
    return -1;
  endfunction

  // the macros whose fail bits MBIST_STATUS shows, by instance name
  function automatic string failing_macros(logic [9:0] bits);
    string names [10] = '{"u_map0", "u_map1", "u_map2", "u_map3", "u_state0", "u_state1",
                          "u_pbuf0a", "u_pbuf0b", "u_pbuf1a", "u_pbuf1b"};
    string listed = "";
    for (int index = 0; index < 10; index++)
      if (bits[index])
        listed = {listed, listed == "" ? "" : " ", names[index]};
    return listed == "" ? "none" : listed;
  endfunction

  task automatic run_mbist(string what, output logic [31:0] result, output longint cycles);
    longint start;
    reg_write(IRQ_ENABLE, 32'(1) << IRQ_MBIST);
    reg_write(MBIST_CONTROL, 32'h1);
    start = frame_end;
    wait_irq(1000.0, what);
    cycles = cycle - start;
    reg_read(MBIST_STATUS, result);
    check(result[1] && !result[0] && !result[2], $sformatf("%s: MBIST_STATUS %08h", what, result));
    expect_irq_bit(IRQ_MBIST, 1, what);
    reg_write(IRQ_ENABLE, 32'(1) << IRQ_DONE);
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] result;
    logic [63:0] word;
    longint      cycles;
    string       fault;
    int          faulty;

    if (!$value$plusargs("macro_fault=%s", fault))
      give_up("the mbist run needs +macro_fault=INSTANCE");
    faulty = macro_index(fault);
    if (faulty < 0)
      give_up($sformatf("unknown macro %s", fault));

    bring_up();
    flash_times(3000.0, 20000.0, 40000.0);

    step("clean run, commands and table access refused meanwhile");
    reg_write(CONTROL, 32'h1f);
    reg_write(IRQ_ENABLE, 32'(1) << IRQ_MBIST);
    reg_write(MBIST_CONTROL, 32'h1);
    begin
      longint start;
      longint start_ns;
      start = frame_end;
      start_ns = $time;
      reg_read(MBIST_STATUS, result);
      check(result[0], $sformatf("MBIST_STATUS %08h: not busy after the start", result));
      reg_write(COMMAND, FORMAT);
      reg_read(STATUS, status);
      check(status[2] && !status[0], $sformatf("STATUS %08h during MBIST", status));
      wait_irq(1000.0, "clean MBIST");
      cycles = cycle - start;
      // the window of the clean run, for the power run in mode mbist
      $display("FIGURE mbist_start_ns %0d", start_ns);
      $display("FIGURE mbist_end_ns %0d", $time);
    end
    $display("FIGURE mbist_cycles %0d", cycles);
    reg_read(MBIST_STATUS, result);
    check(result[1] && !result[0] && !result[2] && result[12:3] == 10'h0, $sformatf("clean MBIST: MBIST_STATUS %08h", result));
    $display("MBIST_STATUS %08h after the clean run: %0d cycles, failing macros %s", result, cycles,
             failing_macros(result[12:3]));
    expect_irq_bit(IRQ_MBIST, 1, "clean MBIST");
    expect_irq_bit(IRQ_REFUSED, 1, "command during MBIST");
    reg_write(IRQ_ENABLE, 32'(1) << IRQ_DONE);
    reg_write(CONTROL, 32'h0);

    step("lookup after MBIST");
    run_command(PLAYBACK, 0, 1, 200.0, RESULT_UNFORMATTED, "playback after MBIST");
    table_read(0, 7, word, status);
    check(status[5], $sformatf("table word after MBIST: TABLE_STATUS %02h, not unformatted", status));

    step("refused during traffic");
    format_tables();
    feed_pages(0, 4);
    start_command(RECORD, 0, 4);
    begin
      int earlier;
      earlier = programs_done();
      while (programs_done() == earlier)
        @(posedge clk);
    end
    reg_write(MBIST_CONTROL, 32'h1);
    reg_read(MBIST_STATUS, result);
    check(result[2] && !result[0], $sformatf("MBIST start during a record: MBIST_STATUS %08h", result));
    finish_command(2000.0, RESULT_OK, "record beside a refused MBIST", status);
    check_programmed(0, 4, 0, 4);
    expect_irq_bit(IRQ_REFUSED, 1, "MBIST start during a record");
    reg_write(MBIST_CONTROL, 32'h1);
    reg_read(MBIST_STATUS, result);
    check(result[2] && !result[0], $sformatf("MBIST start without the soft resets: MBIST_STATUS %08h", result));
    expect_irq_bit(IRQ_REFUSED, 1, "MBIST start without the soft resets");

    step("planted fault");
    reg_write(CONTROL, 32'h1f);
    run_mbist("MBIST with a planted fault", result, cycles);
    check(result[12:3] == 10'(1) << faulty,
          $sformatf("planted fault in %s: MBIST_STATUS fail bits %03h, expected %03h", fault, result[12:3], 10'(1) << faulty));
    $display("MBIST_STATUS %08h after the run with a fault planted in %s: %0d cycles, failing macros %s", result, fault,
             cycles, failing_macros(result[12:3]));
    reg_write(CONTROL, 32'h0);
  endtask

  // tmr: upsets in each copy, mid-command, in a walk and in an output register
  task automatic inject(int copy, int word, int position, bit defer);
    reg_write(INJECT_STATE, {21'b0, defer, 5'(position), 3'(word), 2'(copy)});
  endtask

  task automatic after_flash_operation(int settle);
    int earlier;
    earlier = programs_done() + flash00.erases + flash01.erases + flash10.erases + flash11.erases + flash00.pages_delivered +
             flash01.pages_delivered + flash10.pages_delivered + flash11.pages_delivered;
    while (earlier == programs_done() + flash00.erases + flash01.erases + flash10.erases + flash11.erases +
           flash00.pages_delivered + flash01.pages_delivered + flash10.pages_delivered + flash11.pages_delivered)
      @(posedge clk);
    repeat (settle) @(posedge clk);
  endtask

  task automatic expect_recoveries(int copy0, int copy1, int copy2, string what);
    logic [31:0] data;
    reg_read(RECOVERY_COUNTS, data);
    check(int'(data[9:0]) == copy0 && int'(data[19:10]) == copy1 && int'(data[29:20]) == copy2,
          $sformatf("%s: RECOVERY_COUNTS %0d %0d %0d, expected %0d %0d %0d", what, data[9:0], data[19:10], data[29:20],
                    copy0, copy1, copy2));
  endtask

  task automatic test_tmr();
    logic [31:0] status;
    logic [31:0] earlier;
    logic [31:0] data;
    int          found;

    bring_up();
    flash_times(3000.0, 20000.0, 40000.0);
    format_tables();
    reg_write(RECOVERY_COUNTS, 0);
    reg_write(VOTE_FLAGS, 0);
    expect_irq_bit(IRQ_RECOVERY, 0, "no recovery after format");

    step("one copy at a time in mid-command, a walk between upsets");
    feed_pages(0, 8);
    start_command(RECORD, 0, 8);
    after_flash_operation(300);
    inject(0, 0, 3, 0);
    after_flash_operation(300);
    inject(1, 2, 17, 0);
    after_flash_operation(300);
    inject(2, 1, 5, 0);
    after_flash_operation(300);
    finish_command(3000.0, RESULT_OK, "record with upsets", status);
    check(int'(status[31:16]) == 8, $sformatf("record with upsets: pages done %0d", status[31:16]));
    check_programmed(0, 8, 0, 8);
    expect_recoveries(1, 1, 1, "upsets in mid-command");
    expect_irq_bit(IRQ_RECOVERY, 1, "upsets in mid-command");

    step("output register between commands");
    reg_write(RECOVERY_COUNTS, 0);
    reg_write(VOTE_FLAGS, 0);
    reg_read(STATUS, earlier);
    found = -1;
    for (int candidate = 0; candidate < 64 && found < 0; candidate++) begin
      inject(1, candidate / 32, candidate % 32, 0);
      reg_read(VOTE_FLAGS, data);
      check(data[2:0] == 3'b000 || data[2:0] == 3'b010, $sformatf("upset in copy 1 flagged copies %03b", data[2:0]));
      if (data[1])
        found = candidate;
      else
        inject(1, candidate / 32, candidate % 32, 0);
    end
    check(found >= 0, "no upset in state words 0 and 1 of copy 1 reached an output");
    $display("state word %0d bit %0d of copy 1 drives an output", found / 32, found % 32);
    expect_reg(STATUS, 32'hffff_ffff, earlier, "voted STATUS after an upset between commands");
    expect_recoveries(0, 0, 0, "upset between commands, before a walk");
    reg_write(VOTE_FLAGS, 0);
    expect_reg(VOTE_FLAGS, 32'h7, 32'h2, "copy 1 still differs at an output before the next command");
    start_command(SCRUB, 0, 4);
    finish_command(2000.0, RESULT_OK, "scrub after an upset between commands", status);

    // the command may rewrite the upset register before a walk would restore it
    reg_read(RECOVERY_COUNTS, data);
    check(data[9:0] == 0 && data[19:10] <= 1 && data[29:20] == 0,
          $sformatf("upset between commands: RECOVERY_COUNTS %0d %0d %0d", data[9:0], data[19:10], data[29:20]));
    reg_write(VOTE_FLAGS, 0);
    repeat (100) @(posedge clk);
    expect_reg(VOTE_FLAGS, 32'h7, 32'h0, "copy 1 still differs at an output after a command");

    step("upset applied during a walk");
    reg_write(RECOVERY_COUNTS, 0);
    reg_write(VOTE_FLAGS, 0);
    flash_errors(0, 3);
    inject(2, 6, 9, 1);
    expect_pages(0, 4);
    start_command(PLAYBACK, 0, 4);
    finish_command(2000.0, RESULT_OK, "playback with an upset in a walk", status);
    wait_playback(4, 100.0, "playback with an upset in a walk");
    expect_recoveries(0, 0, 1, "upset in a walk");
    reg_read(VOTE_FLAGS, data);
    check(data[1:0] == 2'b00, $sformatf("upset in copy 2 flagged copies %03b", data[2:0]));
    flash_errors(0, 0);

    // in the first allocation of a record copy 1 alone is moved from slot 0 to slot 2, the other buffer of
    // channel 0, so its erase command differs from the vote in the slot and nowhere else
    step("copy 1's allocation moved to the other buffer of its channel");
    reg_write(RECOVERY_COUNTS, 0);
    reg_write(VOTE_FLAGS, 0);
    feed_pages(2, 1);
    begin
      int earlier;
      earlier = source.sent;
      start_command(RECORD, 2, 1);
      while (source.sent < earlier + PAGE_BYTES)
        @(posedge clk);
    end
    repeat (500) @(posedge clk);
    inject(1, 3, 17, 0);
    inject(1, 3, 18, 0);
    inject(1, 3, 21, 0);
    inject(1, 3, 22, 0);
    inject(1, 3, 30, 0);
    expect_reg(VOTE_FLAGS, 32'h7, 32'h0, "copy 1 moved to slot 2 during the allocation");
    wait_busy(0, 400.0, "erase after an allocation");
    expect_reg(VOTE_FLAGS, 32'h7, 32'h2, "erase command of copy 1 for slot 2");
    check(nand0_rb_n === 1'b0, "the erase ended before VOTE_FLAGS was read");
    finish_command(1000.0, RESULT_OK, "record with copy 1 on another slot", status);
    check_programmed(2, 1, 2, 1);
    expect_recoveries(0, 1, 0, "copy 1 on another slot");
  endtask

  // upset: copy 0's alloc_index inverted between two records of one block, then seeded upsets of other state bits
  function automatic int state_bits(int word);
    case (word)
      3:       return 31;
      4:       return 28;
      5, 6:    return 24;
      7:       return 12;
      default: return 32;
    endcase
  endfunction

  task automatic test_upset();
    localparam int BLOCK = 4;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] flags;
    logic [56:0] fields;
    int          recorded [$];
    int          first_page [8];

    for (int index = 0; index < 8; index++)
      first_page[index] = -1;
    bring_up();
    flash_times(3000.0, 20000.0, 40000.0);
    format_tables();

    step("bit 6 of copy 0's alloc_index inverted while idle, between two records of one logical block");
    feed_pages(0, 2);
    run_command(RECORD, BLOCK, 2, 1000.0, RESULT_OK, "record before the upset");
    check_programmed(BLOCK, 2, 0, 2);
    expect_irq_bit(IRQ_RECOVERY, 0, "record before the upset");
    reg_write(RECOVERY_COUNTS, 0);
    reg_write(VOTE_FLAGS, 0);
    reg_write(INJECT_STATE, 32'h0d8);
    expect_reg(VOTE_FLAGS, 32'h7, 32'h0, "alloc_index upset while idle");
    feed_pages(1, 2);
    start_command(RECORD, BLOCK, 2);
    finish_command(1000.0, RESULT_OK, "record after the upset", status);
    check(int'(status[31:16]) == 2, $sformatf("record after the upset: pages done %0d", status[31:16]));
    check_programmed(BLOCK, 2, 1, 2);

    // copy 0 alone starts its scan at entry 64, so the vote must still take block 1 and block 4097, the free
    // blocks of lowest count and number once the first record's blocks are released with a count of 1
    map_word(BLOCK, fields);
    check(fields[12:0] == 13'd1 && fields[40:28] == 13'(4096 + 1),
          $sformatf("record after the upset: logical blocks %0d and %0d map to %0d and %0d, expected 1 and 4097",
                    BLOCK, BLOCK + 1, fields[12:0], fields[40:28]));
    expect_reg(VOTE_FLAGS, 32'h7, 32'h1, "copy 0's lookups after the upset");
    expect_recoveries(1, 0, 0, "alloc_index upset while idle");
    expect_irq_bit(IRQ_RECOVERY, 1, "alloc_index upset while idle");

    reg_write(RECOVERY_COUNTS, 0);
    reg_write(VOTE_FLAGS, 0);
    expect_pages(1, 2);
    run_command(PLAYBACK, BLOCK, 2, 1000.0, RESULT_OK, "playback after the restore");
    wait_playback(2, 100.0, "playback after the restore");
    expect_reg(VOTE_FLAGS, 32'h7, 32'h0, "copies after the restore");
    expect_recoveries(0, 0, 0, "playback after the restore");
    recorded.push_back(BLOCK);
    first_page[BLOCK / 2] = 1;

    // each mix of at once or deferred and before or during the command comes twice, a record in the first round and
    // the last, a playback in the others, since a record's two allocations take most of a round's time
    for (int round = 0; round < 8; round++) begin
      int    copy;
      int    word;
      int    position;
      bit    record;
      bit    defer;
      bit    during;
      int    block;
      int    first;
      string what;

      record = round == 0 || round == 7;
      defer = round[0];
      during = round[1];
      copy = pick(0, 2);
      word = pick(0, 7);
      position = pick(0, state_bits(word) - 1);
      if (record) begin
        block = 2 * pick(0, 7);
        first = pick(0, 7);
      end else begin
        block = recorded[pick(0, recorded.size() - 1)];
        first = first_page[block / 2];
      end
      what = $sformatf("round %0d, copy %0d word %0d bit %0d", round, copy, word, position);
      what = {what, defer ? string'(" deferred") : string'(" at once"), during ? string'(" during") : string'(" before"),
              record ? string'(" a record") : string'(" a playback"), $sformatf(" of logical block %0d", block)};
      step(what);

      reg_write(RECOVERY_COUNTS, 0);
      reg_write(VOTE_FLAGS, 0);
      if (!during)
        inject(copy, word, position, defer);
      if (record) begin
        feed_pages(first, 2);
        start_command(RECORD, block, 2);
      end else begin
        expect_pages(first, 2);
        start_command(PLAYBACK, block, 2);
      end
      if (during) begin
        if (record)
          repeat (pick(100, 60000)) @(posedge clk);
        else
          after_flash_operation(pick(0, 400));
        inject(copy, word, position, defer);
      end
      finish_command(1000.0, RESULT_OK, what, status);
      check(int'(status[31:16]) == 2, $sformatf("%s: pages done %0d", what, status[31:16]));
      if (record) begin
        check_programmed(block, 2, first, 2);
        if (first_page[block / 2] < 0)
          recorded.push_back(block);
        first_page[block / 2] = first;
      end else begin
        wait_playback(2, 100.0, what);
      end

      // an upset after the command's last walk stays until the first walk of the next command
      run_command(SCRUB, block, 2, 1000.0, RESULT_OK, {what, ", scrub after it"});
      reg_read(VOTE_FLAGS, flags);
      check((flags[2:0] & ~(3'b001 << copy)) == 3'b000, $sformatf("%s: VOTE_FLAGS %03b", what, flags[2:0]));
      reg_read(RECOVERY_COUNTS, data);
      $display("%s: RECOVERY_COUNTS %0d %0d %0d, VOTE_FLAGS %03b", what, data[9:0], data[19:10], data[29:20], flags[2:0]);
      for (int other = 0; other < 3; other++)
        if (other != copy)
          check(data[10 * other +: 10] == 0, $sformatf("%s: copy %0d restored %0d times", what, other, data[10 * other +: 10]));

      // a deferred upset lands three cycles into a walk, before the walk reaches words 4 to 7, so those are restored
      // in that walk. Elsewhere the command may rewrite the bit before a walk finds it.
      if (defer && word >= 4)
        check(data[10 * copy +: 10] == 1, $sformatf("%s: copy %0d restored %0d times, expected once", what, copy,
                                                    data[10 * copy +: 10]));
      else
        check(data[10 * copy +: 10] <= 1, $sformatf("%s: copy %0d restored %0d times, expected at most once", what,
                                                    copy, data[10 * copy +: 10]));
      reg_write(IRQ_STATUS, 32'(1) << IRQ_RECOVERY);
    end

    // end_run then finds every copy in step
    step("no copy differs after the last round");
    reg_write(RECOVERY_COUNTS, 0);
    reg_write(VOTE_FLAGS, 0);
    run_command(SCRUB, BLOCK, 2, 1000.0, RESULT_OK, "scrub after the rounds");
  endtask

  // tables: single and double errors, writes to the same word, lookups beside SPI table traffic
  task automatic test_tables();
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] clean;
    logic [56:0] fields;

    bring_up();
    check_encoder();
    flash_times(3000.0, 20000.0, 40000.0);
    format_tables();
    reg_write(TABLE_COUNTS, 0);
    reg_write(TABLE_ERROR, 0);
    clean = encode_word(57'(1) << 56);

    step("clean word after format");
    table_read(0, 0, word, status);
    check(word == clean && status[1] && status[5:2] == 4'b0000,
          $sformatf("map word 0 after format: %016h, TABLE_STATUS %02h", word, status));
    expect_irq_bit(IRQ_TABLE, 1, "table access done");

    step("single error found by an SPI read, written back by a lookup");
    table_access(2, 1, 5, '0, 13, status);
    table_read(1, 5, word, status);
    check(status[3] && !status[4], $sformatf("single error: TABLE_STATUS %02h", status));
    check(word == clean || word == (clean ^ (64'(1) << 13)), $sformatf("single error: word %016h", word));
    run_command(PLAYBACK, 2058, 1, 200.0, RESULT_NOT_MAPPED, "playback of an unmapped block over a single error");
    table_read(1, 5, word, status);
    check(word == clean && !status[3] && !status[4], $sformatf("single error written back: word %016h, TABLE_STATUS %02h", word, status));
    expect_reg(TABLE_COUNTS, 32'hffff_ffff, 32'h0000_0001, "one word corrected");

    step("single error in a word that a record then writes");
    table_access(2, 0, 0, '0, 40, status);
    feed_pages(0, 2);
    run_command(RECORD, 0, 2, 1000.0, RESULT_OK, "record over a single error");
    table_read(0, 0, word, status);
    check(!status[3] && !status[4] && word == encode_word(word_data(word)),
          $sformatf("map word 0 after the record: %016h, TABLE_STATUS %02h", word, status));
    check_programmed(0, 2, 0, 2);
    expect_reg(TABLE_COUNTS, 32'hffff_ffff, 32'h0000_0002, "two words corrected");

    step("double error found by an SPI read");
    table_access(2, 1, 6, '0, 20, status);
    table_access(2, 1, 6, '0, 41, status);
    table_read(1, 6, word, status);
    check(status[4] && !status[3], $sformatf("double error: TABLE_STATUS %02h", status));
    check(word == (clean ^ (64'(1) << 20) ^ (64'(1) << 41)), $sformatf("double error: word %016h", word));
    table_read(1, 6, word, status);
    check(status[4] && word == (clean ^ (64'(1) << 20) ^ (64'(1) << 41)), "double error must not be written back");

    step("a lookup of that word, then a write to it");
    run_command(PLAYBACK, 2060, 1, 200.0, RESULT_TABLE_ERROR, "playback of a double-error word");
    expect_reg(TABLE_ERROR, 32'h8000_1fff, 32'h8000_0000 | (1 << 10) | 6, "address of the double error");
    expect_reg(TABLE_COUNTS, 32'hffff_0000, 32'h0001_0000, "one uncorrectable word");
    expect_irq_bit(IRQ_TABLE_UNCORR, 1, "double error");
    table_access(1, 1, 6, 57'(1) << 56, 0, status);
    check(status[1] && !status[2], $sformatf("table write: TABLE_STATUS %02h", status));
    table_read(1, 6, word, status);
    check(word == clean && status[5:3] == 3'b000, $sformatf("word rewritten over a double error: %016h, TABLE_STATUS %02h", word, status));
    run_command(PLAYBACK, 2060, 1, 200.0, RESULT_NOT_MAPPED, "playback of an unmapped block");

    step("SPI table traffic beside a command is refused");
    feed_pages(0, 2);
    start_command(RECORD, 4, 2);
    repeat (100) @(posedge clk);
    table_access(0, 0, 1, '0, 0, status);
    check(status[2], $sformatf("table access during a record: TABLE_STATUS %02h, not refused", status));
    finish_command(1000.0, RESULT_OK, "record beside table traffic", status);
    expect_irq_bit(IRQ_REFUSED, 1, "table access during a record");
    check_programmed(4, 2, 0, 2);

    step("lookups return entries written over SPI");
    // the two channels' blocks lie on different dies, so each command must carry its own die
    flash_preload(0, 1, 7 * 64, 3);
    flash_preload(1, 0, 9 * 64, 5);
    fields = {1'b1, 1'b1, 7'd1, 7'd0, 13'(4096 + 9), 1'b1, 7'd1, 7'd0, 13'(2048 + 7)};
    table_access(1, 0, 50, fields, 0, status);
    table_read(4, (2048 + 7) / 4, word, status);
    fields = word_data(word);
    fields[14 * 3 +: 14] = {2'd1, 12'd1};
    table_access(1, 4, (2048 + 7) / 4, fields, 0, status);
    table_read(5, ((4096 + 9) / 4) % 1024, word, status);
    fields = word_data(word);
    fields[14 * 1 +: 14] = {2'd1, 12'd1};
    table_access(1, 5, ((4096 + 9) / 4) % 1024, fields, 0, status);
    sink.clear();
    expect_pages(3, 1);
    expect_pages(5, 1);
    run_command(PLAYBACK, 100, 2, 1000.0, RESULT_OK, "playback of blocks mapped over SPI");
    wait_playback(2, 100.0, "playback of blocks mapped over SPI");

    step("table writes between lookups");
    for (int round = 0; round < 2; round++) begin
      table_access(2, 0, 50, '0, 30 + round, status);
      expect_pages(3, 1);
      expect_pages(5, 1);
      run_command(PLAYBACK, 100, 2, 1000.0, RESULT_OK, "playback over a corrected map word");
      wait_playback(2, 200.0, "playback over a corrected map word");
    end

    step("erase releases the blocks and unmaps them");
    run_command(ERASE, 100, 2, 200.0, RESULT_OK, "erase of blocks mapped over SPI");
    begin
      logic [27:0] erased_map;
      logic [13:0] erased_state;
      map_entry(100, erased_map);
      check(!erased_map[27], $sformatf("map entry of block 100 after erase: %07h", erased_map));
      map_entry(101, erased_map);
      check(!erased_map[27], $sformatf("map entry of block 101 after erase: %07h", erased_map));
      state_entry(2048 + 7, erased_state);
      check(erased_state == {2'd0, 12'd1}, $sformatf("state of block %0d after erase: %04h", 2048 + 7, erased_state));
      state_entry(4096 + 9, erased_state);
      check(erased_state == {2'd0, 12'd1}, $sformatf("state of block %0d after erase: %04h", 4096 + 9, erased_state));
    end
    run_command(PLAYBACK, 100, 2, 200.0, RESULT_NOT_MAPPED, "playback of erased blocks");

    step("read-modify-write meets a double error: nothing written, address latched");
    reg_write(TABLE_ERROR, 0);
    table_read(4, 0, word, status);
    clean = word;
    table_access(2, 4, 0, '0, 50, status);
    table_access(2, 4, 0, '0, 61, status);
    feed_pages(2, 2);
    start_command(RECORD, 0, 2);
    finish_command(1000.0, RESULT_TABLE_ERROR, "record whose state write meets a double error", status);
    source.flush();
    expect_reg(TABLE_ERROR, 32'h8000_1fff, 32'h8000_0000 | (4 << 10), "address of the state word");
    table_read(4, 0, word, status);
    check(word == (clean ^ (64'(1) << 50) ^ (64'(1) << 61)),
          $sformatf("state word written over a double error: %016h, was %016h", word, clean));
    table_access(1, 4, 0, word_data(clean), 0, status);
    table_read(4, 0, word, status);
    check(word == clean && status[5:3] == 3'b000, "state word restored");

    step("a record after one that ended with a page partly filled");
    feed_pages(6, 2);
    run_command(RECORD, 8, 2, 1000.0, RESULT_OK, "record after a record that ended early");
    check_programmed(8, 2, 6, 2);

    // channel 1's allocation reads row 0 of the second state macro first, just after channel 0's erase starts
    step("an allocation meets a double error while the other channel erases");
    table_read(5, 0, word, status);
    clean = word;
    table_access(2, 5, 0, '0, 7, status);
    table_access(2, 5, 0, '0, 44, status);
    reg_write(TABLE_ERROR, 0);
    feed_pages(1, 2);
    begin
      int erases_before;
      erases_before = flash10.erases + flash11.erases;
      start_command(RECORD, 12, 2);
      wait_busy(0, 600.0, "erase of the first allocation");
      expect_reg(TABLE_ERROR, 32'h8000_1fff, 32'h8000_0000 | (5 << 10), "double error met during the erase");
      check(nand0_rb_n === 1'b0, "the erase ended before TABLE_ERROR was read");
      finish_command(1000.0, RESULT_TABLE_ERROR, "record whose allocation meets a double error", status);
      check(flash10.erases + flash11.erases == erases_before, "channel 1 erased a block after its allocation failed");
    end
    source.flush();

    // the command has stopped when the erase times out, which must still name its logical block
    step("the same, with channel 0's erase timing out");
    reg_write(TIMEOUT, 32'd5000);
    reg_write(IRQ_STATUS, 32'(1) << IRQ_TIMEOUT);
    flash00.stuck = 1;
    flash01.stuck = 1;
    feed_pages(3, 2);
    run_command(RECORD, 16, 2, 1000.0, RESULT_TABLE_ERROR, "record whose erase times out after a double error");
    source.flush();
    expect_reg(FAIL_BLOCK, 32'h1fff, 32'd16, "block of the erase that timed out");
    expect_irq_bit(IRQ_TIMEOUT, 1, "erase that timed out");
    check(nand0_ce_n == 2'b11, "chip enable of the stuck die still low");
    flash00.release_stuck();
    flash01.release_stuck();
    reg_write(TIMEOUT, 32'h0020_0000);
    table_access(1, 5, 0, word_data(clean), 0, status);
    table_read(5, 0, word, status);
    check(word == clean && status[5:3] == 3'b000, "state word of channel 1 restored");
  endtask

  // resets: rst_n, each soft reset, a cut frame, first access after each
  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] data;

    step("a frame inside rst_n is ignored, the first frame after it works");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    armed = 1;
    reset_quiet = 1;
    reg_write(IRQ_ENABLE, 32'h3ff);
    reg_read(ID, data);
    check(data == 32'h0, $sformatf("ID read during rst_n returned %08h", data));
    reset_quiet = 0;
    rst_n = 1'b1;
    release_cycle = cycle;
    reg_read(ID, data);
    check(data == CHIP_ID, $sformatf("first frame after rst_n: ID %08h", data));
    expect_reg(IRQ_ENABLE, 32'hffff_ffff, 32'h0, "write during rst_n");
    reg_write(IRQ_ENABLE, 32'(1) << IRQ_DONE);
    flash_times(3000.0, 20000.0, 40000.0);
    format_tables();

    step("rst_n in the middle of a record");
    feed_pages(0, 6);
    start_command(RECORD, 0, 6);
    begin
      int earlier;
      earlier = programs_done();
      while (programs_done() < earlier + 2)
        @(posedge clk);
      #(pick(1000, 30000) * 1.0 + 0.37);
    end
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    reset_quiet = 1;
    repeat (50) @(negedge clk);
    reset_quiet = 0;
    source.flush();
    fork
      junk_bytes(32);
    join_none
    rst_n = 1'b1;
    release_cycle = cycle;
    reg_read(ID, data);
    check(data == CHIP_ID, $sformatf("first frame after rst_n in mid-record: ID %08h", data));
    reg_read(STATUS, status);
    check(!status[0], $sformatf("STATUS %08h after rst_n", status));
    reg_write(IRQ_ENABLE, 32'(1) << IRQ_DONE);
    repeat (200) @(posedge clk);
    feed_pages(1, 2);
    run_command(RECORD, 0, 2, 1000.0, RESULT_OK, "record after rst_n");
    check_programmed(0, 2, 1, 2);

    // the reset falls in the first page, so the next record's first page takes the buffer of the aborted one
    step("record reset in mid-record");
    feed_pages(0, 4);
    start_command(RECORD, 2, 4);
    begin
      int earlier;
      earlier = source.sent;
      while (source.sent < earlier + 2000)
        @(posedge clk);
    end
    reg_write(CONTROL, 32'h1);
    repeat (20) @(posedge clk);
    record_quiet = 1;
    junk_bytes(64);
    record_quiet = 0;
    reg_write(CONTROL, 32'h0);
    finish_command(500.0, RESULT_ABORTED, "record under record reset", status);
    reg_write(RECORD_STATUS, 32'h1);
    feed_pages(2, 2);
    run_command(RECORD, 2, 2, 1000.0, RESULT_OK, "record after record reset");
    check_programmed(2, 2, 2, 2);

    step("playback reset in mid-playback");
    sink.discard = 1;
    begin
      int earlier;
      earlier = sink.received;
      start_command(PLAYBACK, 0, 2);
      while (sink.received < earlier + 1500)
        @(posedge clk);
    end
    soft_reset(5'b00010, 300);
    finish_command(500.0, RESULT_ABORTED, "playback under playback reset", status);
    sink.discard = 0;
    sink.clear();
    expect_pages(1, 2);
    run_command(PLAYBACK, 0, 2, 1000.0, RESULT_OK, "playback after playback reset");
    wait_playback(2, 100.0, "playback after playback reset");

    step("channel 0 reset in mid-scrub");
    begin
      int earlier;
      earlier = data_bytes_out();
      start_command(SCRUB, 0, 2);
      while (data_bytes_out() < earlier + 1200)
        @(posedge clk);
    end
    soft_reset(5'b00100, 200);
    finish_command(500.0, RESULT_ABORTED, "scrub under channel 0 reset", status);
    run_command(SCRUB, 0, 2, 1000.0, RESULT_OK, "scrub after channel 0 reset");

    step("channel 1 reset while a program is on the bus");
    feed_pages(4, 2);
    begin
      int earlier;
      earlier = flash10.erases + flash11.erases;
      start_command(RECORD, 4, 2);
      while (flash10.erases + flash11.erases == earlier)
        @(posedge clk);
    end
    while (nand1_ce_n == 2'b11)
      @(posedge clk);
    repeat (pick(100, 3000)) @(posedge clk);
    soft_reset(5'b01000, 200);
    finish_command(500.0, RESULT_ABORTED, "record under channel 1 reset", status);
    source.flush();
    feed_pages(4, 2);
    run_command(RECORD, 4, 2, 1000.0, RESULT_OK, "record after channel 1 reset");
    check_programmed(4, 2, 4, 2);

    step("frames cut short");
    reg_write(IRQ_ENABLE, 32'h201);
    spi_transfer(SPI_CUT_WRITE, IRQ_ENABLE, 32'h0, 39, data);
    expect_reg(IRQ_ENABLE, 32'hffff_ffff, 32'h201, "write frame cut after 39 bits");
    spi_transfer(SPI_CUT_WRITE, IRQ_ENABLE, 32'h0, 5, data);
    expect_reg(IRQ_ENABLE, 32'hffff_ffff, 32'h201, "write frame cut after 5 bits");
    spi_transfer(SPI_CUT_READ, ID, 32'h0, 30, data);
    expect_reg(ID, 32'hffff_ffff, CHIP_ID, "read after a read frame cut short");
    reg_write(IRQ_ENABLE, 32'(1) << IRQ_DONE);
    expect_reg(IRQ_ENABLE, 32'hffff_ffff, 32'(1) << IRQ_DONE, "write after frames cut short");

    step("codec reset in mid-scrub");
    flash_errors(2, 6);
    begin
      int earlier;
      earlier = data_bytes_out();
      start_command(SCRUB, 4, 2);
      while (data_bytes_out() < earlier + 3000)
        @(posedge clk);
    end
    soft_reset(5'b10000, 200);
    finish_command(500.0, RESULT_ABORTED, "scrub under codec reset", status);
    expect_pages(4, 2);
    run_command(PLAYBACK, 4, 2, 1000.0, RESULT_OK, "playback after codec reset");
    wait_playback(2, 100.0, "playback after codec reset");
    flash_errors(0, 0);

    // Page 0 of a scrub of four pages opens a read cache sequence (31h) on channel 0, and the channel reset falls
    // in its transfer, before page 2 continues the sequence. The next scrub begins with page 0, which does not
    // continue it, so the sequencer must end the sequence with 3Fh on the die that holds it before its 00h.
    step("channel 0 reset with a read cache sequence open");
    feed_pages(6, 4);
    run_command(RECORD, 6, 4, 1000.0, RESULT_OK, "record of four pages for a cache read");
    start_command(SCRUB, 6, 4);
    while (!(flash00.cache_sequence || flash01.cache_sequence))
      @(posedge clk);
    soft_reset(5'b00100, 200);
    finish_command(500.0, RESULT_ABORTED, "scrub under channel 0 reset with a cache read open", status);
    check(flash00.cache_sequence || flash01.cache_sequence, "no read cache sequence open after the channel reset");
    run_command(SCRUB, 6, 4, 1000.0, RESULT_OK, "scrub after a channel reset with a cache read open");
    check(!flash00.cache_sequence && !flash01.cache_sequence, "a read cache sequence still open after the scrub");
  endtask

  // errors: erase and program failures, nine-error sectors, erased page, stuck die, full buffers
  task automatic test_errors();
    int          stalled;
    logic [31:0] status;
    logic [31:0] data;
    logic [27:0] entry;
    logic [13:0] state;
    int          uncorrectable;
    int          wrong;
    int          row;

    bring_up();
    flash_times(3000.0, 20000.0, 40000.0);
    format_tables();

    step("erase failure: block 0 of channel 0 is marked bad, block 1 taken");
    flash00.erase_fail[0] = 1;
    feed_pages(0, 2);
    run_command(RECORD, 0, 2, 1000.0, RESULT_OK, "record over an erase failure");
    map_entry(0, entry);
    check(entry[27] && entry[12:0] == 13'd1, $sformatf("after an erase failure logical block 0 maps to %0d", entry[12:0]));
    state_entry(0, state);
    check(state[13:12] == 2'd2, $sformatf("block that failed erase has state %0d", state[13:12]));
    state_entry(1, state);
    check(state[13:12] == 2'd1 && state[11:0] == 12'd1, $sformatf("block 1 state entry %04h", state));
    check_programmed(0, 2, 0, 2);

    step("random nine-error sectors among correctable ones");
    reg_write(CODEC_BITS, 0);
    reg_write(CODEC_FAILS, 0);
    flash_errors(0, 8);
    uncorrectable = 0;
    for (int page = 0; page < 2; page++) begin
      map_entry(page, entry);
      for (int sector = 0; sector < 8; sector++) begin
        if (next_random() % 3 == 0 || (page == 0 && sector == 5)) begin
          flash_sector_errors(page, (entry[12:0] / 2048) % 2, (entry[12:0] % 2048) * 64, sector, 9);
          uncorrectable++;
        end
      end
    end
    sink.capture = 1;
    sink.captured.delete();
    run_command(PLAYBACK, 0, 2, 1000.0, RESULT_UNCORRECTABLE, "playback with nine-error sectors");
    repeat (200) @(posedge clk);
    sink.capture = 0;
    expect_reg(CODEC_FAILS, 32'h0000_ffff, uncorrectable, "uncorrectable sectors");
    expect_irq_bit(IRQ_UNCORR, 1, "nine-error sectors");
    wrong = 0;
    for (int page = 0; page < 2; page++) begin
      map_entry(page, entry);
      row = (entry[12:0] % 2048) * 64;
      for (int sector = 0; sector < 8; sector++) begin
        int flips;
        flips = 0;
        for (int index = 0; index < 525; index++)
          flips += $countones(flash_flips(page, (entry[12:0] / 2048) % 2, row, sector * 525 + index));
        for (int index = 0; index < 512; index++) begin
          logic [7:0] want;
          want = page_data[page * PAGE_BYTES + sector * 512 + index];
          if (flips > 8)
            want ^= flash_flips(page, (entry[12:0] / 2048) % 2, row, sector * 525 + index);
          if (sink.captured.size() > page * PAGE_BYTES + sector * 512 + index &&
              sink.captured[page * PAGE_BYTES + sector * 512 + index] !== want)
            wrong++;
        end
      end
    end
    check(sink.captured.size() == 2 * PAGE_BYTES && wrong == 0,
          $sformatf("playback with nine-error sectors: %0d bytes, %0d differ from the expected data", sink.captured.size(), wrong));
    flash_errors(0, 0);

    step("program failure on channel 1");
    flash10.program_fail[1] = 1;
    feed_pages(0, 2);
    run_command(RECORD, 2, 2, 1000.0, RESULT_PROGRAM_FAIL, "record over a program failure");
    source.flush();
    expect_reg(FAIL_BLOCK, 32'h1fff, 32'd3, "block of the program failure");
    map_entry(3, entry);
    check(!entry[27], $sformatf("logical block 3 still mapped after a program failure: %07h", entry));
    state_entry(4096 + 1, state);
    check(state[13:12] == 2'd2, $sformatf("block that failed program has state %0d", state[13:12]));
    map_entry(2, entry);
    check(entry[27] && entry[12:0] == 13'd2, $sformatf("logical block 2 maps to %07h", entry));
    check_programmed(2, 1, 0, 1);

    // channel 1's read is sent after channel 0's, so its timeout is the last failure
    step("a die on each channel that never becomes ready");
    reg_write(TIMEOUT, 32'd5000);
    reg_write(IRQ_STATUS, 32'h3ff);
    flash00.stuck = 1;
    flash10.stuck = 1;
    run_command(SCRUB, 0, 2, 2000.0, RESULT_TIMEOUT, "scrub of two stuck dies");
    expect_reg(FAIL_BLOCK, 32'h1fff, 32'd1, "block of the last stuck die");
    expect_irq_bit(IRQ_TIMEOUT, 1, "stuck dies");
    check(nand0_ce_n == 2'b11 && nand1_ce_n == 2'b11, "chip enable of a stuck die still low");
    flash00.release_stuck();
    flash10.release_stuck();
    reg_write(TIMEOUT, 32'h0020_0000);
    run_command(SCRUB, 0, 2, 1000.0, RESULT_OK, "scrub after the dies recovered");

    step("a record stream that meets full page buffers, then overruns them");
    flash_times(3000.0, 20000.0, 300000.0);
    rec_ready_falls = 0;
    feed_pages(3, 5);
    begin
      int earlier;
      earlier = source.sent;
      start_command(RECORD, 6, 5);
      while (source.sent < earlier + 4 * PAGE_BYTES)
        @(posedge clk);
    end
    stalled = 0;
    while (stalled < 200) begin
      @(posedge clk);
      stalled = rec_ready ? 0 : stalled + 1;
    end
    expect_reg(RECORD_STATUS, 32'h1, 32'h0, "no overrun while the buffers are full");
    check(!rec_ready, "the stall ended before the overrun");
    source.sent_unready = 0;
    source.ignore_ready = 1;
    repeat (100) @(posedge rec_clk);
    source.ignore_ready = 0;
    $display("%0d bytes sent while rec_ready was low", source.sent_unready);
    for (int index = 0; index < 256; index++)
      source.push(8'ha5);
    finish_command(3000.0, RESULT_OK, "record that met full buffers", status);
    repeat (20) @(posedge rec_clk);
    source.flush();
    check(rec_ready_falls > 0, "rec_ready never fell while the buffers were full");
    expect_reg(RECORD_STATUS, 32'h1, 32'h1, "overrun seen");
    expect_irq_bit(IRQ_OVERRUN, 1, "record overrun");
    check_programmed(6, 5, 3, 4);
    flash_times(3000.0, 20000.0, 40000.0);

    step("erased page, with three marker bits read as zero");
    map_entry(0, entry);
    row = (entry[12:0] % 2048) * 64;
    flash00.wipe(row);
    flash00.flip_once[row * 8192 + 4200] = 8'h07;
    reg_write(CODEC_FAILS, 0);
    sink.capture = 1;
    sink.captured.delete();
    start_command(PLAYBACK, 0, 1);
    finish_command(500.0, RESULT_OK, "playback of an erased page", status);
    sink.capture = 0;
    check(sink.captured.size() == PAGE_BYTES, $sformatf("erased page: %0d bytes played", sink.captured.size()));
    expect_reg(CODEC_FAILS, 32'hffff_ffff, 32'h0001_0000, "one erased page");

  endtask

  // program time-out and late failure: TIMEOUT and the busy times of the slow programs, in core cycles
  localparam int TIMEOUT_CYCLES   = 50000;
  localparam int STALL_CYCLES     = 53000;
  localparam int LATE_FAIL_CYCLES = 48000;

  realtime     released [2] = '{-1.0, -1.0};

  // die 0 of each channel, which holds block 0 of the channel that a first allocation after a format takes
  function automatic realtime confirm_time(int channel, int row);
    if (channel == 0)
      return flash00.program_confirms.exists(row) ? flash00.program_confirms[row] : -1.0;
    return flash10.program_confirms.exists(row) ? flash10.program_confirms[row] : -1.0;
  endfunction

  function automatic realtime ready_time(int channel, int row);
    if (channel == 0)
      return flash00.program_ends.exists(row) ? flash00.program_ends[row] : -1.0;
    return flash10.program_ends.exists(row) ? flash10.program_ends[row] : -1.0;
  endfunction

  function automatic bit row_written(int channel, int row);
    return channel == 0 ? flash00.written(row) : flash10.written(row);
  endfunction

  function automatic void slow_program(int channel, int row, int cycles);
    if (channel == 0) begin
      flash00.row_program_time[row] = cycles * period_ns;
      flash00.row_program_fail[row] = 1;
    end else begin
      flash10.row_program_time[row] = cycles * period_ns;
      flash10.row_program_fail[row] = 1;
    end
  endfunction

  // the chip enable must rise TIMEOUT cycles after the program's confirm, while the die still holds R/B# low
  task automatic watch_time_out(int channel, int row);
    realtime confirmed;
    longint  cycles;
    while (confirm_time(channel, row) < 0.0)
      @(posedge clk);
    confirmed = confirm_time(channel, row);
    while ((channel == 0 ? nand0_ce_n[0] : nand1_ce_n[0]) !== 1'b1)
      @(posedge clk);
    released[channel] = $realtime;
    cycles = longint'((released[channel] - confirmed) / period_ns);
    step($sformatf("channel %0d: program of row %0d confirmed at %0t, chip enable released %0d cycles later",
                   channel, row, confirmed, cycles));
    check(cycles >= TIMEOUT_CYCLES && cycles <= TIMEOUT_CYCLES + 100,
          $sformatf("channel %0d: chip enable released %0d cycles after the confirm, expected the time-out at %0d",
                    channel, cycles, TIMEOUT_CYCLES));
    check((channel == 0 ? nand0_rb_n : nand1_rb_n) === 1'b0,
          $sformatf("channel %0d: R/B# already high when the chip enable was released", channel));
  endtask

  // a page queued behind a slow program must be sent once R/B# rises, and pass
  task automatic check_queued(int channel, int slow_row, int row, int content, string what);
    realtime ready_at;
    realtime confirmed;
    int      wrong;
    ready_at = ready_time(channel, slow_row);
    confirmed = confirm_time(channel, row);
    step($sformatf("%s: R/B# rose at %0t, its program confirmed at %0t", what, ready_at, confirmed));
    check(ready_at > 0.0 && confirmed > ready_at,
          $sformatf("%s: not programmed after R/B# rose (R/B# %0t, confirm %0t)", what, ready_at, confirmed));
    wrong = 0;
    for (int column = 0; column < IMAGE_BYTES; column++)
      if (flash_peek(channel, 0, row, column) !== page_image[(content % 8) * IMAGE_BYTES + column])
        wrong++;
    check(row_written(channel, row) && wrong == 0,
          $sformatf("%s: row %0d of channel %0d not programmed with the reference image (%0d bytes differ)",
                    what, row, channel, wrong));
  endtask

  // program_timeout: a later page of the block is programmed after its page 1 timed out
  task automatic test_program_timeout();
    localparam int BLOCK = 6;
    logic [31:0] status;
    logic [27:0] entry;

    bring_up();
    flash_times(3000.0, 20000.0, 40000.0);
    format_tables();
    reg_write(TIMEOUT, TIMEOUT_CYCLES);

    // command page 2 is page 1 of physical block 0
    step("record of 6 pages whose command page 2 times out");
    slow_program(0, 1, STALL_CYCLES);
    feed_pages(0, 6);
    fork
      watch_time_out(0, 1);
    join_none
    run_command(RECORD, BLOCK, 6, 2000.0, RESULT_TIMEOUT, "record with a program time-out");
    source.flush();
    check(released[0] >= 0.0, "channel 0's chip enable was never released after the slow program");
    expect_reg(FAIL_BLOCK, 32'h1fff, BLOCK, "block of the program time-out");
    expect_irq_bit(IRQ_TIMEOUT, 1, "program time-out");
    check(!row_written(0, 1), "page 1 of block 0 was programmed");
    check_queued(0, 1, 2, 4, "command page 4");

    step("map entry after the time-out");
    map_entry(BLOCK, entry);
    check(entry == {1'b1, 7'd1, 7'd0, 13'd0},
          $sformatf("logical block %0d: map entry %07h after its page 1 timed out, expected valid with 1 page written in block 0",
                    BLOCK, entry));

    step("playback stops at the page that timed out");
    reg_write(CODEC_FAILS, 0);
    expect_pages(0, 2);
    start_command(PLAYBACK, BLOCK, 6);
    finish_command(2000.0, RESULT_NOT_MAPPED, "playback after the time-out", status);
    check(int'(status[31:16]) == 2, $sformatf("playback after the time-out: pages done %0d, expected 2", status[31:16]));
    repeat (200) @(posedge clk);
    wait_playback(2, 100.0, "playback after the time-out");
    expect_reg(CODEC_FAILS, 32'hffff_0000, 32'h0, "erased pages in the playback after the time-out");
  endtask

  // late_failure: channel 0's program fails after channel 1's time-out has stopped the record
  task automatic test_late_failure();
    localparam int BLOCK = 20;
    logic [27:0] entry;
    logic [13:0] state;
    longint      apart;

    bring_up();
    flash_times(3000.0, 20000.0, 40000.0);
    format_tables();
    reg_write(TIMEOUT, TIMEOUT_CYCLES);

    // command page 5 is page 2 of physical block 4096 and command page 6 page 3 of physical block 0
    step("record of 12 pages, channel 1 times out, then channel 0's program fails");
    slow_program(1, 2, STALL_CYCLES);
    slow_program(0, 3, LATE_FAIL_CYCLES);
    feed_pages(0, 12);
    fork
      watch_time_out(1, 2);
    join_none
    run_command(RECORD, BLOCK, 12, 3000.0, RESULT_TIMEOUT, "record with a time-out and a later program failure");
    source.flush();
    check(released[1] >= 0.0, "channel 1's chip enable was never released after the slow program");
    apart = longint'((confirm_time(0, 3) - confirm_time(1, 2)) / period_ns);
    step($sformatf("channel 0's failing program confirmed %0d cycles after channel 1's, it ended at %0t", apart,
                   ready_time(0, 3)));
    check(confirm_time(1, 2) > 0.0 && apart > 3000,
          $sformatf("channel 0's failing program confirmed %0d cycles after channel 1's slow one", apart));
    check(ready_time(0, 3) > released[1], "channel 0's program failed before channel 1 timed out");
    check(!row_written(0, 3) && !row_written(1, 2), "a failed program left its page written");
    check_queued(0, 3, 4, 8, "command page 8");
    check_queued(1, 2, 3, 7, "command page 7");
    expect_reg(FAIL_BLOCK, 32'h1fff, BLOCK, "block of the last failure, channel 0's program after channel 1's time-out");
    expect_irq_bit(IRQ_TIMEOUT, 1, "program time-out");

    step("map and state entries");
    map_entry(BLOCK, entry);
    check(entry == 28'h0, $sformatf("logical block %0d: map entry %07h after its program failed, expected invalid",
                                    BLOCK, entry));
    state_entry(0, state);
    check(state[13:12] == 2'd2, $sformatf("block 0 failed a program and has state %0d", state[13:12]));
    map_entry(BLOCK + 1, entry);
    check(entry == {1'b1, 7'd2, 7'd0, 13'd4096},
          $sformatf("logical block %0d: map entry %07h after its page 2 timed out, expected valid with 2 pages written in block 4096",
                    BLOCK + 1, entry));
  endtask

  // closing checks of every run
  task automatic end_run();
    // without an injected upset the three copies never disagree, so a fault inside one copy shows here
    if (test != "tmr") begin
      logic [31:0] flags;
      reg_read(VOTE_FLAGS, flags);
      check(flags[2:0] == 3'b000, $sformatf("VOTE_FLAGS %0b without an upset", flags[2:0]));
      reg_read(RECOVERY_COUNTS, flags);
      check(flags == 32'h0, $sformatf("RECOVERY_COUNTS %08h without an upset", flags));
    end
    check(spi.miso_errors == 0, $sformatf("spi_miso was high outside read data %0d times", spi.miso_errors));
    check(flash00.violations + flash01.violations + flash10.violations + flash11.violations == 0, "flash protocol violations");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // run selection
  bit          chosen = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    void'(next_random());
    flash00.seed = 11 + seed * 4;
    flash01.seed = 12 + seed * 4;
    flash10.seed = 13 + seed * 4;
    flash11.seed = 14 + seed * 4;
    source.seed = 17 + seed;
    case (test)
      "workload": watchdog_us = 8000.0;
      "errors":   watchdog_us = 8000.0;
      "resets":   watchdog_us = 8000.0;
      "tables":   watchdog_us = 6000.0;
      "upset":    watchdog_us = 12000.0;
      "program_timeout": watchdog_us = 3000.0;
      "late_failure":    watchdog_us = 3000.0;
      default:    watchdog_us = 4000.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        give_up($sformatf("watchdog time-out after %0.0f us in test %s", watchdog_us, test));
      end
    join_none
    load_reference();
    if (!(test inside {"smoke", "workload", "mbist", "tmr", "upset", "tables", "resets", "errors",
                     "program_timeout", "late_failure"}))
      give_up($sformatf("unknown test %s", test));
    chosen = 1;
  end

  // each test runs in a process of its own, since one process for all tests became a single C++ function whose
  // compilation took most of the build time
  initial begin
    wait (chosen);
    if (test == "smoke") begin
      test_smoke();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test == "mbist") begin
      test_mbist();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test == "tmr") begin
      test_tmr();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test == "upset") begin
      test_upset();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test == "tables") begin
      test_tables();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test == "errors") begin
      test_errors();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test == "program_timeout") begin
      test_program_timeout();
      end_run();
    end
  end

  initial begin
    wait (chosen);
    if (test == "late_failure") begin
      test_late_failure();
      end_run();
    end
  end

endmodule
