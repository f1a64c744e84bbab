module partition_tb;
  import ssr_pkg::*;

  localparam logic [27:0] UNMAPPED = 28'd0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  realtime half_period = 5.0;
  string test = "smoke";
  int seed = 1;
  int cycle_limit = 1000000;

  initial begin
    int period_ns;
    period_ns = 10;
    void'($value$plusargs("period_ns=%d", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    half_period = period_ns / 2.0;
    forever #(half_period) clk = ~clk;
  end

  // bench drive, changed on the falling edge
  logic             host_valid = 1'b0;
  logic [2:0]       host_op = 3'd0;
  logic [12:0]      host_lblock = 13'd0;
  logic [15:0]      host_count = 16'd0;
  logic [3:0]       slot_done = 4'd0;
  logic [3:0]       slot_fail = 4'd0;
  logic [3:0]       slot_timeout = 4'd0;
  logic [3:0]       slot_uncorr = 4'd0;
  logic [3:0]       slot_erased = 4'd0;
  logic [3:0]       slot_abort = 4'd0;
  logic [3:0]       slot_full = 4'd0;
  logic [3:0][3:0]  slot_maxerr = '0;
  logic             hold = 1'b0;
  logic [2:0]       state_sel = 3'd0;
  logic             state_load = 1'b0;
  logic [31:0]      load_word = 32'd0;
  logic             ckpt_clear = 1'b0;
  logic             inj_valid = 1'b0;
  logic [2:0]       inj_word = 3'd0;
  logic [4:0]       inj_bit = 5'd0;

  // design outputs
  logic             scan_out;
  logic             busy;
  logic             idle;
  logic             cmd_done;
  logic [3:0]       result;
  logic [15:0]      pages_done;
  logic [12:0]      fail_lblock;
  logic [3:0]       worst_errors;
  logic [12:0]      worst_lblock;
  logic [7:0]       erase_base;
  logic             tbl_valid;
  logic [1:0]       tbl_op;
  logic             tbl_table;
  logic [12:0]      tbl_index;
  logic [27:0]      tbl_data;
  logic             rsp_valid;
  logic [27:0]      rsp_data;
  logic             rsp_uncorr;
  logic             rsp_unformatted;
  logic [1:0]       ch_valid;
  logic [1:0][1:0]  ch_op;
  logic [1:0]       ch_slot;
  logic [1:0]       ch_die;
  logic [1:0][10:0] ch_block;
  logic [1:0][5:0]  ch_page;
  logic [1:0]       ch_play;
  logic [1:0]       ch_seq;
  logic [3:0]       slot_ack;
  logic             rec_go;
  logic [15:0]      rec_pages;
  logic             ckpt_req;
  logic [31:0]      state_word;

  ftl_ctrl dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_in             (1'b0),
    .scan_out            (scan_out),
    .host_valid          (host_valid),
    .host_op             (host_op),
    .host_lblock         (host_lblock),
    .host_count          (host_count),
    .busy                (busy),
    .idle                (idle),
    .cmd_done            (cmd_done),
    .result              (result),
    .pages_done          (pages_done),
    .fail_lblock         (fail_lblock),
    .worst_errors        (worst_errors),
    .worst_lblock        (worst_lblock),
    .erase_base          (erase_base),
    .tbl_valid           (tbl_valid),
    .tbl_op              (tbl_op),
    .tbl_table           (tbl_table),
    .tbl_index           (tbl_index),
    .tbl_data            (tbl_data),
    .tbl_rsp_valid       (rsp_valid),
    .tbl_rsp_data        (rsp_data),
    .tbl_rsp_corrected   (1'b0),
    .tbl_rsp_uncorr      (rsp_uncorr),
    .tbl_rsp_unformatted (rsp_unformatted),
    .ch_valid            (ch_valid),
    .ch_op               (ch_op),
    .ch_slot             (ch_slot),
    .ch_die              (ch_die),
    .ch_block            (ch_block),
    .ch_page             (ch_page),
    .ch_play             (ch_play),
    .ch_seq              (ch_seq),
    .slot_done           (slot_done),
    .slot_fail           (slot_fail),
    .slot_timeout        (slot_timeout),
    .slot_uncorr         (slot_uncorr),
    .slot_erased         (slot_erased),
    .slot_abort          (slot_abort),
    .slot_full           (slot_full),
    .slot_maxerr         (slot_maxerr),
    .slot_ack            (slot_ack),
    .rec_go              (rec_go),
    .rec_pages           (rec_pages),
    .ckpt_req            (ckpt_req),
    .hold                (hold),
    .state_sel           (state_sel),
    .state_word          (state_word),
    .state_load          (state_load),
    .load_word           (load_word),
    .ckpt_clear          (ckpt_clear),
    .inj_valid           (inj_valid),
    .inj_word            (inj_word),
    .inj_bit             (inj_bit)
  );

  table_responder u_tables (
    .clk             (clk),
    .rst_n           (rst_n),
    .tbl_valid       (tbl_valid),
    .tbl_op          (tbl_op),
    .tbl_table       (tbl_table),
    .tbl_index       (tbl_index),
    .tbl_data        (tbl_data),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_uncorr      (rsp_uncorr),
    .rsp_unformatted (rsp_unformatted)
  );

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ns check failed: %s", $realtime, what);
    end
  endtask

  // flash and slot timing in core cycles, the workload's close to the chip's
  int fill_cycles = 30;
  int erase_cycles = 300;
  int program_cycles = 150;
  int read_cycles = 120;

  // a slow faulty program, so that later pages are issued before it completes (0 keeps program_cycles)
  int timeout_cycles = 0;
  int fail_cycles = 0;

  // running command, as the checks see it
  logic [2:0]  command_op = 3'd0;
  int          command_lblock = 0;
  int          command_count = 0;
  int          expected_done = 0;

  function automatic int lblock_of(input int page);
    return command_lblock + 2 * (page / 128) + (page % 2);
  endfunction

  function automatic int lpage_of(input int page);
    return (page / 2) % 64;
  endfunction

  // faults the flash stand-in reports
  int erase_fail_block = -1;
  int program_fail_block = -1;
  int program_fail_page = -1;
  int abort_channel = -1;
  int abort_page = -1;
  int timeout_block = -1;
  int timeout_page = -1;
  int uncorr_block = -1;
  int uncorr_page = -1;
  int maxerr_block = -1;
  int maxerr_page = -1;
  int maxerr_value = 0;
  bit maxerr_pattern = 1'b0;
  int break_on_erase = -1;

  // flash stand-in, next page to program in each block (127 when not erased)
  logic [6:0] flash_next [8192];

  typedef struct packed {
    logic [1:0]  op;
    logic [1:0]  slot;
    logic [12:0] pblock;
    logic [5:0]  page;
  } flash_command_t;

  flash_command_t channel_queue [2][$];
  flash_command_t channel_current [2];
  bit             channel_running [2];
  int             channel_timer [2];
  flash_command_t slot_command [4];
  bit             slot_taken [4];
  int             ack_delay [4];
  int             read_next_page = 0;
  int             program_next_page [2];
  int             program_block [2];
  int             erase_block [4];
  bit             seq_promised [2];
  int             seq_block [2];
  int             seq_page [2];
  int             erase_commands = 0;
  int             program_commands = 0;
  int             read_commands = 0;
  int             acks = 0;
  int             expected_scan = -1;
  int             table_quiet = 0;

  // record window
  bit             record_open = 1'b0;
  int             record_total = 0;
  int             fill_next = 0;
  int             fill_timer = 0;
  bit             slot_loaded [4];
  int             record_reset_page = -1;
  bit             record_reset_done = 1'b0;

  // restore walk stand-in
  int             walks = 0;
  int             walk_word = 0;
  int             walk_phase = 0;
  bit             walk_active = 1'b0;
  int             upset_word = -1;
  int             upset_bit = 0;
  int             upsets_restored = 0;
  logic [31:0]    upset_saved = 32'd0;
  bit             pages_free = 1'b0;

  // previous falling edge
  logic           ckpt_req_q = 1'b0;
  logic           hold_q = 1'b0;
  logic           busy_q = 1'b0;
  logic [15:0]    pages_done_q = 16'd0;

  initial begin
    for (int i = 0; i < 8192; i++) begin
      flash_next[i] = 7'd127;
    end
    for (int s = 0; s < 4; s++) begin
      slot_command[s] = '0;
      slot_taken[s] = 1'b0;
      ack_delay[s] = 0;
      erase_block[s] = -1;
      slot_loaded[s] = 1'b0;
    end
    for (int c = 0; c < 2; c++) begin
      channel_current[c] = '0;
      channel_running[c] = 1'b0;
      channel_timer[c] = 0;
      program_next_page[c] = c;
      program_block[c] = -1;
      seq_promised[c] = 1'b0;
      seq_block[c] = 0;
      seq_page[c] = 0;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: %0d cycles in test %s", cycle, test);
      $fatal(1, "watchdog");
    end
  end

  // state port fields
  function automatic logic [15:0] next_page_of(input logic [31:0] word0);
    return word0[31:16];
  endfunction

  function automatic logic [1:0] slot_state_of(input logic [31:0] word3, input int slot);
    return word3[17 + 2 * slot +: 2];
  endfunction

  function automatic logic [11:0] slot_block_of(input logic [31:0] word, input int slot);
    return word[12 * (slot % 2) +: 12];
  endfunction

  // allocation reference: lowest count among the free blocks of the channel, lowest number on a tie
  function automatic int expected_winner(input int channel);
    int best;
    int best_count;
    best = -1;
    best_count = 4096;
    for (int b = channel * 4096; b < channel * 4096 + 4096; b++) begin
      if (u_tables.state_entry[b][13:12] == BLOCK_FREE && int'(u_tables.state_entry[b][11:0]) < best_count) begin
        best = b;
        best_count = int'(u_tables.state_entry[b][11:0]);
      end
    end
    return best;
  endfunction

  // command checks against the reference
  task automatic accept_command(input int channel);
    flash_command_t command;
    int slot;
    int page;
    int lpage;
    logic [27:0] entry;
    slot = 2 * int'(ch_slot[channel]) + channel;
    command.op = ch_op[channel];
    command.slot = slot[1:0];
    command.pblock = {channel[0], ch_die[channel], ch_block[channel]};
    command.page = ch_page[channel];
    check(!slot_taken[slot], $sformatf("command on slot %0d with one outstanding", slot));
    slot_taken[slot] = 1'b1;
    slot_command[slot] = command;
    case (command.op)
      CHANNEL_ERASE: begin
        erase_commands++;
        check(command_op == HOST_RECORD, "erase outside a record");
        check(slot_full[slot], $sformatf("erase on slot %0d before its page is full", slot));
        check(command.page == 6'd0 && !ch_play[channel] && !ch_seq[channel], "erase with page or flags set");
        check(int'(command.pblock) == expected_winner(channel),
              $sformatf("allocation took block %0d, expected %0d", command.pblock, expected_winner(channel)));
        if (expected_scan >= 0) begin
          check(expected_scan == 4096, $sformatf("allocation scanned %0d entries", expected_scan));
        end
        expected_scan = -1;
        erase_block[slot] = int'(command.pblock);
        if (break_on_erase == channel) begin
          u_tables.state_broken[int'(command.pblock) / 4] = 1'b1;
          break_on_erase = -1;
        end
      end
      CHANNEL_PROGRAM: begin
        program_commands++;
        page = program_next_page[channel];
        program_next_page[channel] += 2;
        check(command_op == HOST_RECORD, "program outside a record");
        check(slot_full[slot], $sformatf("program of slot %0d before it is full", slot));
        slot_full[slot] = 1'b0;
        check(slot == page % 4, $sformatf("page %0d programmed from slot %0d", page, slot));
        check(int'(command.page) == lpage_of(page), $sformatf("page %0d programmed as page %0d", page, command.page));
        check(!ch_play[channel] && !ch_seq[channel], "program with read flags");
        if (command.page == 6'd0) begin
          check(int'(command.pblock) == erase_block[slot], "first page not in the block just erased");
        end else begin
          check(int'(command.pblock) == program_block[channel], $sformatf("page %0d left its block", page));
        end
        program_block[channel] = int'(command.pblock);
      end
      CHANNEL_READ: begin
        read_commands++;
        page = read_next_page;
        read_next_page++;
        lpage = lpage_of(page);
        entry = u_tables.map_entry[lblock_of(page)];
        check(command_op == HOST_PLAYBACK || command_op == HOST_SCRUB, "read outside playback or scrub");
        check(slot == page % 4, $sformatf("read of page %0d on slot %0d", page, slot));
        check(int'(command.page) == lpage, $sformatf("read of page %0d as page %0d", page, command.page));
        check(command.pblock == entry[12:0], $sformatf("read of page %0d from block %0d", page, command.pblock));
        check(ch_play[channel] == (command_op == HOST_PLAYBACK), $sformatf("play flag of page %0d", page));
        check(ch_seq[channel] == ((page + 2 < command_count) && (lpage != 63) && (lpage + 1 < int'(entry[26:20]))),
              $sformatf("sequential flag of page %0d", page));
        if (seq_promised[channel]) begin
          check(int'(command.pblock) == seq_block[channel] && int'(command.page) == seq_page[channel] + 1,
                "sequential read promise broken");
        end
        seq_promised[channel] = ch_seq[channel];
        seq_block[channel] = int'(command.pblock);
        seq_page[channel] = int'(command.page);
      end
      default: begin
        check(1'b0, "unknown channel operation");
      end
    endcase
    channel_queue[channel].push_back(command);
  endtask

  // a channel runs its commands in order, so the flash rules are checked as each one starts
  task automatic begin_command(input int channel);
    flash_command_t command;
    command = channel_current[channel];
    if (command.op == CHANNEL_PROGRAM) begin
      check(flash_next[command.pblock] == {1'b0, command.page},
            $sformatf("program out of order in block %0d", command.pblock));
    end else if (command.op == CHANNEL_READ) begin
      check(int'(command.page) < int'(flash_next[command.pblock]) && flash_next[command.pblock] != 7'd127,
            $sformatf("read of page %0d of block %0d, never programmed", command.page, command.pblock));
    end
  endtask

  task automatic complete_command(input int channel);
    flash_command_t command;
    int slot;
    command = channel_current[channel];
    slot = int'(command.slot);
    slot_done[slot] = 1'b1;
    slot_fail[slot] = 1'b0;
    slot_timeout[slot] = 1'b0;
    slot_uncorr[slot] = 1'b0;
    slot_abort[slot] = 1'b0;
    slot_maxerr[slot] = 4'd0;
    if (int'(command.pblock) == timeout_block && int'(command.page) == timeout_page) begin
      slot_timeout[slot] = 1'b1;
    end
    case (command.op)
      CHANNEL_ERASE: begin
        if (int'(command.pblock) == erase_fail_block) begin
          slot_fail[slot] = 1'b1;
          flash_next[command.pblock] = 7'd127;
        end else begin
          flash_next[command.pblock] = 7'd0;
        end
      end
      CHANNEL_PROGRAM: begin
        flash_next[command.pblock] = {1'b0, command.page} + 7'd1;
        if (int'(command.pblock) == program_fail_block && int'(command.page) == program_fail_page) begin
          slot_fail[slot] = 1'b1;
        end else if (channel == abort_channel && int'(command.page) == abort_page) begin
          slot_abort[slot] = 1'b1;
        end
      end
      default: begin
        if (int'(command.pblock) == uncorr_block && int'(command.page) == uncorr_page) begin
          slot_uncorr[slot] = 1'b1;
        end
        if (int'(command.pblock) == maxerr_block && int'(command.page) == maxerr_page) begin
          slot_maxerr[slot] = maxerr_value[3:0];
        end else if (maxerr_pattern) begin
          slot_maxerr[slot] = 4'((int'(command.page) + int'(command.pblock)) % 4);
        end
      end
    endcase
  endtask

  // checks of every cycle
  task automatic check_cycle();
    check(tbl_valid || {tbl_op, tbl_table, tbl_index, tbl_data} == '0, "table request fields without a request");
    for (int c = 0; c < 2; c++) begin
      check(ch_valid[c] || {ch_op[c], ch_slot[c], ch_die[c], ch_block[c], ch_page[c], ch_play[c], ch_seq[c]} == '0,
            $sformatf("channel %0d command fields without a command", c));
    end
    check((slot_ack != 4'd0) == (ckpt_req && !ckpt_req_q),
          $sformatf("slot_ack %b with ckpt_req %b after %b", slot_ack, ckpt_req, ckpt_req_q));
    if (ckpt_req_q || hold_q) begin
      check({tbl_valid, ch_valid, slot_ack, cmd_done, rec_go} == '0, "pulse while held or at a checkpoint");
    end
    if (cmd_done) begin
      check(!busy && busy_q, "cmd_done without busy falling");
    end
    if (busy) begin
      check(!idle, "idle while busy");
    end
    if (rec_go) begin
      check(command_op == HOST_RECORD && int'(rec_pages) == command_count,
            $sformatf("rec_go with %0d pages", rec_pages));
    end
    if (!pages_free && pages_done != pages_done_q) begin
      check((pages_done == pages_done_q + 16'd1 && slot_ack != 4'd0) || (pages_done == 16'd0 && busy && !busy_q),
            $sformatf("pages_done from %0d to %0d", pages_done_q, pages_done));
    end
    if (pages_done != pages_done_q && pages_done != 16'd0) begin
      expected_done++;
    end
    table_quiet = (tbl_valid || rsp_valid) ? 0 : table_quiet + 1;
    if (tbl_valid && tbl_op == TABLE_READ && tbl_table == TABLE_STATE && expected_scan >= 0) begin
      if (int'(tbl_index) % 4096 == expected_scan) begin
        expected_scan++;
      end
    end
  endtask

  // acknowledged completions, cleared as the page-buffer unit does one cycle later
  task automatic take_acks();
    for (int s = 0; s < 4; s++) begin
      if (ack_delay[s] > 0) begin
        ack_delay[s]--;
        if (ack_delay[s] == 0) begin
          slot_done[s] = 1'b0;
          slot_fail[s] = 1'b0;
          slot_timeout[s] = 1'b0;
          slot_uncorr[s] = 1'b0;
          slot_abort[s] = 1'b0;
          slot_maxerr[s] = 4'd0;
        end
      end
      if (slot_ack[s]) begin
        acks++;
        check((slot_done[s] || slot_abort[s]) && ack_delay[s] == 0, $sformatf("ack of slot %0d without a completion", s));
        if (slot_taken[s] && slot_command[s].op == CHANNEL_PROGRAM) begin
          slot_loaded[s] = 1'b0;
        end
        if (slot_abort[s]) begin
          slot_loaded[s] = 1'b0;
          slot_full[s] = 1'b0;
        end
        ack_delay[s] = 1;
        slot_taken[s] = 1'b0;
      end
    end
  endtask

  task automatic run_channels();
    for (int c = 0; c < 2; c++) begin
      if (channel_running[c]) begin
        channel_timer[c]--;
        if (channel_timer[c] == 0) begin
          complete_command(c);
          channel_running[c] = 1'b0;
        end
      end else if (channel_queue[c].size() > 0) begin
        channel_current[c] = channel_queue[c].pop_front();
        channel_running[c] = 1'b1;
        begin_command(c);
        case (channel_current[c].op)
          CHANNEL_ERASE: channel_timer[c] = erase_cycles;
          CHANNEL_PROGRAM: begin
            channel_timer[c] = program_cycles;
            if (timeout_cycles != 0 && int'(channel_current[c].pblock) == timeout_block &&
                int'(channel_current[c].page) == timeout_page) begin
              channel_timer[c] = timeout_cycles;
            end
            if (fail_cycles != 0 && int'(channel_current[c].pblock) == program_fail_block &&
                int'(channel_current[c].page) == program_fail_page) begin
              channel_timer[c] = fail_cycles;
            end
          end
          default: channel_timer[c] = read_cycles;
        endcase
      end
    end
  endtask

  // record fill in page order, one slot at a time
  task automatic run_record();
    if (rec_go) begin
      check(!record_open, "second record window");
      record_open = 1'b1;
      record_total = int'(rec_pages);
      fill_next = 0;
      fill_timer = 0;
      for (int s = 0; s < 4; s++) begin
        slot_full[s] = 1'b0;
        slot_loaded[s] = 1'b0;
      end
    end
    if (record_open && fill_next == record_reset_page && fill_timer == 0 && !slot_loaded[fill_next % 4] &&
        !slot_done[fill_next % 4]) begin
      slot_full[fill_next % 4] = 1'b1;
      slot_done[fill_next % 4] = record_reset_done;
      slot_abort[fill_next % 4] = 1'b1;
      slot_loaded[fill_next % 4] = 1'b1;
      record_reset_page = -1;
      fill_next = record_total;
    end
    if (record_open && fill_next < record_total) begin
      if (fill_timer > 0) begin
        fill_timer--;
        if (fill_timer == 0) begin
          slot_full[fill_next % 4] = 1'b1;
          fill_next++;
        end
      end else if (!slot_loaded[fill_next % 4] && !slot_done[fill_next % 4]) begin
        slot_loaded[fill_next % 4] = 1'b1;
        fill_timer = fill_cycles;
      end
    end
  endtask

  // words of a walk against the outputs and the outstanding slots
  task automatic check_word(input int w, input logic [31:0] word);
    case (w)
      0: begin
        check(word[15:0] == pages_done, "walk: word 0 pages_done");
        check(next_page_of(word) <= 16'(command_count) || !busy, $sformatf("walk: next_page %0d", next_page_of(word)));
      end
      1: begin
        check(word[31:24] == erase_base && word[19:16] == result, "walk: word 1 erase_base or result");
        check(!busy || int'(word[15:0]) == command_count, "walk: word 1 count");
      end
      2: begin
        check(word[29] == busy && word[30] == idle && word[25:13] == fail_lblock, "walk: word 2 outputs");
        check(!busy || (word[28:26] == command_op && int'(word[12:0]) == command_lblock), "walk: word 2 command");
      end
      3: begin
        check(word[31] == 1'b0, "walk: word 3 bit 31");
        check(word[16:13] == worst_errors && word[12:0] == worst_lblock, "walk: word 3 worst sector");
        for (int s = 0; s < 4; s++) begin
          if (slot_taken[s]) begin
            check(slot_state_of(word, s) == ((slot_command[s].op == CHANNEL_ERASE) ? 2'd2 : 2'd1),
                  $sformatf("walk: slot %0d state %0d with a command outstanding", s, slot_state_of(word, s)));
          end else begin
            check(slot_state_of(word, s) == 2'd0 || slot_state_of(word, s) == 2'd3,
                  $sformatf("walk: slot %0d state %0d with nothing outstanding", s, slot_state_of(word, s)));
          end
        end
      end
      4, 5: begin
        check(w == 4 ? word[31:28] == 4'd0 : word[31:24] == 8'd0, $sformatf("walk: word %0d high bits", w));
        for (int s = 2 * (w - 4); s < 2 * (w - 4) + 2; s++) begin
          if (slot_taken[s] && slot_command[s].op != CHANNEL_READ) begin
            check(slot_block_of(word, s) == slot_command[s].pblock[11:0], $sformatf("walk: block of slot %0d", s));
          end
        end
      end
      6: begin
        check(word[31:24] == 8'd0, "walk: word 6 high byte");
      end
      default: begin
        check(word[31:12] == 20'd0, "walk: word 7 high bits");
      end
    endcase
  endtask

  // restore walk: hold, two cycles a word, then the clear; an armed upset is put in and restored on its word
  task automatic next_word();
    walk_word++;
    walk_phase = 0;
    if (walk_word < 8) begin
      state_sel = walk_word[2:0];
    end
  endtask

  task automatic run_walk();
    if (!walk_active) begin
      if (ckpt_req) begin
        walk_active = 1'b1;
        walk_word = 0;
        walk_phase = 0;
        walks++;
        hold = 1'b1;
        state_sel = 3'd0;
      end
    end else if (walk_word < 8) begin
      case (walk_phase)
        0: begin
          walk_phase = 1;
        end
        1: begin
          check_word(walk_word, state_word);
          if (walk_word == upset_word) begin
            upset_saved = state_word;
            inj_valid = 1'b1;
            inj_word = walk_word[2:0];
            inj_bit = upset_bit[4:0];
            walk_phase = 2;
          end else begin
            next_word();
          end
        end
        2: begin
          inj_valid = 1'b0;
          check(state_word == (upset_saved ^ (32'd1 << upset_bit)),
                $sformatf("upset of word %0d bit %0d not seen", walk_word, upset_bit));
          state_load = 1'b1;
          load_word = upset_saved;
          walk_phase = 3;
        end
        default: begin
          state_load = 1'b0;
          check(state_word == upset_saved, $sformatf("word %0d not restored", walk_word));
          upsets_restored++;
          upset_word = -1;
          next_word();
        end
      endcase
    end else if (!ckpt_clear) begin
      ckpt_clear = 1'b1;
      state_sel = 3'd0;
    end else begin
      ckpt_clear = 1'b0;
      hold = 1'b0;
      walk_active = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      check_cycle();
      take_acks();
      for (int c = 0; c < 2; c++) begin
        if (ch_valid[c]) begin
          accept_command(c);
        end
      end
      run_channels();
      run_record();
      run_walk();
    end
    ckpt_req_q = ckpt_req;
    hold_q = hold;
    busy_q = busy;
    pages_done_q = pages_done;
  end

  // host side
  task automatic send(input logic [2:0] op, input int lblock, input int count);
    @(negedge clk);
    host_valid = 1'b1;
    host_op = op;
    host_lblock = lblock[12:0];
    host_count = count[15:0];
    @(negedge clk);
    host_valid = 1'b0;
    host_op = 3'd0;
    host_lblock = 13'd0;
    host_count = 16'd0;
  endtask

  task automatic start(input logic [2:0] op, input int lblock, input int count);
    command_op = op;
    command_lblock = lblock;
    command_count = count;
    read_next_page = 0;
    program_next_page[0] = 0;
    program_next_page[1] = 1;
    seq_promised[0] = 1'b0;
    seq_promised[1] = 1'b0;
    expected_done = 0;
    send(op, lblock, count);
    check(busy && !idle, $sformatf("command %0d not taken", op));
    check(pages_done == 16'd0, "pages_done not cleared by a new command");
  endtask

  task automatic wait_done(input string name, input logic [3:0] expected);
    int waited;
    waited = 0;
    while (!cmd_done) begin
      @(negedge clk);
      waited++;
      if (waited > 1500000) begin
        for (int w = 0; w < 8; w++) begin
          state_sel = w[2:0];
          #1;
          $display("word %0d %08h", w, state_word);
        end
        $display("slots taken %b%b%b%b full %b done %b fill_next %0d", slot_taken[3], slot_taken[2], slot_taken[1],
                 slot_taken[0], slot_full, slot_done, fill_next);
        $display("BENCH FAIL %s never ended", name);
        $fatal(1, "command never ended");
      end
    end
    check(result == expected, $sformatf("%s: result %0d, expected %0d", name, result, expected));
    record_open = 1'b0;
  endtask

  // after a command: no slot outstanding, and the state words as a finished command leaves them
  task automatic wait_idle(input string name);
    int waited;
    logic [31:0] words [8];
    waited = 0;
    while (!idle || walk_active) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        $display("BENCH FAIL %s never idle", name);
        $fatal(1, "never idle");
      end
    end
    for (int s = 0; s < 4; s++) begin
      check(!slot_taken[s], $sformatf("%s: slot %0d outstanding at idle", name, s));
    end
    if (result == RESULT_OK || result == RESULT_UNCORRECTABLE) begin
      check(!seq_promised[0] && !seq_promised[1], $sformatf("%s: sequential read promised past the end", name));
    end
    for (int w = 0; w < 8; w++) begin
      state_sel = w[2:0];
      #1;
      words[w] = state_word;
    end
    state_sel = 3'd0;
    check(words[0][15:0] == pages_done && int'(pages_done) == expected_done, $sformatf("%s: pages_done %0d", name, pages_done));
    if (result == RESULT_OK && command_op inside {HOST_RECORD, HOST_PLAYBACK, HOST_SCRUB, HOST_ERASE}) begin
      check(int'(next_page_of(words[0])) == command_count, $sformatf("%s: next_page %0d", name, next_page_of(words[0])));
    end else begin
      check(int'(next_page_of(words[0])) <= command_count, $sformatf("%s: next_page %0d", name, next_page_of(words[0])));
    end
    check(words[1][31:24] == erase_base && words[1][19:16] == result && int'(words[1][15:0]) == command_count,
          $sformatf("%s: word 1 %08h", name, words[1]));
    check(result == RESULT_BAD_ARGUMENT || words[1][23:20] == result, $sformatf("%s: outcome %0d", name, words[1][23:20]));
    check(words[2][31:29] == 3'b010 && words[2][28:26] == command_op && words[2][25:13] == fail_lblock &&
          int'(words[2][12:0]) == command_lblock, $sformatf("%s: word 2 %08h", name, words[2]));
    check(words[3][31] == 1'b0 && words[3][28:25] == 4'd0 && words[3][24:17] == 8'd0 && words[3][16:13] == worst_errors &&
          words[3][12:0] == worst_lblock, $sformatf("%s: word 3 %08h", name, words[3]));
    check(words[4][31:24] == 8'd0 && words[5][31:24] == 8'd0 && words[6][31:24] == 8'd0 && words[6][11:0] == 12'd0 &&
          words[7][31:12] == 20'd0, $sformatf("%s: words 4 to 7", name));
  endtask

  task automatic run(input logic [2:0] op, input int lblock, input int count, input logic [3:0] expected,
                     input string name);
    int started;
    started = cycle;
    start(op, lblock, count);
    wait_done(name, expected);
    wait_idle(name);
    $display("%-30s result %0d  pages %0d  %0d cycles", name, result, pages_done, cycle - started);
  endtask

  function automatic logic [27:0] mapped(input int pblock, input int pages);
    return {1'b1, 7'(pages), 7'd0, 13'(pblock)};
  endfunction

  function automatic logic [13:0] block_state(input logic [1:0] kind, input int count);
    return {kind, 12'(count)};
  endfunction

  task automatic preset_channel(input int channel, input logic [1:0] kind, input int count);
    for (int b = channel * 4096; b < channel * 4096 + 4096; b++) begin
      u_tables.state_entry[b] = block_state(kind, count);
    end
  endtask

  // reset at a falling edge plus 2 ns, outputs checked before the next rising edge
  task automatic pulse_reset();
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    check(!busy && idle && !cmd_done && result == 4'd0 && pages_done == 16'd0 && erase_base == 8'd0,
          "reset: status outputs");
    check(fail_lblock == 13'd0 && worst_errors == 4'd0 && worst_lblock == 13'd0 && !ckpt_req, "reset: status fields");
    check({tbl_valid, tbl_op, tbl_table, tbl_index, tbl_data} == '0 && {ch_valid, ch_op, ch_slot, ch_die} == '0 &&
          {ch_block, ch_page, ch_play, ch_seq} == '0 && slot_ack == 4'd0 && !rec_go && rec_pages == 16'd0,
          "reset: request, command and pulse outputs");
    host_valid = 1'b0;
    hold = 1'b0;
    ckpt_clear = 1'b0;
    state_load = 1'b0;
    inj_valid = 1'b0;
    state_sel = 3'd0;
    walk_active = 1'b0;
    upset_word = -1;
    slot_done = 4'd0;
    slot_fail = 4'd0;
    slot_timeout = 4'd0;
    slot_uncorr = 4'd0;
    slot_abort = 4'd0;
    slot_full = 4'd0;
    slot_maxerr = '0;
    record_open = 1'b0;
    expected_scan = -1;
    for (int c = 0; c < 2; c++) begin
      channel_queue[c].delete();
      channel_running[c] = 1'b0;
      seq_promised[c] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      slot_taken[s] = 1'b0;
      ack_delay[s] = 0;
      slot_loaded[s] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(idle && !busy, "reset: not idle after release");
  endtask

  // wait for a condition in falling edges, with a bound
  task automatic wait_for_read_commands(input int count);
    int waited;
    waited = 0;
    while (read_commands < count) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        $display("BENCH FAIL reads never issued");
        $fatal(1, "reads never issued");
      end
    end
  endtask

  task automatic wait_walk_end();
    while (walk_active || ckpt_req) begin
      @(negedge clk);
    end
  endtask

  // recorded blocks written into the tables and the flash stand-in, for the read tests
  task automatic preset_recording(input int lblock, input int pblock, input int pages);
    u_tables.map_entry[lblock] = mapped(pblock, pages);
    u_tables.state_entry[pblock] = block_state(BLOCK_USED, 1);
    flash_next[pblock] = 7'(pages);
  endtask

  task automatic test_smoke();
    int started;

    // a completion on a slot with nothing outstanding is acknowledged at a checkpoint
    @(negedge clk);
    slot_done[2] = 1'b1;
    repeat (5) @(negedge clk);
    check(acks == 1 && walk_active, "stray completion not acknowledged with a checkpoint");
    wait_walk_end();
    check(walks == 1 && idle && !busy, "stray completion changed the controller");

    // tables not formatted yet
    run(HOST_PLAYBACK, 0, 1, RESULT_UNFORMATTED, "playback before format");
    run(HOST_FORMAT, 0, 0, RESULT_OK, "format");
    check(u_tables.formats == 1 && u_tables.map_formatted[100] && u_tables.state_formatted[100], "format not sent once");

    // arguments and opcodes
    run(HOST_RECORD, 3, 1, RESULT_BAD_ARGUMENT, "record, odd block");
    run(HOST_RECORD, 0, 0, RESULT_BAD_ARGUMENT, "record, no pages");
    run(HOST_SCRUB, 8190, 129, RESULT_BAD_ARGUMENT, "scrub past block 8191");
    run(HOST_PLAYBACK, 8190, 128, RESULT_NOT_MAPPED, "playback of the last blocks");
    run(HOST_ERASE, 8000, 193, RESULT_BAD_ARGUMENT, "erase past block 8191");
    run(HOST_ERASE, 100, 0, RESULT_BAD_ARGUMENT, "erase of no blocks");
    run(HOST_ERASE, 8000, 192, RESULT_OK, "erase to block 8191");
    run(3'd0, 0, 1, RESULT_BAD_ARGUMENT, "opcode 0");
    run(3'd6, 0, 1, RESULT_BAD_ARGUMENT, "opcode 6");
    run(3'd7, 2, 1, RESULT_BAD_ARGUMENT, "opcode 7");
    check(u_tables.writes == 0 && erase_commands == 0, "work done for a refused command");

    // short record, with a command sent while busy
    started = cycle;
    start(HOST_RECORD, 300, 6);
    repeat (50) @(negedge clk);
    send(HOST_ERASE, 10, 4);
    check(busy && rec_pages == 16'd6, "command taken while busy");
    wait_done("record 6 pages", RESULT_OK);
    wait_idle("record 6 pages");
    $display("%-30s result %0d  pages %0d  %0d cycles", "record 6 pages", result, pages_done, cycle - started);
    check(pages_done == 16'd6, "record: pages_done");
    check(u_tables.map_entry[300] == mapped(0, 3) && u_tables.map_entry[301] == mapped(4096, 3),
          $sformatf("record: map entries %07h %07h", u_tables.map_entry[300], u_tables.map_entry[301]));
    check(u_tables.state_entry[0] == block_state(BLOCK_USED, 1) && u_tables.state_entry[4096] == block_state(BLOCK_USED, 1),
          "record: state entries");

    run(HOST_PLAYBACK, 300, 6, RESULT_OK, "playback 6 pages");
    check(read_commands == 6, "playback: reads");

    // reset in the middle of a playback, then the same playback again
    start(HOST_PLAYBACK, 300, 6);
    wait_for_read_commands(8);
    pulse_reset();
    run(HOST_PLAYBACK, 300, 5, RESULT_OK, "playback after reset");
    check(u_tables.map_entry[300] == mapped(0, 3), "reset changed a table");

    // erase frees the blocks and keeps their counts
    run(HOST_ERASE, 300, 3, RESULT_OK, "erase 3 blocks");
    check(u_tables.map_entry[300] == UNMAPPED && u_tables.map_entry[301] == UNMAPPED, "erase: map entries");
    check(u_tables.state_entry[0] == block_state(BLOCK_FREE, 1) && u_tables.state_entry[4096] == block_state(BLOCK_FREE, 1),
          "erase: state entries");
    run(HOST_PLAYBACK, 300, 1, RESULT_NOT_MAPPED, "playback of an erased block");
  endtask

  task automatic test_workload();
    int worst;
    fill_cycles = 8192;
    erase_cycles = 4000;
    program_cycles = 10400;
    read_cycles = 8700;
    run(HOST_FORMAT, 0, 0, RESULT_OK, "format");

    // worn blocks, so the allocations pick from spread counts
    for (int b = 0; b < 8192; b++) begin
      u_tables.state_entry[b] = block_state(BLOCK_FREE, 20 + (b * 37 + seed * 11) % 97);
    end
    u_tables.state_entry[1234] = block_state(BLOCK_FREE, 3);
    u_tables.state_entry[5678] = block_state(BLOCK_BAD, 1);

    run(HOST_RECORD, 300, 40, RESULT_OK, "record 40 pages");
    check(u_tables.map_entry[300] == mapped(1234, 20), $sformatf("record: map of block 300 %07h", u_tables.map_entry[300]));
    check(u_tables.map_entry[301][27] && u_tables.map_entry[301][26:20] == 7'd20 && u_tables.map_entry[301][12] == 1'b1,
          "record: map of block 301");
    check(u_tables.state_entry[1234] == block_state(BLOCK_USED, 4), "record: state of block 1234");

    run(HOST_PLAYBACK, 300, 40, RESULT_OK, "playback 40 pages");
    maxerr_pattern = 1'b1;
    run(HOST_SCRUB, 300, 40, RESULT_OK, "scrub 40 pages");
    worst = 0;
    check(worst_errors == 4'd3 && (worst_lblock == 13'd300 || worst_lblock == 13'd301),
          $sformatf("scrub: worst %0d at %0d", worst_errors, worst_lblock));
    maxerr_pattern = 1'b0;
    run(HOST_PLAYBACK, 300, 16, RESULT_OK, "playback 16 pages");
    check(worst_errors == 4'd3, "playback cleared the scrub result");
  endtask

  task automatic test_record();
    run(HOST_FORMAT, 0, 0, RESULT_OK, "format");

    // channel 0: 0 bad, 1 used, 300 and 700 lowest after 3990, whose erase fails
    preset_channel(0, BLOCK_FREE, 5);
    u_tables.state_entry[0] = block_state(BLOCK_BAD, 0);
    u_tables.state_entry[1] = block_state(BLOCK_USED, 0);
    u_tables.state_entry[300] = block_state(BLOCK_FREE, 3);
    u_tables.state_entry[700] = block_state(BLOCK_FREE, 3);
    u_tables.state_entry[3990] = block_state(BLOCK_FREE, 2);
    erase_fail_block = 3990;

    run(HOST_RECORD, 10, 300, RESULT_OK, "record 300 pages");
    erase_fail_block = -1;
    check(pages_done == 16'd300, "record: pages_done");
    check(u_tables.map_entry[10] == mapped(300, 64), "record: map of block 10");
    check(u_tables.map_entry[11] == mapped(4096, 64), "record: map of block 11");
    check(u_tables.map_entry[12] == mapped(700, 64), "record: map of block 12");
    check(u_tables.map_entry[13] == mapped(4097, 64), "record: map of block 13");
    check(u_tables.map_entry[14] == mapped(2, 22), "record: map of block 14");
    check(u_tables.map_entry[15] == mapped(4098, 22), "record: map of block 15");
    check(u_tables.state_entry[3990] == block_state(BLOCK_BAD, 2), "record: failed erase not marked bad");
    check(u_tables.state_entry[300] == block_state(BLOCK_USED, 4), "record: state of block 300");
    check(u_tables.state_entry[700] == block_state(BLOCK_USED, 4), "record: state of block 700");
    check(u_tables.state_entry[2] == block_state(BLOCK_USED, 6), "record: state of block 2");
    check(u_tables.state_entry[4096] == block_state(BLOCK_USED, 1), "record: state of block 4096");
    check(erase_commands == 7 && program_commands == 300, "record: flash command count");

    // recording over mapped blocks frees the old ones first
    run(HOST_RECORD, 14, 2, RESULT_OK, "record over mapped blocks");
    check(u_tables.map_entry[14] == mapped(3, 1) && u_tables.map_entry[15] == mapped(4099, 1), "rerecord: new blocks");
    check(u_tables.state_entry[2] == block_state(BLOCK_FREE, 6) && u_tables.state_entry[4098] == block_state(BLOCK_FREE, 1),
          "rerecord: old blocks not freed");

    // erase of logical blocks
    run(HOST_ERASE, 10, 4, RESULT_OK, "erase 4 blocks");
    check(u_tables.map_entry[10] == UNMAPPED && u_tables.map_entry[13] == UNMAPPED && u_tables.map_entry[14] != UNMAPPED,
          "erase: map entries");
    check(u_tables.state_entry[300] == block_state(BLOCK_FREE, 4) && u_tables.state_entry[4097] == block_state(BLOCK_FREE, 1),
          "erase: counts not kept");

    // die 0 of both channels used up, so each allocation takes a die 1 block
    for (int b = 0; b < 8192; b++) begin
      if (b % 4096 < 2048 && u_tables.state_entry[b][13:12] == BLOCK_FREE) begin
        u_tables.state_entry[b] = block_state(BLOCK_USED, 0);
      end
    end
    run(HOST_RECORD, 200, 2, RESULT_OK, "record on die 1");
    check(u_tables.map_entry[200] == mapped(2048, 1), $sformatf("record on die 1: map entry %07h", u_tables.map_entry[200]));
    check(u_tables.map_entry[201] == mapped(6144, 1), $sformatf("record on die 1: map entry %07h", u_tables.map_entry[201]));
    run(HOST_PLAYBACK, 200, 2, RESULT_OK, "playback from die 1");

    // no free block on channel 0
    preset_channel(0, BLOCK_BAD, 0);
    run(HOST_RECORD, 60, 1, RESULT_NO_FREE, "record, no free block");
    check(u_tables.map_entry[60] == UNMAPPED && erase_commands == 11, "no free block: erase sent");
  endtask

  task automatic test_faults();
    run(HOST_FORMAT, 0, 0, RESULT_OK, "format");
    preset_recording(10, 300, 64);
    preset_recording(11, 4096, 64);
    preset_recording(12, 2, 64);
    preset_recording(13, 4097, 64);
    preset_recording(14, 3, 22);
    preset_recording(15, 4098, 22);

    // reads across a block change, with sequential flags
    run(HOST_PLAYBACK, 10, 300, RESULT_OK, "playback 300 pages");
    check(pages_done == 16'd300 && read_commands == 300, "playback: page count");

    // scrub: one uncorrectable sector and the worst sector
    maxerr_pattern = 1'b1;
    maxerr_block = 4097;
    maxerr_page = 17;
    maxerr_value = 7;
    uncorr_block = 2;
    uncorr_page = 40;
    run(HOST_SCRUB, 10, 300, RESULT_UNCORRECTABLE, "scrub, one uncorrectable");
    check(pages_done == 16'd300, "scrub: pages_done");
    check(worst_errors == 4'd7 && worst_lblock == 13'd13, "scrub: worst sector");
    maxerr_pattern = 1'b0;
    maxerr_block = -1;

    // a later stop replaces the uncorrectable result
    uncorr_block = 300;
    uncorr_page = 1;
    timeout_block = 300;
    timeout_page = 5;
    run(HOST_SCRUB, 10, 20, RESULT_TIMEOUT, "scrub, uncorrectable then timeout");
    check(fail_lblock == 13'd10 && worst_errors == 4'd0, "scrub timeout: fail_lblock or worst");
    uncorr_block = -1;

    // blocks with 12 pages written
    preset_recording(16, 5, 12);
    preset_recording(17, 4100, 12);
    run(HOST_PLAYBACK, 16, 24, RESULT_OK, "playback of 12-page blocks");
    run(HOST_SCRUB, 16, 26, RESULT_NOT_MAPPED, "scrub past 12 pages");
    check(pages_done == 16'd24, "scrub past 12 pages: pages_done");

    // read faults
    timeout_block = 4097;
    timeout_page = 0;
    run(HOST_PLAYBACK, 10, 130, RESULT_TIMEOUT, "playback, die timeout");
    check(fail_lblock == 13'd13, "timeout: fail_lblock");
    timeout_block = -1;
    run(HOST_PLAYBACK, 14, 60, RESULT_NOT_MAPPED, "playback past pages written");
    check(pages_done == 16'd44, "not mapped: pages_done");
    u_tables.map_broken[6] = 1'b1;
    run(HOST_PLAYBACK, 12, 3, RESULT_TABLE_ERROR, "playback, broken map word");
    u_tables.map_broken[6] = 1'b0;
    u_tables.map_formatted[7] = 1'b0;
    run(HOST_PLAYBACK, 14, 3, RESULT_UNFORMATTED, "playback, unformatted map word");
    u_tables.map_formatted[7] = 1'b1;

    // program failure on channel 1
    program_fail_block = 4099;
    program_fail_page = 2;
    run(HOST_RECORD, 20, 10, RESULT_PROGRAM_FAIL, "record, program fail");
    check(fail_lblock == 13'd21, "program fail: fail_lblock");
    check(u_tables.state_entry[4099] == block_state(BLOCK_BAD, 1), "program fail: block not bad");
    check(u_tables.map_entry[21] == UNMAPPED, "program fail: map entry still valid");
    check(u_tables.map_entry[20][27] && u_tables.map_entry[20][12:0] == 13'd0, "program fail: channel 0 block");
    program_fail_block = -1;

    // program timeout on channel 0
    timeout_block = 1;
    timeout_page = 1;
    run(HOST_RECORD, 20, 6, RESULT_TIMEOUT, "record, program timeout");
    check(fail_lblock == 13'd20, "program timeout: fail_lblock");
    timeout_block = -1;

    // a slow time-out on channel 0: the block's next page succeeds after it and is not added to the map
    timeout_block = expected_winner(0);
    timeout_page = 1;
    timeout_cycles = 60000;
    run(HOST_RECORD, 90, 6, RESULT_TIMEOUT, "record, slow program timeout");
    check(flash_next[timeout_block] == 7'd3, "slow program timeout: the next page was not programmed");
    check(u_tables.map_entry[90] == mapped(timeout_block, 1), "slow program timeout: map entry beyond the page before it");
    check(pages_done == 16'd4, "slow program timeout: pages_done");

    // a program failure on channel 0 after channel 1's time-out has stopped the command
    timeout_block = expected_winner(1);
    timeout_page = 2;
    program_fail_block = expected_winner(0);
    program_fail_page = 3;
    fail_cycles = 100000;
    run(HOST_RECORD, 92, 12, RESULT_TIMEOUT, "record, program fail after a timeout");
    check(flash_next[program_fail_block] == 7'd5 && flash_next[timeout_block] == 7'd4,
          "program fail after a timeout: the later pages were not programmed");
    check(u_tables.map_entry[92] == UNMAPPED, "program fail after a timeout: failed block still mapped");
    check(u_tables.state_entry[program_fail_block][13:12] == BLOCK_BAD, "program fail after a timeout: block not bad");
    check(u_tables.map_entry[93] == mapped(timeout_block, 2), "program fail after a timeout: timed-out block's map entry");
    check(fail_lblock == 13'd92, "program fail after a timeout: fail_lblock");
    timeout_block = -1;
    program_fail_block = -1;
    timeout_cycles = 0;
    fail_cycles = 0;

    // abort reported by a channel
    abort_channel = 1;
    abort_page = 3;
    run(HOST_RECORD, 30, 20, RESULT_ABORTED, "record, channel aborted");
    abort_channel = -1;

    // record path reset while a slot fills: the page reports full and aborted
    record_reset_page = 9;
    run(HOST_RECORD, 70, 40, RESULT_ABORTED, "record, record path reset");
    check(record_reset_page == -1 && pages_done == 16'd9, "record path reset not reached");

    // the same with a completion on the idle slot
    record_reset_page = 6;
    record_reset_done = 1'b1;
    run(HOST_RECORD, 80, 40, RESULT_ABORTED, "record, aborted idle slot");
    check(record_reset_page == -1 && pages_done <= 16'd6, "aborted idle slot not reached");
    record_reset_done = 1'b0;

    // the state word of the block just erased on channel 1 breaks before its completion
    break_on_erase = 1;
    run(HOST_RECORD, 40, 2, RESULT_TABLE_ERROR, "record, state word broken");
    check(break_on_erase == -1, "channel 1 erase not reached");
    for (int w = 0; w < 2048; w++) begin
      u_tables.state_broken[w] = 1'b0;
    end

    // a state word of channel 0 unformatted under the allocation
    u_tables.state_formatted[900] = 1'b0;
    run(HOST_RECORD, 50, 1, RESULT_UNFORMATTED, "record, unformatted state word");
    u_tables.state_formatted[900] = 1'b1;
    check(erase_commands == 0 || u_tables.map_entry[50] == UNMAPPED, "unformatted: map entry written");
    check(erase_base == 8'd0, "faults: erase_base moved without a rebase");
  endtask

  task automatic test_rebase();
    int waited;
    run(HOST_FORMAT, 0, 0, RESULT_OK, "format");

    // an allocation that reaches 4032 on channel 1, with a command waiting behind the rebase
    for (int b = 4096; b < 8192; b++) begin
      u_tables.state_entry[b] = block_state(BLOCK_FREE, 4031);
    end
    u_tables.state_entry[8000] = block_state(BLOCK_BAD, 3000);
    u_tables.state_entry[8001] = block_state(BLOCK_USED, 2100);
    u_tables.state_entry[8002] = block_state(2'd3, 2500);
    u_tables.state_entry[7] = block_state(BLOCK_BAD, 3);
    u_tables.state_entry[100] = block_state(BLOCK_FREE, 40);
    start(HOST_RECORD, 40, 2);
    wait_done("record into a worn channel", RESULT_OK);
    check(u_tables.map_entry[41] == mapped(4096, 1), "worn channel: allocation");
    repeat (20) @(negedge clk);
    check(!idle && !busy, "rebase: idle before the rebase");
    start(HOST_PLAYBACK, 40, 2);
    check(busy && !idle, "rebase: command not taken");
    waited = 0;
    while (!cmd_done) begin
      @(negedge clk);
      waited++;
    end
    check(u_tables.rebase_words == 2048 && result == RESULT_OK, "rebase: words or playback result");
    $display("%-30s %0d words, command waited %0d cycles", "rebase", u_tables.rebase_words, waited);
    wait_idle("playback after rebase");
    check(erase_base == 8'd1, "rebase: erase_base");
    check(u_tables.state_entry[4096] == block_state(BLOCK_USED, 1984), "rebase: allocated block");
    check(u_tables.state_entry[5000] == block_state(BLOCK_FREE, 1983), "rebase: free block");
    check(u_tables.state_entry[8000] == block_state(BLOCK_BAD, 3000), "rebase: bad block changed");
    check(u_tables.state_entry[8002] == block_state(2'd3, 2500), "rebase: state 3 block changed");
    check(u_tables.state_entry[7] == block_state(BLOCK_BAD, 3), "rebase: early bad block changed");
    check(u_tables.state_entry[8001] == block_state(BLOCK_USED, 52), "rebase: used block");
    check(u_tables.state_entry[100] == block_state(BLOCK_FREE, 0), "rebase: low count not stopped at 0");

    // a second rebase, then a format clears the base
    for (int b = 4096; b < 8192; b++) begin
      if (u_tables.state_entry[b][13:12] == BLOCK_FREE) begin
        u_tables.state_entry[b] = block_state(BLOCK_FREE, 4040);
      end
    end
    u_tables.rebase_words = 0;
    run(HOST_RECORD, 42, 2, RESULT_OK, "second worn record");
    check(erase_base == 8'd2 && u_tables.rebase_words == 2048, "second rebase: erase_base");
    run(HOST_FORMAT, 0, 0, RESULT_OK, "format after rebases");
    check(erase_base == 8'd0, "format: erase_base not cleared");
  endtask

  task automatic test_state();
    logic [31:0] word;
    logic [31:0] saved [8];
    logic [31:0] mask [8];

    // reset state through the port
    for (int w = 0; w < 8; w++) begin
      state_sel = w[2:0];
      #1;
      check(state_word == ((w == 2) ? 32'h4000_0000 : 32'd0), $sformatf("reset word %0d %08h", w, state_word));
    end
    run(HOST_FORMAT, 0, 0, RESULT_OK, "format");

    // an upset of an output register shows at once and a load takes it back
    @(negedge clk);
    state_sel = 3'd1;
    #1;
    saved[1] = state_word;
    inj_valid = 1'b1;
    inj_word = 3'd1;
    inj_bit = 5'd16;
    state_sel = 3'd5;
    #1;
    check(state_word == saved[1], "upset cycle: state_word not the upset word");
    @(negedge clk);
    inj_valid = 1'b0;
    state_sel = 3'd1;
    #1;
    check(result == 4'd1 && state_word == (saved[1] ^ 32'h0001_0000), "upset of result bit 0 not seen");
    state_load = 1'b1;
    load_word = saved[1];
    @(negedge clk);
    state_load = 1'b0;
    check(result == 4'd0 && state_word == saved[1], "load did not restore word 1");

    // a load in the upset's cycle wins
    state_sel = 3'd1;
    state_load = 1'b1;
    load_word = saved[1] | 32'h0002_0000;
    inj_valid = 1'b1;
    inj_word = 3'd2;
    inj_bit = 5'd13;
    @(negedge clk);
    state_load = 1'b0;
    inj_valid = 1'b0;
    check(result == 4'd2 && fail_lblock == 13'd0, "load and upset in one cycle");
    state_load = 1'b1;
    load_word = saved[1];
    @(negedge clk);
    state_load = 1'b0;
    check(result == 4'd0, "word 1 not restored");

    // bits outside the fields read 0 and ignore loads, under hold
    mask = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'h7fff_ffff, 32'h0fff_ffff, 32'h00ff_ffff, 32'h00ff_ffff,
             32'h0000_0fff};
    hold = 1'b1;
    pages_free = 1'b1;
    for (int w = 0; w < 8; w++) begin
      if (w != 2) begin
        state_sel = w[2:0];
        #1;
        saved[w] = state_word;
        state_load = 1'b1;
        load_word = 32'hffff_ffff;
        @(negedge clk);
        check(state_word == mask[w], $sformatf("word %0d loaded with ones reads %08h", w, state_word));
        load_word = saved[w];
        @(negedge clk);
        state_load = 1'b0;
        check(state_word == saved[w], $sformatf("word %0d not restored", w));
      end
    end
    for (int w = 0; w < 8; w++) begin
      state_sel = w[2:0];
      #1;
      word = state_word;
      state_sel = 3'(7 - w);
      state_load = 1'b1;
      load_word = 32'h0000_0a50 ^ 32'(w);
      @(negedge clk);
      check(state_word == ((32'h0000_0a50 ^ 32'(w)) & mask[7 - w]) || w == 5,
            $sformatf("load of word %0d, selected by state_sel", 7 - w));
      load_word = (7 - w == 2) ? 32'h4000_0000 : 32'd0;
      @(negedge clk);
      state_load = 1'b0;
    end
    hold = 1'b0;
    @(negedge clk);
    pages_free = 1'b0;
    check(idle && !busy && result == 4'd0 && pages_done == 16'd0, "state loads left a change");

    // a command taken under hold starts after the walk of a stray completion
    slot_done[1] = 1'b1;
    while (!walk_active) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    command_op = HOST_ERASE;
    command_lblock = 8100;
    command_count = 2;
    expected_done = 0;
    send(HOST_ERASE, 8100, 2);
    check(busy && walk_active && hold, "command under hold not taken");
    wait_done("erase taken under hold", RESULT_OK);
    wait_idle("erase taken under hold");

    // an upset restored inside a walk, then a hold while the reads run
    preset_recording(20, 33, 64);
    preset_recording(21, 4200, 64);
    upset_word = 0;
    upset_bit = 16;
    start(HOST_PLAYBACK, 20, 24);
    while (upset_word >= 0) begin
      @(negedge clk);
    end
    wait_walk_end();
    while (!(slot_taken[0] && slot_taken[1] && slot_taken[2] && slot_taken[3] && table_quiet > 8 && !walk_active &&
             !ckpt_req)) begin
      @(negedge clk);
    end
    hold = 1'b1;
    state_sel = 3'd0;
    #1;
    word = state_word;
    send(HOST_SCRUB, 0, 1);
    repeat (read_cycles + 20) @(negedge clk);
    check(state_word == word && command_op == HOST_PLAYBACK && slot_done != 4'd0, "hold: state changed");
    hold = 1'b0;
    wait_done("playback with an upset and a hold", RESULT_OK);
    wait_idle("playback with an upset and a hold");
    check(upsets_restored == 1 && pages_done == 16'd24, "upset in a walk not restored");

    // slot 3 waiting for an allocation, loaded through the port, takes a channel 1 block
    for (int b = 4096; b < 8192; b++) begin
      u_tables.state_entry[b] = block_state(BLOCK_FREE, 2);
    end
    u_tables.state_entry[4500] = block_state(BLOCK_FREE, 1);
    @(negedge clk);
    hold = 1'b1;
    pages_free = 1'b1;
    command_op = HOST_RECORD;
    command_lblock = 400;
    command_count = 8;
    for (int w = 0; w < 8; w++) begin
      state_sel = w[2:0];
      state_load = 1'b1;
      case (w)
        0: load_word = {16'd4, 16'd0};
        1: load_word = {8'd0, 4'd0, 4'd0, 16'd8};
        2: load_word = {1'b1, 1'b0, 1'b1, HOST_RECORD, 13'd0, 13'd400};
        3: load_word = {1'b0, 2'd0, 4'd0, 8'b1100_0000, 4'd0, 13'd0};
        default: load_word = 32'd0;
      endcase
      @(negedge clk);
    end
    state_load = 1'b0;
    state_sel = 3'd0;
    slot_full[3] = 1'b1;
    expected_scan = 0;
    hold = 1'b0;
    while (!tbl_valid) begin
      @(negedge clk);
    end
    pages_free = 1'b0;
    check(tbl_op == TABLE_READ && tbl_table == TABLE_STATE && tbl_index == 13'd4096,
          $sformatf("allocation for slot 3 began at index %0d", tbl_index));
    while (erase_commands == 0) begin
      @(negedge clk);
    end
    check(slot_taken[3] && erase_block[3] == 4500, "allocation for slot 3: erase slot or block");
    pulse_reset();
    check(u_tables.map_entry[400] == UNMAPPED && u_tables.map_entry[401] == UNMAPPED, "allocation wrote a map entry");
  endtask

  initial begin
    repeat (2) @(negedge clk);
    #1;
    check(!busy && idle && result == 4'd0 && pages_done == 16'd0 && erase_base == 8'd0 && !ckpt_req &&
          slot_ack == 4'd0 && ch_valid == 2'd0 && !tbl_valid && !cmd_done && !rec_go, "reset values while rst_n is low");
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // watchdog, about twice the run's length
    case (test)
      "smoke": cycle_limit = 120000;
      "workload": cycle_limit = 1600000;
      "record": cycle_limit = 700000;
      "faults": cycle_limit = 1100000;
      "rebase": cycle_limit = 300000;
      default: cycle_limit = 60000;
    endcase

    case (test)
      "smoke": test_smoke();
      "workload": test_workload();
      "record": test_record();
      "faults": test_faults();
      "rebase": test_rebase();
      "state": test_state();
      default: check(1'b0, {"unknown test ", test});
    endcase

    repeat (20) @(negedge clk);
    check(!walk_active && !ckpt_req, "walk left open at the end");
    errors += u_tables.errors;
    $display("test %s: %0d cycles, %0d walks, %0d acks, %0d table reads, %0d table writes, %0d erases, %0d programs, %0d reads",
             test, cycle, walks, acks, u_tables.reads, u_tables.writes, erase_commands, program_commands, read_commands);
    if (errors == 0) begin
      $display("%0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
