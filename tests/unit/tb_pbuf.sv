`timescale 1ns/1ps

module tb_pbuf;

  import ssr_pkg::*;

  localparam int PAGE = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus
  logic srst_rec = 1'b0;
  logic srst_pb = 1'b0;
  logic [1:0] srst_ch = '0;
  logic srst_codec = 1'b0;
  logic fifo_valid = 1'b0;
  logic [7:0] fifo_byte = '0;
  logic rec_go = 1'b0;
  logic [15:0] rec_pages = '0;
  logic [1:0] tx_start = '0;
  logic [1:0] tx_slot = '0;
  logic [1:0] tx_take = '0;
  logic [1:0] rx_valid = '0;
  logic [1:0] rx_slot = '0;
  logic [1:0] rx_data = '0;
  logic [1:0][7:0] rx_byte = '0;
  logic [1:0][11:0] rx_addr = '0;
  logic [1:0] evt_valid = '0;
  logic [1:0] evt_slot = '0;
  logic [1:0] evt_fail = '0;
  logic [1:0] evt_timeout = '0;
  logic [1:0] evt_abort = '0;
  logic [1:0] evt_erased = '0;
  logic [1:0][1:0] evt_op = '0;
  logic [1:0] cmd_valid = '0;
  logic [1:0] cmd_slot = '0;
  logic [1:0] cmd_play = '0;
  logic [1:0][1:0] cmd_op = '0;
  logic res_valid = 1'b0;
  logic [4:0] res_tag = '0;
  logic res_fail = 1'b0;
  logic [3:0] res_count = '0;
  logic [7:0][12:0] res_pos = '0;
  logic [3:0] slot_ack = '0;

  // responses
  logic fifo_take;
  logic rec_open;
  logic rec_overrun_evt;
  logic [1:0] tx_valid;
  logic [1:0][7:0] tx_byte;
  logic res_ready;
  logic fix_valid;
  logic [1:0] fix_slot;
  logic [8:0] fix_word;
  logic [63:0] fix_mask;
  logic fix_ready;
  logic page_valid;
  logic [1:0] page_slot;
  logic page_uncorr;
  logic [3:0] page_maxerr;
  logic corrected_evt;
  logic [3:0] corrected_bits;
  logic uncorr_evt;
  logic erased_evt;
  logic pb_valid_core;
  logic [7:0] pb_byte_core;
  logic pb_last_core;
  logic pb_take;
  logic pb_clk;
  logic pb_valid;
  logic pb_last;
  logic [7:0] pb_data;
  logic [3:0] slot_done;
  logic [3:0] slot_fail;
  logic [3:0] slot_timeout;
  logic [3:0] slot_uncorr;
  logic [3:0] slot_erased;
  logic [3:0] slot_abort;
  logic [3:0] slot_full;
  logic [3:0][3:0] slot_maxerr;
  logic [3:0] mem_men;
  logic [3:0] mem_wen;
  logic [3:0] mem_ren;
  logic [3:0][8:0] mem_addr;
  logic [3:0][63:0] mem_din;
  logic [3:0][63:0] mem_dout;

  pbuf_ctrl u_pbuf (
    .clk             (clk),
    .rst_n           (rst_n),
    .srst_rec        (srst_rec),
    .srst_pb         (srst_pb),
    .srst_ch         (srst_ch),
    .srst_codec      (srst_codec),
    .fifo_valid      (fifo_valid),
    .fifo_byte       (fifo_byte),
    .fifo_take       (fifo_take),
    .rec_go          (rec_go),
    .rec_pages       (rec_pages),
    .busy            (1'b1),
    .rec_open        (rec_open),
    .rec_overrun_evt (rec_overrun_evt),
    .tx_start        (tx_start),
    .tx_slot         (tx_slot),
    .tx_valid        (tx_valid),
    .tx_byte         (tx_byte),
    .tx_take         (tx_take),
    .rx_valid        (rx_valid),
    .rx_slot         (rx_slot),
    .rx_data         (rx_data),
    .rx_byte         (rx_byte),
    .rx_addr         (rx_addr),
    .evt_valid       (evt_valid),
    .evt_slot        (evt_slot),
    .evt_fail        (evt_fail),
    .evt_timeout     (evt_timeout),
    .evt_abort       (evt_abort),
    .evt_erased      (evt_erased),
    .evt_op          (evt_op),
    .cmd_valid       (cmd_valid),
    .cmd_slot        (cmd_slot),
    .cmd_play        (cmd_play),
    .cmd_op          (cmd_op),
    .fix_valid       (fix_valid),
    .fix_slot        (fix_slot),
    .fix_word        (fix_word),
    .fix_mask        (fix_mask),
    .fix_ready       (fix_ready),
    .page_valid      (page_valid),
    .page_slot       (page_slot),
    .page_uncorr     (page_uncorr),
    .page_maxerr     (page_maxerr),
    .pb_valid        (pb_valid_core),
    .pb_byte         (pb_byte_core),
    .pb_last         (pb_last_core),
    .pb_take         (pb_take),
    .slot_done       (slot_done),
    .slot_fail       (slot_fail),
    .slot_timeout    (slot_timeout),
    .slot_uncorr     (slot_uncorr),
    .slot_erased     (slot_erased),
    .slot_abort      (slot_abort),
    .slot_full       (slot_full),
    .slot_maxerr     (slot_maxerr),
    .slot_ack        (slot_ack),
    .mem_men         (mem_men),
    .mem_wen         (mem_wen),
    .mem_ren         (mem_ren),
    .mem_addr        (mem_addr),
    .mem_din         (mem_din),
    .mem_dout        (mem_dout)
  );

  bch_fix u_fix (
    .clk            (clk),
    .rst_n          (rst_n),
    .srst           (srst_codec),
    .srst_ch        (srst_ch),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_fail       (res_fail),
    .res_count      (res_count),
    .res_pos        (res_pos),
    .res_ready      (res_ready),
    .cmd_valid      (cmd_valid),
    .cmd_slot       (cmd_slot),
    .cmd_op         (cmd_op),
    .evt_valid      (evt_valid),
    .evt_slot       (evt_slot),
    .evt_op         (evt_op),
    .evt_timeout    (evt_timeout),
    .evt_erased     (evt_erased),
    .fix_valid      (fix_valid),
    .fix_slot       (fix_slot),
    .fix_word       (fix_word),
    .fix_mask       (fix_mask),
    .fix_ready      (fix_ready),
    .page_valid     (page_valid),
    .page_slot      (page_slot),
    .page_uncorr    (page_uncorr),
    .page_maxerr    (page_maxerr),
    .corrected_evt  (corrected_evt),
    .corrected_bits (corrected_bits),
    .uncorr_evt     (uncorr_evt),
    .erased_evt     (erased_evt)
  );

  pb_port u_pb (
    .clk         (clk),
    .rst_n       (rst_n),
    .srst_pb     (srst_pb),
    .pb_valid_in (pb_valid_core),
    .pb_byte     (pb_byte_core),
    .pb_last_in  (pb_last_core),
    .pb_take     (pb_take),
    .pb_clk      (pb_clk),
    .pb_valid    (pb_valid),
    .pb_last     (pb_last),
    .pb_data     (pb_data)
  );

  for (genvar s = 0; s < 4; s++) begin : g_buf
    sram_512x64 u_buf (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (mem_men[s]),
      .wen       (mem_wen[s]),
      .ren       (mem_ren[s]),
      .addr      (mem_addr[s]),
      .din       (mem_din[s]),
      .dout      (mem_dout[s]),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr (9'd0),
      .bist_din  (64'd0)
    );
  end

  function automatic logic [63:0] peek(int s, int w);
    case (s)
      0: return g_buf[0].u_buf.u_macro.array[w];
      1: return g_buf[1].u_buf.u_macro.array[w];
      2: return g_buf[2].u_buf.u_macro.array[w];
      default: return g_buf[3].u_buf.u_macro.array[w];
    endcase
  endfunction

  function automatic logic [7:0] peek_byte(int s, int b);
    logic [63:0] word;
    word = peek(s, b / 8);
    return word[8 * (b % 8) +: 8];
  endfunction

  task automatic fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  // page contents and error plans
  logic [7:0] truth [4][PAGE];
  logic [7:0] received [4][PAGE];
  int plan_count [4][8];
  int plan_pos [4][8][8];
  bit plan_fail [4][8];
  int early_byte [4][8];

  function automatic logic [7:0] record_byte(int page, int b);
    return 8'((page * 61 + b * 7 + (b >> 9) * 3) & 255);
  endfunction

  function automatic bit plan_has(int s, int k, int pos);
    for (int i = 0; i < plan_count[s][k]; i++) begin
      if (plan_pos[s][k][i] == pos) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void plan_add(int s, int k, int pos);
    if (plan_count[s][k] < 8 && !plan_has(s, k, pos)) begin
      plan_pos[s][k][plan_count[s][k]] = pos;
      plan_count[s][k]++;
    end
  endfunction

  // sector byte j, bit t of the code word is x^((524 - j) * 8 + t)
  function automatic int position(int j, int t);
    return (524 - j) * 8 + t;
  endfunction

  // random page, random errors: some in parity, some sharing a word
  function automatic void make_page(int s, int errs_max, int fail_sector);
    for (int b = 0; b < PAGE; b++) begin
      truth[s][b] = 8'($urandom);
    end
    for (int k = 0; k < 8; k++) begin
      int n;
      plan_count[s][k] = 0;
      plan_fail[s][k] = k == fail_sector;
      early_byte[s][k] = -1;
      n = errs_max == 0 ? 0 : $urandom_range(errs_max);
      while (plan_count[s][k] < n) begin
        int j;
        j = $urandom_range(524);
        plan_add(s, k, position(j, $urandom_range(7)));
        if ($urandom_range(2) == 0 && j < 511) begin
          plan_add(s, k, position(j + 1, $urandom_range(7)));
        end
      end
    end
    apply_errors(s);
  endfunction

  function automatic void apply_errors(int s);
    for (int b = 0; b < PAGE; b++) begin
      received[s][b] = truth[s][b];
    end
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < plan_count[s][k]; i++) begin
        int pos;
        int j;
        pos = plan_pos[s][k][i];
        j = 524 - pos / 8;
        if (j < 512) begin
          received[s][k * 512 + j][pos % 8] = ~received[s][k * 512 + j][pos % 8];
        end
      end
    end
  endfunction

  // buffer words touched by the corrections of a page
  function automatic int plan_words(int s);
    int words = 0;
    for (int k = 0; k < 8; k++) begin
      bit seen [64];
      if (plan_fail[s][k]) begin
        continue;
      end
      for (int i = 0; i < plan_count[s][k]; i++) begin
        int j;
        j = 524 - plan_pos[s][k][i] / 8;
        if (j < 512 && !seen[j / 8]) begin
          seen[j / 8] = 1'b1;
          words++;
        end
      end
    end
    return words;
  endfunction

  function automatic int plan_maxerr(int s);
    int worst = 0;
    for (int k = 0; k < 8; k++) begin
      if (!plan_fail[s][k] && plan_count[s][k] > worst) begin
        worst = plan_count[s][k];
      end
    end
    return worst;
  endfunction

  // a failed sector stays as received
  task automatic check_buffer(int s, string name);
    int bad = 0;
    for (int b = 0; b < PAGE; b++) begin
      logic [7:0] want;
      want = plan_fail[s][b / 512] ? received[s][b] : truth[s][b];
      if (peek_byte(s, b) !== want) begin
        if (bad < 4) begin
          fail($sformatf("%s: slot %0d byte %0d is %02h, expected %02h", name, s, b, peek_byte(s, b), want));
        end
        bad++;
      end
    end
    if (bad > 4) begin
      fail($sformatf("%s: slot %0d has %0d wrong bytes", name, s, bad));
    end
  endtask

  // controllers
  task automatic command(int c, logic [1:0] op, logic ab, logic play);
    @(negedge clk);
    cmd_valid[c] = 1'b1;
    cmd_op[c] = op;
    cmd_slot[c] = ab;
    cmd_play[c] = play;
    @(negedge clk);
    cmd_valid[c] = 1'b0;
  endtask

  task automatic command_pair(logic [1:0] op, logic ab0, logic ab1, logic play);
    @(negedge clk);
    cmd_valid = 2'b11;
    cmd_op = {op, op};
    cmd_slot = {ab1, ab0};
    cmd_play = {play, play};
    @(negedge clk);
    cmd_valid = 2'b00;
  endtask

  task automatic ack(int s);
    @(negedge clk);
    slot_ack[s] = 1'b1;
    @(negedge clk);
    slot_ack[s] = 1'b0;
  endtask

  task automatic wait_done(int s, int limit);
    int waited = 0;
    while (!slot_done[s] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!slot_done[s]) begin
      fail($sformatf("slot %0d not done after %0d cycles", s, limit));
    end
  endtask

  task automatic expect_status(int s, bit done, bit fail_flag, bit timeout, bit uncorr, bit erased, bit abort, int maxerr, string name);
    if (slot_done[s] !== done || slot_fail[s] !== fail_flag || slot_timeout[s] !== timeout || slot_uncorr[s] !== uncorr
        || slot_erased[s] !== erased || slot_abort[s] !== abort || (maxerr >= 0 && slot_maxerr[s] !== 4'(maxerr))) begin
      fail($sformatf("%s: slot %0d status done %b fail %b timeout %b uncorr %b erased %b abort %b maxerr %0d", name, s,
        slot_done[s], slot_fail[s], slot_timeout[s], slot_uncorr[s], slot_erased[s], slot_abort[s], slot_maxerr[s]));
    end
  endtask

  // sequencer model
  task automatic seq_event(int c, logic ab, logic [1:0] op, bit fail_flag, bit timeout, bit erased);
    @(negedge clk);
    evt_valid[c] = 1'b1;
    evt_slot[c] = ab;
    evt_op[c] = op;
    evt_fail[c] = fail_flag;
    evt_timeout[c] = timeout;
    evt_erased[c] = erased;
    @(negedge clk);
    evt_valid[c] = 1'b0;
    evt_fail[c] = 1'b0;
    evt_timeout[c] = 1'b0;
    evt_erased[c] = 1'b0;
  endtask

  int starved [2];

  // one byte at most every second cycle, a 26-cycle pause where the parity goes out
  // a channel runs its commands one after the other
  bit channel_busy [2];

  task automatic channel_program(int c, logic ab, int page, bit fail_flag, int stop_after, bit from_buffer);
    int b = 0;
    while (channel_busy[c]) begin
      @(negedge clk);
    end
    channel_busy[c] = 1'b1;
    repeat (20) @(negedge clk);
    tx_start[c] = 1'b1;
    tx_slot[c] = ab;
    @(negedge clk);
    tx_start[c] = 1'b0;
    repeat (14) @(negedge clk);
    while (b < PAGE && b < stop_after) begin
      logic [7:0] want;
      want = from_buffer ? peek_byte(2 * ab + c, b) : record_byte(page, b);
      tx_take[c] = 1'b1;
      @(posedge clk);
      if (tx_valid[c]) begin
        if (tx_byte[c] !== want) begin
          fail($sformatf("program channel %0d page %0d byte %0d is %02h, expected %02h", c, page, b, tx_byte[c], want));
        end
        b++;
      end else begin
        starved[c]++;
      end
      @(negedge clk);
      tx_take[c] = 1'b0;
      @(negedge clk);
      if (b % 512 == 0 && b < PAGE) begin
        repeat (26) @(negedge clk);
      end
    end
    if (b == PAGE) begin
      repeat (20) @(negedge clk);
      seq_event(c, ab, CHANNEL_PROGRAM, fail_flag, 1'b0, 1'b0);
    end
    channel_busy[c] = 1'b0;
  endtask

  // codec model: one result at a time, in the order the sectors were queued
  int chien_slot [$];
  int chien_sector [$];
  longint chien_time [$];
  int corrected_sectors = 0;
  int corrected_total = 0;
  int uncorr_sectors = 0;
  int erased_pages = 0;

  int fix_requests = 0;

  always @(posedge clk) begin
    if (fix_valid && fix_ready) begin
      fix_requests++;
    end
    if (corrected_evt) begin
      corrected_sectors++;
      corrected_total += int'(corrected_bits);
    end
    if (uncorr_evt) begin
      uncorr_sectors++;
    end
    if (erased_evt) begin
      erased_pages++;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (chien_slot.size() != 0 && cycle >= chien_time[0] && !srst_codec) begin
        int s;
        int k;
        s = chien_slot.pop_front();
        k = chien_sector.pop_front();
        void'(chien_time.pop_front());
        res_tag = {1'(s % 2), 1'(s / 2), 3'(k)};
        res_fail = plan_fail[s][k];
        res_count = 4'(plan_count[s][k]);
        // the search reports positions from the top down
        begin
          automatic int sorted [$];
          for (int i = 0; i < plan_count[s][k]; i++) begin
            sorted.push_back(plan_pos[s][k][i]);
          end
          sorted.rsort();
          for (int i = 0; i < 8; i++) begin
            res_pos[i] = i < plan_count[s][k] ? 13'(sorted[i]) : 13'd0;
          end
        end
        res_valid = 1'b1;
        do begin
          @(posedge clk);
        end while (!res_ready && !srst_codec);
        @(negedge clk);
        res_valid = 1'b0;
      end
    end
  end

  task automatic queue_result(int s, int k, int delay);
    chien_slot.push_back(s);
    chien_sector.push_back(k);
    chien_time.push_back(cycle + longint'(delay));
  endtask

  // read data: one byte every (2 + gap) cycles, 13 parity bytes after each sector
  task automatic channel_read(int c, logic ab, int gap, bit erased, int stop_sector);
    int s;
    s = 2 * ab + c;
    while (channel_busy[c]) begin
      @(negedge clk);
    end
    channel_busy[c] = 1'b1;
    repeat (30) @(negedge clk);
    for (int k = 0; k < 8 && k < stop_sector; k++) begin
      for (int i = 0; i < 525; i++) begin
        @(negedge clk);
        rx_valid[c] = 1'b1;
        rx_slot[c] = ab;
        rx_data[c] = i < 512;
        rx_addr[c] = i < 512 ? 12'(k * 512 + i) : 12'd0;
        rx_byte[c] = i < 512 ? received[s][k * 512 + i] : 8'h5a;
        if (i == early_byte[s][k]) begin
          queue_result(s, k, 0);
        end
        @(negedge clk);
        rx_valid[c] = 1'b0;
        repeat (gap) @(negedge clk);
      end
      if (early_byte[s][k] < 0) begin
        queue_result(s, k, 300);
      end
    end
    if (stop_sector >= 8) begin
      repeat (10) @(negedge clk);
      seq_event(c, ab, CHANNEL_READ, 1'b0, 1'b0, erased);
    end
    channel_busy[c] = 1'b0;
  endtask

  // playback pads, sampled on the rising pb_clk
  logic [7:0] pb_expect [$];
  int pb_bytes = 0;
  longint pb_page_start = 0;

  always @(posedge pb_clk) begin
    if (pb_valid) begin
      if (pb_expect.size() == 0) begin
        fail("playback byte without an expected page");
      end else begin
        logic [7:0] want;
        want = pb_expect.pop_front();
        if (pb_data !== want) begin
          fail($sformatf("playback byte %0d is %02h, expected %02h", pb_bytes, pb_data, want));
        end
      end
      pb_bytes++;
      if (pb_last !== (pb_bytes % PAGE == 0)) begin
        fail($sformatf("pb_last wrong at byte %0d", pb_bytes));
      end
      if (pb_bytes % PAGE == 1) begin
        pb_page_start = cycle;
      end
      if (pb_bytes % PAGE == 0 && cycle - pb_page_start > longint'(2 * PAGE)) begin
        fail($sformatf("page played in %0d cycles", cycle - pb_page_start));
      end
    end
  end

  // correction hazards seen: waits at the start, and write-backs that gave way
  int hit_cycles = 0;
  int redo_count = 0;
  int playback_yields = 0;

  always @(posedge clk) begin
    if (fix_valid && u_pbuf.fix_hit) begin
      hit_cycles++;
    end
    if (fix_valid && u_pbuf.fix_step == 2'd3 && !fix_ready) begin
      redo_count++;
    end
    if (fix_valid && u_pbuf.fix_step == 2'd3 && u_pbuf.pb_load) begin
      playback_yields++;
    end
  end

  // status held and buffer access rules
  int overruns = 0;
  int done_order [$];
  logic [3:0] done_seen = '0;
  longint done_time [4];

  always @(posedge clk) begin
    if (rec_overrun_evt) begin
      overruns++;
    end
    for (int s = 0; s < 4; s++) begin
      if (slot_done[s] && !done_seen[s]) begin
        done_order.push_back(s);
        done_time[s] = cycle;
      end
      if (mem_men[s] && mem_wen[s] && mem_ren[s]) begin
        fail($sformatf("buffer %0d read and written in one cycle", s));
      end
      if (mem_men[s] && !mem_wen[s] && !mem_ren[s]) begin
        fail($sformatf("buffer %0d enabled without an access", s));
      end
    end
    done_seen <= slot_done;
  end

  // record source, after rec_go: bytes of the given pages, then extra bytes
  task automatic feed_record(int first_page, int pages, int extra, int stop_after);
    int total;
    int sent = 0;
    total = pages * PAGE + extra;
    while (sent < total && sent < stop_after) begin
      @(negedge clk);
      fifo_valid = 1'b1;
      fifo_byte = record_byte(first_page + sent / PAGE, sent % PAGE);
      @(posedge clk);
      if (fifo_take) begin
        sent++;
        if ($urandom_range(3) == 0) begin
          @(negedge clk);
          fifo_valid = 1'b0;
        end
      end
    end
    @(negedge clk);
    fifo_valid = 1'b0;
  endtask

  task automatic check_record_page(int s, int page);
    int bad = 0;
    repeat (4) @(negedge clk);
    for (int b = 0; b < PAGE; b++) begin
      if (peek_byte(s, b) !== record_byte(page, b)) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail($sformatf("record page %0d in slot %0d has %0d wrong bytes", page, s, bad));
    end
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    chien_slot.delete();
    chien_sector.delete();
    chien_time.delete();
    pb_expect.delete();
    done_order.delete();
    pb_bytes = 0;
    starved = '{0, 0};
    channel_busy = '{0, 0};
    repeat (2) @(negedge clk);
  endtask

  longint ack_time = 0;

  task automatic erase_then_program(int p, bit fail_flag);
    int s;
    int c;
    logic ab;
    s = p % 4;
    c = s % 2;
    ab = 1'(s / 2);
    command(c, CHANNEL_ERASE, ab, 1'b0);
    fork
      begin
        repeat (40) @(negedge clk);
        seq_event(c, ab, CHANNEL_ERASE, 1'b0, 1'b0, 1'b0);
      end
    join_none
    wait_done(s, 2000);
    expect_status(s, 1, 0, 0, 0, 0, 0, -1, "erase");
    if (!slot_full[s]) begin
      fail($sformatf("slot %0d lost slot_full during its erase", s));
    end
    ack(s);
    command(c, CHANNEL_PROGRAM, ab, 1'b0);
    @(posedge clk);
    if (slot_full[s]) begin
      fail($sformatf("slot_full[%0d] did not fall with the program command", s));
    end
    fork
      begin
        channel_program(c, ab, p, fail_flag, PAGE, 1'b0);
        wait_done(s, 1000);
        expect_status(s, 1, fail_flag, 0, 0, 0, 0, -1, "program");
        if (p == 0) begin
          ack_time = 64'h7fff_ffff_ffff;
          repeat (15000) @(negedge clk);
          ack_time = cycle;
        end
        ack(s);
      end
    join_none
  endtask

  // record fill and program stream
  task automatic test_record();
    int pages = 6;
    $display("test: record fill and program stream");
    reset_all();
    overruns = 0;
    @(negedge clk);
    rec_go = 1'b1;
    rec_pages = 16'(pages);
    @(negedge clk);
    rec_go = 1'b0;
    fork
      feed_record(0, pages, 5, 1 << 30);
    join_none
    for (int p = 0; p < pages; p++) begin
      int s;
      s = p % 4;
      while (!slot_full[s]) begin
        @(posedge clk);
      end
      if (slot_abort[s]) begin
        fail("record page reported aborted");
      end
      if (p == 4 && cycle - ack_time < longint'(PAGE)) begin
        fail("page 4 filled slot 0 before its program was acknowledged");
      end
      check_record_page(s, p);
      erase_then_program(p, p == 3);
    end
    repeat (30000) @(negedge clk);
    if (rec_open) begin
      fail("rec_open still high after the last page");
    end
    if (overruns != 5) begin
      fail($sformatf("%0d overrun pulses, expected 5", overruns));
    end
    if (starved[0] != 0 || starved[1] != 0) begin
      fail($sformatf("program stream starved %0d and %0d times", starved[0], starved[1]));
    end
    if (slot_done != 4'd0 || slot_full != 4'd0) begin
      fail("slots not released after the record");
    end
  endtask

  // two scrub reads at once, corrections written while the next sectors arrive
  task automatic test_scrub();
    $display("test: scrub reads with corrections");
    reset_all();
    corrected_sectors = 0;
    corrected_total = 0;
    uncorr_sectors = 0;
    make_page(0, 8, -1);
    make_page(1, 8, 3);
    fix_requests = 0;
    command_pair(CHANNEL_READ, 1'b0, 1'b0, 1'b0);
    fork
      channel_read(0, 1'b0, 1, 1'b0, 8);
      channel_read(1, 1'b0, 0, 1'b0, 8);
    join
    wait_done(0, 20000);
    wait_done(1, 20000);
    expect_status(0, 1, 0, 0, 0, 0, 0, plan_maxerr(0), "scrub slot 0");
    expect_status(1, 1, 0, 0, 1, 0, 0, plan_maxerr(1), "scrub slot 1");
    check_buffer(0, "scrub");
    check_buffer(1, "scrub");
    begin
      int sectors = 0;
      int bits = 0;
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 8; k++) begin
          if (!plan_fail[s][k] && plan_count[s][k] != 0) begin
            sectors++;
            bits += plan_count[s][k];
          end
        end
      end
      if (fix_requests != plan_words(0) + plan_words(1)) begin
        fail($sformatf("%0d correction requests, expected %0d", fix_requests, plan_words(0) + plan_words(1)));
      end
      if (corrected_sectors != sectors || corrected_total != bits || uncorr_sectors != 1) begin
        fail($sformatf("codec events %0d sectors %0d bits %0d uncorrectable", corrected_sectors, corrected_total, uncorr_sectors));
      end
    end
    ack(0);
    ack(1);
  endtask

  // results that arrive while their word is still being packed or written
  task automatic test_hazard();
    $display("test: correction against the word being packed");
    reset_all();
    for (int round = 0; round < 2; round++) begin
      make_page(2, 0, -1);
      for (int k = 0; k < 8; k++) begin
        int w;
        int j;
        w = 10 + 5 * k;
        j = (k + 3 * round) % 8;
        early_byte[2][k] = w * 8 + j;
        plan_count[2][k] = 0;
        plan_add(2, k, position(w * 8 + (k % 8), 1));
        plan_add(2, k, position(w * 8 + 7, 6));
        plan_add(2, k, position(w * 8 - 3, 0));
        plan_add(2, k, position(512 + round, 7 * round));
      end
      apply_errors(2);
      command(0, CHANNEL_READ, 1'b1, 1'b0);
      channel_read(0, 1'b1, round, 1'b0, 8);
      wait_done(2, 20000);
      expect_status(2, 1, 0, 0, 0, 0, 0, 4, "hazard");
      check_buffer(2, "hazard");
      ack(2);
    end
    if (hit_cycles == 0) begin
      fail("no correction met a word being packed");
    end

    // a correction read just before its word starts to arrive must give way at the write-back and read
    // again; the request leaves the codec four cycles after the result, so gaps of three and four bytes
    // put the word's first byte inside the read-modify-write. with longer gaps the write-back would come
    // before that byte, an order that the codec cannot produce
    for (int gap = 1; gap < 5; gap++) begin
      make_page(2, 0, -1);
      for (int k = 0; k < 8; k++) begin
        int w;
        w = 20 + 3 * k;
        early_byte[2][k] = w * 8 + 7;
        plan_count[2][k] = 0;
        plan_add(2, k, position(w * 8 + 8 + k % 8, 4));
        plan_add(2, k, position(516, 5));
      end
      apply_errors(2);
      command(0, CHANNEL_READ, 1'b1, 1'b0);
      channel_read(0, 1'b1, gap, 1'b0, 8);
      wait_done(2, 40000);
      expect_status(2, 1, 0, 0, 0, 0, 0, 2, "hazard read again");
      check_buffer(2, "hazard read again");
      ack(2);
      $display("  gap %0d: read again %0d times so far", gap, redo_count);
    end
    if (redo_count == 0) begin
      fail("no correction was read again");
    end
    $display("  corrections waiting on a packed word: %0d cycles, read again: %0d", hit_cycles, redo_count);
  endtask

  // playback in command order while pages decode out of order
  task automatic test_playback();
    $display("test: playback order");
    reset_all();
    for (int s = 0; s < 4; s++) begin
      make_page(s, 8, s == 3 ? 5 : -1);
    end
    playback_yields = 0;
    command(0, CHANNEL_READ, 1'b0, 1'b1);
    command_pair(CHANNEL_READ, 1'b1, 1'b0, 1'b1);
    command(1, CHANNEL_READ, 1'b1, 1'b1);
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < PAGE; b++) begin
        pb_expect.push_back(plan_fail[s][b / 512] ? received[s][b] : truth[s][b]);
      end
    end
    fork
      begin
        channel_read(0, 1'b0, 3, 1'b0, 8);
        channel_read(0, 1'b1, 0, 1'b0, 8);
      end
      begin
        channel_read(1, 1'b0, 0, 1'b0, 8);
        channel_read(1, 1'b1, 0, 1'b0, 8);
      end
    join
    for (int s = 0; s < 4; s++) begin
      wait_done(s, 80000);
    end
    repeat (4) @(negedge clk);
    if (pb_expect.size() != 0) begin
      fail($sformatf("%0d playback bytes missing", pb_expect.size()));
    end
    if (playback_yields == 0) begin
      fail("no correction write-back met a playback load");
    end
    if (done_order.size() != 4 || done_order[0] != 0 || done_order[1] != 1 || done_order[2] != 2 || done_order[3] != 3) begin
      fail($sformatf("playback completion order %p", done_order));
    end
    for (int s = 0; s < 4; s++) begin
      expect_status(s, 1, 0, 0, s == 3, 0, 0, plan_maxerr(s), "playback");
      ack(s);
    end
  endtask

  // channel reset mid-stream, a command to a channel in reset, and a program right after it
  task automatic test_channel_reset();
    $display("test: channel reset");
    reset_all();
    make_page(0, 0, -1);
    command(0, CHANNEL_PROGRAM, 1'b0, 1'b0);
    channel_program(0, 1'b0, 0, 1'b0, 100, 1'b1);
    @(negedge clk);
    srst_ch[0] = 1'b1;
    @(posedge clk);
    @(negedge clk);
    expect_status(0, 1, 0, 0, 0, 0, 1, -1, "channel reset");
    if (tx_valid[0]) begin
      fail("tx_valid stays high in channel reset");
    end
    command(0, CHANNEL_ERASE, 1'b1, 1'b0);
    @(negedge clk);
    expect_status(2, 1, 0, 0, 0, 0, 1, -1, "command in reset");
    ack(0);
    ack(2);
    @(negedge clk);
    srst_ch[0] = 1'b0;
    cmd_valid[0] = 1'b1;
    cmd_op[0] = CHANNEL_PROGRAM;
    cmd_slot[0] = 1'b0;
    cmd_play[0] = 1'b0;
    @(negedge clk);
    cmd_valid[0] = 1'b0;
    channel_program(0, 1'b0, 0, 1'b0, PAGE, 1'b1);
    wait_done(0, 1000);
    expect_status(0, 1, 0, 0, 0, 0, 0, -1, "program after channel reset");
    ack(0);

    // a read cut by the reset; its late results must not touch the buffer
    make_page(1, 4, -1);
    plan_count[1][2] = 0;
    plan_add(1, 2, position(100, 3));
    apply_errors(1);
    command(1, CHANNEL_READ, 1'b0, 1'b0);
    channel_read(1, 1'b0, 0, 1'b0, 3);
    @(negedge clk);
    srst_ch[1] = 1'b1;
    @(negedge clk);
    @(negedge clk);
    expect_status(1, 1, 0, 0, 0, 0, 1, -1, "read cut by channel reset");
    srst_ch[1] = 1'b0;
    ack(1);
    repeat (2000) @(negedge clk);
    if (chien_slot.size() != 0) begin
      fail("codec results left over");
    end
    // sectors 0 and 1 settled before the reset, sector 2 was still in the codec
    for (int b = 0; b < 3 * 512; b++) begin
      if (peek_byte(1, b) !== (b < 1024 ? truth[1][b] : received[1][b])) begin
        fail($sformatf("buffer of a cut read changed at byte %0d", b));
        break;
      end
    end
  endtask

  // playback reset while one page plays, one waits and one still reads
  task automatic test_playback_reset();
    $display("test: playback reset");
    reset_all();
    for (int s = 0; s < 3; s++) begin
      make_page(s, 2, -1);
    end
    command(0, CHANNEL_READ, 1'b0, 1'b1);
    command(1, CHANNEL_READ, 1'b0, 1'b1);
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < PAGE; b++) begin
        pb_expect.push_back(truth[s][b]);
      end
    end
    fork
      channel_read(0, 1'b0, 0, 1'b0, 8);
      channel_read(1, 1'b0, 0, 1'b0, 8);
    join
    command(0, CHANNEL_READ, 1'b1, 1'b1);
    fork
      channel_read(0, 1'b1, 0, 1'b0, 8);
    join_none
    while (pb_bytes < 1000) begin
      @(posedge clk);
    end
    @(negedge clk);
    srst_pb = 1'b1;
    @(negedge clk);
    @(negedge clk);
    expect_status(0, 1, 0, 0, 0, 0, 1, -1, "playing page at playback reset");
    expect_status(1, 1, 0, 0, 0, 0, 1, -1, "waiting page at playback reset");
    repeat (4) @(negedge clk);
    if (pb_valid || pb_clk || pb_valid_core) begin
      fail("playback pads active in playback reset");
    end
    pb_expect.delete();
    pb_bytes = 0;
    ack(0);
    ack(1);

    // a play read issued in the first cycle after the reset
    make_page(1, 2, -1);
    for (int b = 0; b < PAGE; b++) begin
      pb_expect.push_back(truth[1][b]);
    end
    @(negedge clk);
    srst_pb = 1'b0;
    cmd_valid[1] = 1'b1;
    cmd_op[1] = CHANNEL_READ;
    cmd_slot[1] = 1'b0;
    cmd_play[1] = 1'b1;
    @(negedge clk);
    cmd_valid[1] = 1'b0;
    channel_read(1, 1'b0, 0, 1'b0, 8);
    wait_done(2, 40000);
    expect_status(2, 1, 0, 0, 0, 0, 1, -1, "reading page at playback reset");
    ack(2);
    wait_done(1, 40000);
    repeat (4) @(negedge clk);
    expect_status(1, 1, 0, 0, 0, 0, 0, -1, "play after playback reset");
    if (pb_expect.size() != 0) begin
      fail("page after playback reset not played");
    end
    ack(1);
  endtask

  // codec reset during a decode; the next read starts in the first cycle after it
  task automatic test_codec_reset();
    $display("test: codec reset");
    reset_all();
    make_page(1, 5, -1);
    command(1, CHANNEL_READ, 1'b0, 1'b0);
    fork
      channel_read(1, 1'b0, 0, 1'b0, 8);
    join_none
    while (chien_slot.size() == 0 || chien_sector[0] < 4) begin
      @(posedge clk);
    end
    @(negedge clk);
    srst_codec = 1'b1;
    chien_slot.delete();
    chien_sector.delete();
    chien_time.delete();
    repeat (2) @(negedge clk);
    srst_codec = 1'b0;
    wait_done(1, 40000);
    expect_status(1, 1, 0, 0, 1, 0, 0, 0, "read at codec reset");
    ack(1);
    make_page(1, 5, -1);
    command(1, CHANNEL_READ, 1'b0, 1'b0);
    channel_read(1, 1'b0, 0, 1'b0, 8);
    wait_done(1, 40000);
    expect_status(1, 1, 0, 0, 0, 0, 0, plan_maxerr(1), "read after codec reset");
    check_buffer(1, "read after codec reset");
    ack(1);
  endtask

  // erased page, read timeout, and a timed-out play read skipped in the order
  task automatic test_read_status();
    $display("test: erased page and read timeout");
    reset_all();
    erased_pages = 0;
    make_page(3, 2, 6);
    command(1, CHANNEL_READ, 1'b1, 1'b0);
    channel_read(1, 1'b1, 0, 1'b1, 8);
    wait_done(3, 20000);
    expect_status(3, 1, 0, 0, 0, 1, 0, -1, "erased page");
    if (erased_pages != 1) begin
      fail("erased page event missing");
    end
    ack(3);

    make_page(2, 1, -1);
    command(0, CHANNEL_READ, 1'b0, 1'b1);
    command(0, CHANNEL_READ, 1'b1, 1'b1);
    for (int b = 0; b < PAGE; b++) begin
      pb_expect.push_back(truth[2][b]);
    end
    seq_event(0, 1'b0, CHANNEL_READ, 1'b0, 1'b1, 1'b0);
    @(negedge clk);
    expect_status(0, 1, 0, 1, 0, 0, 0, -1, "read timeout");
    ack(0);
    channel_read(0, 1'b1, 0, 1'b0, 8);
    wait_done(2, 40000);
    repeat (4) @(negedge clk);
    expect_status(2, 1, 0, 0, 0, 0, 0, -1, "play after a timed-out play");
    if (pb_expect.size() != 0) begin
      fail("play read after a timeout not played");
    end
    ack(2);
  endtask

  // record reset mid-page, then a record started in the first cycle after it
  task automatic test_record_reset();
    $display("test: record reset");
    reset_all();
    @(negedge clk);
    rec_go = 1'b1;
    rec_pages = 16'd10;
    @(negedge clk);
    rec_go = 1'b0;
    feed_record(0, 10, 0, PAGE + 1500);
    while (!slot_full[0]) begin
      @(posedge clk);
    end
    @(negedge clk);
    srst_rec = 1'b1;
    @(negedge clk);
    if (!slot_full[1] || !slot_abort[1] || slot_abort[0]) begin
      fail("record reset did not report the filling page as aborted");
    end
    if (fifo_take) begin
      fail("record FIFO read during record reset");
    end
    repeat (2) @(negedge clk);
    if (rec_open) begin
      fail("rec_open high after record reset");
    end
    ack(1);
    srst_rec = 1'b0;
    rec_go = 1'b1;
    rec_pages = 16'd1;
    @(negedge clk);
    rec_go = 1'b0;
    if (slot_full[0] || slot_full[1]) begin
      fail("stale record pages kept by a new record");
    end
    feed_record(20, 1, 0, 1 << 30);
    while (!slot_full[0]) begin
      @(posedge clk);
    end
    check_record_page(0, 20);
    if (slot_abort[0]) begin
      fail("page after record reset flagged aborted");
    end

    // a record opened during the reset reports its first page aborted
    @(negedge clk);
    srst_rec = 1'b1;
    rec_go = 1'b1;
    rec_pages = 16'd3;
    @(negedge clk);
    rec_go = 1'b0;
    srst_rec = 1'b0;
    repeat (3) @(negedge clk);
    if (!slot_full[0] || !slot_abort[0] || slot_full[1]) begin
      fail("record opened in reset: first page not reported aborted");
    end
    ack(0);
  endtask

  // a record page filling one buffer while the channel writes read data into its other buffer
  int rec_waits = 0;

  always @(posedge clk) begin
    if (u_pbuf.rec_write && !u_pbuf.rec_grant) begin
      rec_waits++;
    end
  end

  task automatic test_shared_write();
    $display("test: record and read data on one channel");
    reset_all();
    rec_waits = 0;
    @(negedge clk);
    rec_go = 1'b1;
    rec_pages = 16'd3;
    @(negedge clk);
    rec_go = 1'b0;
    feed_record(30, 2, 0, 1 << 30);
    while (!slot_full[1]) begin
      @(posedge clk);
    end
    make_page(0, 4, -1);
    command(0, CHANNEL_READ, 1'b0, 1'b0);
    fork
      channel_read(0, 1'b0, 0, 1'b0, 8);
      begin
        repeat (40) @(negedge clk);
        feed_record(32, 1, 0, 1 << 30);
      end
    join
    while (!slot_full[2]) begin
      @(posedge clk);
    end
    check_record_page(2, 32);
    wait_done(0, 20000);
    expect_status(0, 1, 0, 0, 0, 0, 0, plan_maxerr(0), "read beside a record");
    check_buffer(0, "read beside a record");
    if (rec_waits == 0) begin
      fail("no record word waited for read data");
    end
    ack(0);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
    end
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    test_record();
    test_scrub();
    test_hazard();
    test_playback();
    test_channel_reset();
    test_playback_reset();
    test_codec_reset();
    test_read_status();
    test_record_reset();
    test_shared_write();
    repeat (10) @(negedge clk);
    if (errors == 0) begin
      $display("PASS tb_pbuf");
    end else begin
      $display("FAIL tb_pbuf: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("time limit");
    $display("FAIL tb_pbuf: time limit");
    $finish;
  end

endmodule
