module ftl_ctrl_tb;
  import ssr_pkg::*;

  localparam int FILL_CYCLES = 30;
  localparam int ERASE_CYCLES = 300;
  localparam int PROGRAM_CYCLES = 150;
  localparam int READ_CYCLES = 120;
  localparam int CYCLE_LIMIT = 4000000;
  localparam logic [27:0] UNMAPPED = 28'd0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // bench drive, changed on the falling edge
  logic             host_valid = 1'b0;
  logic [2:0]       host_op = 3'd0;
  logic [12:0]      host_lblock = 13'd0;
  logic [15:0]      host_count = 16'd0;
  logic             rsp_valid = 1'b0;
  logic [27:0]      rsp_data = 28'd0;
  logic             rsp_uncorr = 1'b0;
  logic             rsp_unformatted = 1'b0;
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
  logic [2:0]       state_load = 3'd0;
  logic [31:0]      load_word = 32'd0;
  logic             ckpt_clear = 1'b0;
  logic [2:0]       inj_valid = 3'd0;
  logic [2:0]       inj_word = 3'd0;
  logic [4:0]       inj_bit = 5'd0;

  // copy outputs
  logic             scan_out_c [3];
  logic             busy_c [3];
  logic             idle_c [3];
  logic             cmd_done_c [3];
  logic [3:0]       result_c [3];
  logic [15:0]      pages_done_c [3];
  logic [12:0]      fail_lblock_c [3];
  logic [3:0]       worst_errors_c [3];
  logic [12:0]      worst_lblock_c [3];
  logic [7:0]       erase_base_c [3];
  logic             tbl_valid_c [3];
  logic [1:0]       tbl_op_c [3];
  logic             tbl_table_c [3];
  logic [12:0]      tbl_index_c [3];
  logic [27:0]      tbl_data_c [3];
  logic [1:0]       ch_valid_c [3];
  logic [1:0][1:0]  ch_op_c [3];
  logic [1:0]       ch_slot_c [3];
  logic [1:0]       ch_die_c [3];
  logic [1:0][10:0] ch_block_c [3];
  logic [1:0][5:0]  ch_page_c [3];
  logic [1:0]       ch_play_c [3];
  logic [1:0]       ch_seq_c [3];
  logic [3:0]       slot_ack_c [3];
  logic             rec_go_c [3];
  logic [15:0]      rec_pages_c [3];
  logic             ckpt_req_c [3];
  logic [31:0]      state_word_c [3];

  for (genvar k = 0; k < 3; k++) begin : copy
    ftl_ctrl u_ftl (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (1'b0),
      .scan_in             (1'b0),
      .scan_out            (scan_out_c[k]),
      .host_valid          (host_valid),
      .host_op             (host_op),
      .host_lblock         (host_lblock),
      .host_count          (host_count),
      .busy                (busy_c[k]),
      .idle                (idle_c[k]),
      .cmd_done            (cmd_done_c[k]),
      .result              (result_c[k]),
      .pages_done          (pages_done_c[k]),
      .fail_lblock         (fail_lblock_c[k]),
      .worst_errors        (worst_errors_c[k]),
      .worst_lblock        (worst_lblock_c[k]),
      .erase_base          (erase_base_c[k]),
      .tbl_valid           (tbl_valid_c[k]),
      .tbl_op              (tbl_op_c[k]),
      .tbl_table           (tbl_table_c[k]),
      .tbl_index           (tbl_index_c[k]),
      .tbl_data            (tbl_data_c[k]),
      .tbl_rsp_valid       (rsp_valid),
      .tbl_rsp_data        (rsp_data),
      .tbl_rsp_corrected   (1'b0),
      .tbl_rsp_uncorr      (rsp_uncorr),
      .tbl_rsp_unformatted (rsp_unformatted),
      .ch_valid            (ch_valid_c[k]),
      .ch_op               (ch_op_c[k]),
      .ch_slot             (ch_slot_c[k]),
      .ch_die              (ch_die_c[k]),
      .ch_block            (ch_block_c[k]),
      .ch_page             (ch_page_c[k]),
      .ch_play             (ch_play_c[k]),
      .ch_seq              (ch_seq_c[k]),
      .slot_done           (slot_done),
      .slot_fail           (slot_fail),
      .slot_timeout        (slot_timeout),
      .slot_uncorr         (slot_uncorr),
      .slot_erased         (slot_erased),
      .slot_abort          (slot_abort),
      .slot_full           (slot_full),
      .slot_maxerr         (slot_maxerr),
      .slot_ack            (slot_ack_c[k]),
      .rec_go              (rec_go_c[k]),
      .rec_pages           (rec_pages_c[k]),
      .ckpt_req            (ckpt_req_c[k]),
      .hold                (hold),
      .state_sel           (state_sel),
      .state_word          (state_word_c[k]),
      .state_load          (state_load[k]),
      .load_word           (load_word),
      .ckpt_clear          (ckpt_clear),
      .inj_valid           (inj_valid[k]),
      .inj_word            (inj_word),
      .inj_bit             (inj_bit)
    );
  end

  // voted outputs
  `define MAJ(x) ((x``_c[0] & x``_c[1]) | (x``_c[1] & x``_c[2]) | (x``_c[0] & x``_c[2]))

  wire             busy_v = `MAJ(busy);
  wire             idle_v = `MAJ(idle);
  wire             cmd_done_v = `MAJ(cmd_done);
  wire [3:0]       result_v = `MAJ(result);
  wire [15:0]      pages_done_v = `MAJ(pages_done);
  wire [12:0]      fail_lblock_v = `MAJ(fail_lblock);
  wire [3:0]       worst_errors_v = `MAJ(worst_errors);
  wire [12:0]      worst_lblock_v = `MAJ(worst_lblock);
  wire [7:0]       erase_base_v = `MAJ(erase_base);
  wire             tbl_valid_v = `MAJ(tbl_valid);
  wire [1:0]       tbl_op_v = `MAJ(tbl_op);
  wire             tbl_table_v = `MAJ(tbl_table);
  wire [12:0]      tbl_index_v = `MAJ(tbl_index);
  wire [27:0]      tbl_data_v = `MAJ(tbl_data);
  wire [1:0]       ch_valid_v = `MAJ(ch_valid);
  wire [1:0][1:0]  ch_op_v = `MAJ(ch_op);
  wire [1:0]       ch_slot_v = `MAJ(ch_slot);
  wire [1:0]       ch_die_v = `MAJ(ch_die);
  wire [1:0][10:0] ch_block_v = `MAJ(ch_block);
  wire [1:0][5:0]  ch_page_v = `MAJ(ch_page);
  wire [1:0]       ch_play_v = `MAJ(ch_play);
  wire [1:0]       ch_seq_v = `MAJ(ch_seq);
  wire [3:0]       slot_ack_v = `MAJ(slot_ack);
  wire             rec_go_v = `MAJ(rec_go);
  wire [15:0]      rec_pages_v = `MAJ(rec_pages);
  wire             ckpt_req_v = `MAJ(ckpt_req);
  wire [31:0]      word_v = `MAJ(state_word);

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR: cycle limit reached");
      $fatal(1, "ftl_ctrl_tb: FAIL (cycle limit)");
    end
  end

  // output agreement between copies, counted by cycle
  int disagree [3];
  logic [176:0] outputs_c [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      outputs_c[k] = {busy_c[k], idle_c[k], cmd_done_c[k], result_c[k], pages_done_c[k], fail_lblock_c[k],
                      worst_errors_c[k], worst_lblock_c[k], erase_base_c[k], tbl_valid_c[k], tbl_op_c[k],
                      tbl_table_c[k], tbl_index_c[k], tbl_data_c[k], ch_valid_c[k], ch_op_c[k], ch_slot_c[k],
                      ch_die_c[k], ch_block_c[k], ch_page_c[k], ch_play_c[k], ch_seq_c[k], slot_ack_c[k],
                      rec_go_c[k], rec_pages_c[k], ckpt_req_c[k], scan_out_c[k]};
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 3; k++) begin
        if (outputs_c[k] != `MAJ(outputs)) begin
          disagree[k]++;
        end
      end
    end
  end

  // request and channel payloads are zero between their pulses
  always @(negedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 3; k++) begin
        check(tbl_valid_c[k] || {tbl_op_c[k], tbl_table_c[k], tbl_index_c[k], tbl_data_c[k]} == '0,
              $sformatf("copy %0d: table request payload without a request", k));
        for (int c = 0; c < 2; c++) begin
          check(ch_valid_c[k][c] || {ch_op_c[k][c], ch_slot_c[k][c], ch_die_c[k][c], ch_block_c[k][c],
                                      ch_page_c[k][c], ch_play_c[k][c], ch_seq_c[k][c]} == '0,
                $sformatf("copy %0d: channel %0d command payload without a command", k, c));
        end
      end
    end
  end

  // table stand-in with sparse entries, a read answers at E5
  logic [27:0] map_entry [8192];
  logic [13:0] state_entry [8192];
  bit          map_formatted [4096];
  bit          state_formatted [2048];
  bit          map_broken [4096];
  bit          state_broken [2048];
  int          table_timer = 0;
  logic [27:0] table_answer;
  bit          table_answer_uncorr;
  bit          table_answer_unformatted;
  int          table_reads = 0;
  int          table_writes = 0;
  int          rebase_words = 0;

  task automatic table_serve();
    int word;
    int first;
    logic [11:0] count;
    table_answer = 28'd0;
    table_answer_uncorr = 1'b0;
    table_answer_unformatted = 1'b0;
    table_timer = 4;
    if (tbl_table_v == TABLE_MAP) begin
      word = int'(tbl_index_v) / 2;
      table_answer_uncorr = map_broken[word];
      table_answer_unformatted = !map_formatted[word] && !map_broken[word];
    end else begin
      word = int'(tbl_index_v) / 4;
      table_answer_uncorr = state_broken[word];
      table_answer_unformatted = !state_formatted[word] && !state_broken[word];
    end
    case (tbl_op_v)
      TABLE_READ: begin
        table_reads++;
        if (tbl_table_v == TABLE_MAP) begin
          table_answer = map_entry[tbl_index_v];
        end else begin
          table_answer = {14'd0, state_entry[tbl_index_v]};
        end
        check(tbl_data_v == 28'd0, "read request carries data");
      end
      TABLE_WRITE: begin
        table_writes++;
        table_timer = 6;
        if (!table_answer_uncorr && !table_answer_unformatted) begin
          if (tbl_table_v == TABLE_MAP) begin
            map_entry[tbl_index_v] = tbl_data_v;
            check(tbl_data_v[19:13] == 7'd0, "map write with reserved bits set");
          end else begin
            state_entry[tbl_index_v] = tbl_data_v[13:0];
            check(tbl_data_v[27:14] == 14'd0, "state write wider than an entry");
          end
        end
        table_answer = tbl_data_v;
      end
      TABLE_REBASE: begin
        table_timer = 6;
        rebase_words++;
        check(tbl_table_v == TABLE_STATE && tbl_index_v[1:0] == 2'd0, "rebase index not a word start");
        check(int'(tbl_index_v) == 4 * (rebase_words - 1), "rebase words out of order");
        first = int'(tbl_index_v);
        if (state_formatted[word] && !state_broken[word]) begin
          for (int e = 0; e < 4; e++) begin
            if (state_entry[first + e][13:12] < 2'd2) begin
              count = state_entry[first + e][11:0];
              state_entry[first + e][11:0] = (count >= 12'd2048) ? count - 12'd2048 : 12'd0;
            end
          end
        end
      end
      default: begin
        table_timer = 40;
        table_answer_uncorr = 1'b0;
        table_answer_unformatted = 1'b0;
        for (int i = 0; i < 8192; i++) begin
          map_entry[i] = 28'd0;
          state_entry[i] = 14'd0;
        end
        for (int i = 0; i < 4096; i++) begin
          map_formatted[i] = 1'b1;
          map_broken[i] = 1'b0;
        end
        for (int i = 0; i < 2048; i++) begin
          state_formatted[i] = 1'b1;
          state_broken[i] = 1'b0;
        end
      end
    endcase
  endtask

  // voted lookups answered at E5, as the top asserts for the table engine
  lookup_latency : assert property (@(posedge clk) disable iff (!rst_n || ckpt_clear)
    $past(tbl_valid_v && tbl_op_v == TABLE_READ, 4) |-> rsp_valid);

  always @(negedge clk) begin
    rsp_valid = 1'b0;
    rsp_data = 28'd0;
    rsp_uncorr = 1'b0;
    rsp_unformatted = 1'b0;
    if (table_timer > 0) begin
      table_timer--;
      if (table_timer == 0) begin
        rsp_valid = 1'b1;
        rsp_data = table_answer;
        rsp_uncorr = table_answer_uncorr;
        rsp_unformatted = table_answer_unformatted;
      end
    end
    if (tbl_valid_v) begin
      check(table_timer == 0, "table request while one is outstanding");
      table_serve();
    end
  end

  // running command, as the channel checks see it
  logic [2:0]  command_op = 3'd0;
  int          command_lblock = 0;
  int          command_count = 0;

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

  // flash stand-in, next page to program in each block (127 when not erased)
  logic [6:0] flash_next [8192];

  typedef struct packed {
    logic [1:0]  op;
    logic [1:0]  slot;
    logic [12:0] pblock;
    logic [5:0]  page;
  } flash_command_t;

  flash_command_t channel_queue0 [$];
  flash_command_t channel_queue1 [$];
  flash_command_t channel_current [2];
  bit             channel_running [2];
  int             channel_timer [2];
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

  // record window
  bit             record_open = 1'b0;
  int             record_total = 0;
  int             fill_next = 0;
  int             fill_timer = 0;
  bit             slot_loaded [4];
  int             record_reset_page = -1;

  function automatic int expected_winner(input int channel);
    int best;
    int best_count;
    best = -1;
    best_count = 4096;
    for (int b = channel * 4096; b < channel * 4096 + 4096; b++) begin
      if (state_entry[b][13:12] == BLOCK_FREE && int'(state_entry[b][11:0]) < best_count) begin
        best = b;
        best_count = int'(state_entry[b][11:0]);
      end
    end
    return best;
  endfunction

  task automatic accept_command(input int channel);
    flash_command_t command;
    int slot;
    int page;
    int lblock;
    int lpage;
    logic [27:0] entry;
    slot = 2 * int'(ch_slot_v[channel]) + channel;
    command.op = ch_op_v[channel];
    command.slot = slot[1:0];
    command.pblock = {channel[0], ch_die_v[channel], ch_block_v[channel]};
    command.page = ch_page_v[channel];
    check(!slot_taken[slot], $sformatf("command on busy slot %0d", slot));
    slot_taken[slot] = 1'b1;
    case (command.op)
      CHANNEL_ERASE: begin
        erase_commands++;
        check(command_op == HOST_RECORD, "erase outside a record");
        check(slot_full[slot], "erase before the page is in its slot");
        check(int'(command.pblock) == expected_winner(channel),
              $sformatf("allocation took %0d, expected %0d", command.pblock, expected_winner(channel)));
        erase_block[slot] = int'(command.pblock);
      end
      CHANNEL_PROGRAM: begin
        program_commands++;
        page = program_next_page[channel];
        program_next_page[channel] += 2;
        check(slot_full[slot], "program of an empty slot");
        slot_full[slot] = 1'b0;
        check(slot == page % 4, $sformatf("page %0d programmed from slot %0d", page, slot));
        check(int'(command.page) == lpage_of(page), $sformatf("page %0d programmed as %0d", page, command.page));
        if (command.page == 6'd0) begin
          check(int'(command.pblock) == erase_block[slot], "first page not in the block just erased");
        end else begin
          check(int'(command.pblock) == program_block[channel], "page left its block");
        end
        program_block[channel] = int'(command.pblock);
      end
      CHANNEL_READ: begin
        read_commands++;
        page = read_next_page;
        read_next_page++;
        lblock = lblock_of(page);
        lpage = lpage_of(page);
        entry = map_entry[lblock];
        check(slot == page % 4, $sformatf("read of page %0d on slot %0d", page, slot));
        check(int'(command.page) == lpage, "read of the wrong page");
        check(command.pblock == entry[12:0], "read of the wrong block");
        check(ch_play_v[channel] == (command_op == HOST_PLAYBACK), "play flag");
        check(ch_seq_v[channel] == ((page + 2 < command_count) && (lpage != 63) && (lpage + 1 < int'(entry[26:20]))),
              $sformatf("seq flag of page %0d", page));
        if (seq_promised[channel]) begin
          check(int'(command.pblock) == seq_block[channel] && int'(command.page) == seq_page[channel] + 1,
                "sequential read promise broken");
        end
        seq_promised[channel] = ch_seq_v[channel];
        seq_block[channel] = int'(command.pblock);
        seq_page[channel] = int'(command.page);
      end
      default: begin
        check(1'b0, "unknown channel operation");
      end
    endcase
    if (channel == 0) begin
      channel_queue0.push_back(command);
    end else begin
      channel_queue1.push_back(command);
    end
  endtask

  // a channel runs its commands in order, so the flash rules are checked as each one starts
  task automatic begin_command(input int channel);
    flash_command_t command;
    command = channel_current[channel];
    if (command.op == CHANNEL_PROGRAM) begin
      check(flash_next[command.pblock] == {1'b0, command.page}, $sformatf("program out of order in block %0d", command.pblock));
    end else if (command.op == CHANNEL_READ) begin
      check(int'(command.page) < int'(flash_next[command.pblock]) && flash_next[command.pblock] != 7'd127,
            "read of a page never programmed");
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
        slot_loaded[slot] = 1'b0;
        flash_next[command.pblock] = {1'b0, command.page} + 7'd1;
        if (int'(command.pblock) == program_fail_block && int'(command.page) == program_fail_page) begin
          slot_fail[slot] = 1'b1;
        end else if (channel == abort_channel && int'(command.page) == abort_page) begin
          slot_abort[slot] = 1'b1;
        end
      end
      default: begin
        if (int'(command.pblock) == timeout_block && int'(command.page) == timeout_page) begin
          slot_timeout[slot] = 1'b1;
        end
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

  // channel and slot stand-in
  always @(negedge clk) begin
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
      if (slot_ack_v[s]) begin
        check(slot_done[s] && ack_delay[s] == 0, $sformatf("ack of slot %0d without a completion", s));
        ack_delay[s] = 1;
        slot_taken[s] = 1'b0;
      end
    end

    for (int c = 0; c < 2; c++) begin
      if (ch_valid_v[c]) begin
        accept_command(c);
      end
    end

    for (int c = 0; c < 2; c++) begin
      if (channel_running[c]) begin
        channel_timer[c]--;
        if (channel_timer[c] == 0) begin
          complete_command(c);
          channel_running[c] = 1'b0;
        end
      end else if (c == 0 && channel_queue0.size() > 0) begin
        channel_current[0] = channel_queue0.pop_front();
        channel_running[0] = 1'b1;
      end else if (c == 1 && channel_queue1.size() > 0) begin
        channel_current[1] = channel_queue1.pop_front();
        channel_running[1] = 1'b1;
      end
      if (channel_running[c] && channel_timer[c] <= 0) begin
        begin_command(c);
        case (channel_current[c].op)
          CHANNEL_ERASE: channel_timer[c] = ERASE_CYCLES;
          CHANNEL_PROGRAM: channel_timer[c] = PROGRAM_CYCLES;
          default: channel_timer[c] = READ_CYCLES;
        endcase
      end
    end

    // record fill in page order, one slot at a time
    if (rec_go_v) begin
      check(!record_open, "second record window");
      record_open = 1'b1;
      record_total = int'(rec_pages_v);
      fill_next = 0;
      fill_timer = 0;
      for (int s = 0; s < 4; s++) begin
        slot_full[s] = 1'b0;
        slot_loaded[s] = 1'b0;
      end
    end
    if (record_open && fill_next == record_reset_page && fill_timer == 0 && !slot_loaded[fill_next % 4]) begin
      slot_full[fill_next % 4] = 1'b1;
      slot_done[fill_next % 4] = 1'b1;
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
      end else if (!slot_loaded[fill_next % 4]) begin
        slot_loaded[fill_next % 4] = 1'b1;
        fill_timer = FILL_CYCLES;
      end
    end
  end

  // restore walk stand-in
  int walks = 0;
  int recoveries [3];
  bit walk_busy = 1'b0;
  bit inject_in_walk = 1'b0;

  // the upset and the refused command of the 300-page record, beside the record itself
  logic upset_armed = 1'b0;
  logic upset_done = 1'b0;

  initial begin
    wait (upset_armed);
    repeat (40000) @(negedge clk);
    inj_valid = 3'b010;
    inj_word = 3'd0;
    inj_bit = 5'd16;
    @(negedge clk);
    inj_valid = 3'd0;
    repeat (10) @(negedge clk);
    check(busy_v, "record ended early");
    send(HOST_ERASE, 10, 4);
    check(rec_pages_v == 16'd300, "command taken while busy");
    upset_done = 1'b1;
  end

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && ckpt_req_v && !walk_busy) begin
        bit differed [3];
        walk_busy = 1'b1;
        walks++;
        for (int k = 0; k < 3; k++) begin
          differed[k] = 1'b0;
        end
        hold = 1'b1;
        state_sel = 3'd0;
        @(negedge clk);
        if (inject_in_walk) begin
          inject_in_walk = 1'b0;
          inj_valid = 3'b001;
          inj_word = 3'd7;
          inj_bit = 5'd0;
          @(negedge clk);
          inj_valid = 3'd0;
        end
        for (int w = 0; w < 8; w++) begin
          state_sel = w[2:0];
          @(negedge clk);
          load_word = word_v;
          for (int k = 0; k < 3; k++) begin
            if (state_word_c[k] != word_v) begin
              state_load[k] = 1'b1;
              differed[k] = 1'b1;
            end
          end
          @(negedge clk);
          state_load = 3'd0;
        end
        for (int w = 0; w < 8; w++) begin
          state_sel = w[2:0];
          @(negedge clk);
          check(state_word_c[0] == state_word_c[1] && state_word_c[1] == state_word_c[2],
                $sformatf("copies differ in word %0d after the walk", w));
        end
        for (int k = 0; k < 3; k++) begin
          if (differed[k]) begin
            recoveries[k]++;
          end
        end
        ckpt_clear = 1'b1;
        @(negedge clk);
        ckpt_clear = 1'b0;
        hold = 1'b0;
        walk_busy = 1'b0;
      end
    end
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
    send(op, lblock, count);
  endtask

  task automatic wait_done(input string name, input logic [3:0] expected);
    int waited;
    waited = 0;
    while (!cmd_done_v) begin
      @(negedge clk);
      waited++;
      if (waited > 1500000) begin
        $fatal(1, "ftl_ctrl_tb: FAIL (%s never ended)", name);
      end
    end
    check(result_v == expected, $sformatf("%s: result %0d, expected %0d", name, result_v, expected));
    @(negedge clk);
    check(!busy_v, $sformatf("%s: still busy after cmd_done", name));
    record_open = 1'b0;
  endtask

  task automatic wait_idle(input string name);
    int waited;
    waited = 0;
    while (!idle_v) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        $fatal(1, "ftl_ctrl_tb: FAIL (%s never idle)", name);
      end
    end
    for (int s = 0; s < 4; s++) begin
      check(!slot_taken[s], $sformatf("%s: slot %0d outstanding at idle", name, s));
    end
    check(seq_promised[0] == 1'b0 && seq_promised[1] == 1'b0, $sformatf("%s: sequential read promised past the end", name));
  endtask

  task automatic run(input logic [2:0] op, input int lblock, input int count, input logic [3:0] expected, input string name);
    int started;
    started = cycle;
    start(op, lblock, count);
    wait_done(name, expected);
    wait_idle(name);
    $display("%-28s result %0d  pages %0d  %0d cycles", name, result_v, pages_done_v, cycle - started);
  endtask

  function automatic logic [27:0] mapped(input int pblock, input int pages);
    return {1'b1, 7'(pages), 7'd0, 13'(pblock)};
  endfunction

  function automatic logic [13:0] block_state(input logic [1:0] kind, input int count);
    return {kind, 12'(count)};
  endfunction

  initial begin
    for (int i = 0; i < 8192; i++) begin
      map_entry[i] = 28'd0;
      state_entry[i] = 14'd0;
      flash_next[i] = 7'd127;
    end
    for (int i = 0; i < 4096; i++) begin
      map_formatted[i] = 1'b0;
      map_broken[i] = 1'b0;
    end
    for (int i = 0; i < 2048; i++) begin
      state_formatted[i] = 1'b0;
      state_broken[i] = 1'b0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // reset values
    check(idle_v && !busy_v && result_v == 4'd0 && erase_base_v == 8'd0 && !ckpt_req_v, "reset: not idle");
    check(pages_done_v == 16'd0 && fail_lblock_v == 13'd0 && worst_errors_v == 4'd0, "reset: status not zero");
    check(scan_out_c[0] == 1'b0, "scan_out not tied low");

    // tables not formatted yet
    run(HOST_PLAYBACK, 0, 1, RESULT_UNFORMATTED, "playback before format");
    run(HOST_FORMAT, 0, 0, RESULT_OK, "format");
    check(map_formatted[100] && state_formatted[100], "format request not sent");

    // arguments
    run(HOST_RECORD, 3, 1, RESULT_BAD_ARGUMENT, "record, odd block");
    run(HOST_RECORD, 0, 0, RESULT_BAD_ARGUMENT, "record, no pages");
    run(HOST_PLAYBACK, 8190, 129, RESULT_BAD_ARGUMENT, "playback past block 8191");
    run(HOST_PLAYBACK, 8190, 128, RESULT_NOT_MAPPED, "playback of the last blocks");
    run(HOST_ERASE, 8000, 193, RESULT_BAD_ARGUMENT, "erase past block 8191");
    run(HOST_ERASE, 8000, 192, RESULT_OK, "erase to block 8191");
    run(3'd6, 0, 1, RESULT_BAD_ARGUMENT, "unknown opcode");
    check(table_reads > 0, "no lookups seen");

    // channel 0 preset with blocks 300 and 700 lowest, 0 bad and 1 used
    for (int b = 0; b < 4096; b++) begin
      state_entry[b] = block_state(BLOCK_FREE, 5);
    end
    state_entry[0] = block_state(BLOCK_BAD, 0);
    state_entry[1] = block_state(BLOCK_USED, 0);
    state_entry[300] = block_state(BLOCK_FREE, 3);
    state_entry[700] = block_state(BLOCK_FREE, 3);
    erase_fail_block = 700;

    // record with an upset in copy 1 and a refused command while busy
    upset_armed = 1'b1;
    run(HOST_RECORD, 10, 300, RESULT_OK, "record 300 pages");
    wait (upset_done);
    check(pages_done_v == 16'd300, "record: pages_done");
    check(map_entry[10] == mapped(300, 64), "record: map of block 10");
    check(map_entry[11] == mapped(4096, 64), "record: map of block 11");
    check(map_entry[12] == mapped(2, 64), "record: map of block 12");
    check(map_entry[13] == mapped(4097, 64), "record: map of block 13");
    check(map_entry[14] == mapped(3, 22), "record: map of block 14");
    check(map_entry[15] == mapped(4098, 22), "record: map of block 15");
    check(state_entry[300] == block_state(BLOCK_USED, 4), "record: state of block 300");
    check(state_entry[700] == block_state(BLOCK_BAD, 3), "record: failed erase not marked bad");
    check(state_entry[2] == block_state(BLOCK_USED, 6), "record: state of block 2");
    check(state_entry[4096] == block_state(BLOCK_USED, 1), "record: state of block 4096");
    check(erase_commands == 7 && program_commands == 300, "record: flash command count");
    check(recoveries[1] == 1, "upset in copy 1 not restored once");
    erase_fail_block = -1;

    // playback and scrub of the recording
    run(HOST_PLAYBACK, 10, 300, RESULT_OK, "playback 300 pages");
    check(pages_done_v == 16'd300 && read_commands == 300, "playback: page count");

    // upset of an output register between commands, restored at the next walk
    inj_valid = 3'b100;
    inj_word = 3'd1;
    inj_bit = 5'd16;
    @(negedge clk);
    inj_valid = 3'd0;
    @(negedge clk);
    check(result_c[2] != result_c[0] && result_v == RESULT_OK, "output upset not seen or not outvoted");

    maxerr_pattern = 1'b1;
    maxerr_block = 4097;
    maxerr_page = 17;
    maxerr_value = 7;
    uncorr_block = 2;
    uncorr_page = 40;
    inject_in_walk = 1'b1;
    run(HOST_SCRUB, 10, 300, RESULT_UNCORRECTABLE, "scrub, one uncorrectable");
    check(pages_done_v == 16'd300, "scrub: pages_done");
    check(worst_errors_v == 4'd7 && worst_lblock_v == 13'd13, "scrub: worst sector");
    check(recoveries[2] == 1 && recoveries[0] == 1, "output upset or walk upset not restored");
    maxerr_pattern = 1'b0;
    maxerr_block = -1;
    uncorr_block = -1;

    // read faults
    timeout_block = 4097;
    timeout_page = 0;
    run(HOST_PLAYBACK, 10, 130, RESULT_TIMEOUT, "playback, die timeout");
    check(fail_lblock_v == 13'd13, "timeout: fail_lblock");
    timeout_block = -1;
    run(HOST_PLAYBACK, 14, 60, RESULT_NOT_MAPPED, "playback past pages written");
    check(pages_done_v == 16'd44, "not mapped: pages_done");
    check(worst_errors_v == 4'd7, "playback cleared the scrub result");

    // program failure
    program_fail_block = 4099;
    program_fail_page = 2;
    run(HOST_RECORD, 20, 10, RESULT_PROGRAM_FAIL, "record, program fail");
    check(fail_lblock_v == 13'd21, "program fail: fail_lblock");
    check(state_entry[4099] == block_state(BLOCK_BAD, 1), "program fail: block not bad");
    check(map_entry[21] == UNMAPPED, "program fail: map entry still valid");
    check(map_entry[20][27] && map_entry[20][12:0] == 13'd4, "program fail: channel 0 block");
    program_fail_block = -1;

    // erase of logical blocks
    run(HOST_ERASE, 10, 4, RESULT_OK, "erase 4 blocks");
    check(map_entry[10] == UNMAPPED && map_entry[13] == UNMAPPED && map_entry[14] != UNMAPPED, "erase: map entries");
    check(state_entry[300] == block_state(BLOCK_FREE, 4) && state_entry[4097] == block_state(BLOCK_FREE, 1),
          "erase: counts not kept");

    // recording over mapped blocks frees the old ones first
    run(HOST_RECORD, 14, 2, RESULT_OK, "record over mapped blocks");
    check(map_entry[14] == mapped(300, 1) && map_entry[15] == mapped(4100, 1), "rerecord: new blocks");
    check(state_entry[3] == block_state(BLOCK_FREE, 6) && state_entry[4098] == block_state(BLOCK_FREE, 1),
          "rerecord: old blocks not freed");

    // abort reported by a slot
    abort_channel = 1;
    abort_page = 3;
    run(HOST_RECORD, 30, 20, RESULT_ABORTED, "record, slot aborted");
    abort_channel = -1;

    // record path reset while a slot fills
    record_reset_page = 9;
    run(HOST_RECORD, 70, 40, RESULT_ABORTED, "record, record path reset");
    check(record_reset_page == -1, "record path reset not reached");

    // rebase after an allocation reaches 4032, with a command waiting behind it
    for (int b = 4096; b < 8192; b++) begin
      if (state_entry[b][13:12] == BLOCK_FREE) begin
        state_entry[b] = block_state(BLOCK_FREE, 4031);
      end
    end
    state_entry[8000] = block_state(BLOCK_BAD, 3000);
    state_entry[8001] = block_state(BLOCK_USED, 2100);
    // a block marked bad early must not hold the base back
    state_entry[7] = block_state(BLOCK_BAD, 3);
    rebase_words = 0;
    start(HOST_RECORD, 40, 2);
    wait_done("record into a worn channel", RESULT_OK);
    check(map_entry[41] == mapped(4096, 1), "worn channel: allocation");
    begin
      int waited;
      waited = 0;
      repeat (20) @(negedge clk);
      check(!idle_v && !busy_v, "rebase: idle before the rebase");
      start(HOST_PLAYBACK, 40, 2);
      check(busy_v, "rebase: command not taken");
      while (!cmd_done_v) begin
        @(negedge clk);
        waited++;
      end
      check(rebase_words == 2048 && result_v == RESULT_OK, "rebase: words or playback result");
      $display("%-28s %0d words, command waited %0d cycles", "rebase", rebase_words, waited);
      wait_idle("playback after rebase");
    end
    check(erase_base_v == 8'd1, "rebase: erase_base");
    check(state_entry[4096] == block_state(BLOCK_USED, 1984), "rebase: allocated block");
    check(state_entry[5000] == block_state(BLOCK_FREE, 1983), "rebase: free block");
    check(state_entry[8000] == block_state(BLOCK_BAD, 3000), "rebase: bad block changed");
    check(state_entry[7] == block_state(BLOCK_BAD, 3), "rebase: early bad block changed");
    check(state_entry[8001] == block_state(BLOCK_USED, 52), "rebase: used block");
    check(state_entry[100] == block_state(BLOCK_FREE, 0), "rebase: low count not stopped at 0");

    // table word errors
    map_broken[25] = 1'b1;
    run(HOST_PLAYBACK, 50, 1, RESULT_TABLE_ERROR, "playback, broken map word");
    map_broken[25] = 1'b0;

    // die 0 of both channels used up, so each allocation takes a die 1 block
    for (int b = 0; b < 8192; b++) begin
      if (b % 4096 < 2048 && state_entry[b][13:12] == BLOCK_FREE) begin
        state_entry[b] = block_state(BLOCK_USED, 0);
      end
    end
    run(HOST_RECORD, 200, 2, RESULT_OK, "record on die 1");
    check(map_entry[200][27] && map_entry[200][12:11] == 2'b01, $sformatf("record on die 1: map entry %07h", map_entry[200]));
    check(map_entry[201][27] && map_entry[201][12:11] == 2'b11, $sformatf("record on die 1: map entry %07h", map_entry[201]));

    // no free block on channel 0
    for (int b = 0; b < 4096; b++) begin
      if (state_entry[b][13:12] == BLOCK_FREE) begin
        state_entry[b] = block_state(BLOCK_BAD, 0);
      end
    end
    run(HOST_RECORD, 60, 1, RESULT_NO_FREE, "record, no free block");

    $display("walks %0d, recoveries %0d %0d %0d, output disagreement cycles %0d %0d %0d",
             walks, recoveries[0], recoveries[1], recoveries[2], disagree[0], disagree[1], disagree[2]);
    $display("lookups %0d, table writes %0d, erases %0d, programs %0d, reads %0d",
             table_reads, table_writes, erase_commands, program_commands, read_commands);
    if (errors == 0) begin
      $display("ftl_ctrl_tb: %0d checks", checks);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d of %0d checks", errors, checks);
      $fatal(1, "ftl_ctrl_tb: %0d of %0d checks failed", errors, checks);
    end
  end

endmodule
