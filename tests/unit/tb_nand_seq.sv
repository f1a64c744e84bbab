`timescale 1ns/1ps

module tb_nand_seq;

  import ssr_pkg::*;

  localparam logic [103:0] GENERATOR = 104'h15f914e07b0c138741c5c4fb23;
  localparam int PAGE_BYTES = 4201;
  localparam longint CACHE_TARGET = 2 * PAGE_BYTES + 300;

  typedef struct {
    logic slot;
    logic [1:0] op;
    logic fail;
    logic timeout;
    logic erased;
    longint cycle;
  } event_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] srst = 2'b00;
  logic test_mode = 1'b0;
  logic [31:0] timeout_cycles = 32'h0020_0000;
  longint cycle = 0;
  int errors = 0;

  logic [1:0] cmd_valid = '0;
  logic [1:0][1:0] cmd_op = '0;
  logic [1:0] cmd_slot = '0;
  logic [1:0] cmd_die = '0;
  logic [1:0][10:0] cmd_block = '0;
  logic [1:0][5:0] cmd_page = '0;
  logic [1:0] cmd_seq = '0;

  logic [1:0] evt_valid;
  logic [1:0] evt_slot;
  logic [1:0][1:0] evt_op;
  logic [1:0] evt_fail;
  logic [1:0] evt_timeout;
  logic [1:0] evt_erased;
  logic [1:0] tx_start;
  logic [1:0] tx_slot;
  logic [1:0] tx_valid;
  logic [1:0][7:0] tx_byte;
  logic [1:0] tx_take;
  logic [1:0] rx_valid;
  logic [1:0][7:0] rx_byte;
  logic [1:0] rx_slot;
  logic [1:0] rx_data;
  logic [1:0][11:0] rx_addr;
  logic [1:0] rx_first;
  logic [1:0] rx_last;
  logic [1:0][2:0] rx_sector;

  logic [1:0] enc_ready;
  logic [1:0] enc_valid;
  logic [1:0] enc_first;
  logic [1:0] enc_shift;
  logic [1:0][7:0] enc_byte;
  logic [7:0] enc_parity;

  logic [1:0] we_n;
  logic [1:0] re_n;
  logic [1:0] cle;
  logic [1:0] ale;
  logic [1:0] wp_n;
  logic [1:0][1:0] ce_n;
  logic [1:0][7:0] dq_out;
  logic [1:0][7:0] dq_oe;
  logic [1:0][7:0] dq_in;
  logic [1:0][7:0] dq_flash;
  logic [1:0] dq_flash_oe;
  logic [1:0] rb_n;

  // stimulus and capture per channel
  logic [7:0] tx_page [2][PAGE_DATA_BYTES];
  logic [7:0] next_page [2][2][PAGE_DATA_BYTES];
  int tx_index [2] = '{0, 0};
  bit tx_active [2] = '{0, 0};
  bit tx_gaps = 1'b0;
  logic [7:0] rx_page [2][PAGE_BYTES];
  int rx_count [2] = '{0, 0};
  event_t events [2][$];
  int tx_starts [2] = '{0, 0};
  longint tx_start_cycle [2] = '{0, 0};
  longint tx_lead_min = 1000;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  bch_enc u_enc (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_ready (enc_ready),
    .in_valid (enc_valid),
    .in_first (enc_first),
    .in_shift (enc_shift),
    .in_byte  (enc_byte),
    .parity   (enc_parity)
  );

  for (genvar c = 0; c < 2; c++) begin : g_channel
    nand_seq u_seq (
      .clk            (clk),
      .rst_n          (rst_n),
      .srst           (srst[c]),
      .test_mode      (test_mode),
      .timeout_cycles (timeout_cycles),
      .cmd_valid      (cmd_valid[c]),
      .cmd_op         (cmd_op[c]),
      .cmd_slot       (cmd_slot[c]),
      .cmd_die        (cmd_die[c]),
      .cmd_block      (cmd_block[c]),
      .cmd_page       (cmd_page[c]),
      .cmd_play       (1'b0),
      .cmd_seq        (cmd_seq[c]),
      .evt_valid      (evt_valid[c]),
      .evt_slot       (evt_slot[c]),
      .evt_op         (evt_op[c]),
      .evt_fail       (evt_fail[c]),
      .evt_timeout    (evt_timeout[c]),
      .evt_erased     (evt_erased[c]),
      .tx_start       (tx_start[c]),
      .tx_slot        (tx_slot[c]),
      .tx_valid       (tx_valid[c]),
      .tx_byte        (tx_byte[c]),
      .tx_take        (tx_take[c]),
      .rx_valid       (rx_valid[c]),
      .rx_byte        (rx_byte[c]),
      .rx_slot        (rx_slot[c]),
      .rx_data        (rx_data[c]),
      .rx_addr        (rx_addr[c]),
      .rx_first       (rx_first[c]),
      .rx_last        (rx_last[c]),
      .rx_sector      (rx_sector[c]),
      .enc_ready      (enc_ready[c]),
      .enc_valid      (enc_valid[c]),
      .enc_first      (enc_first[c]),
      .enc_shift      (enc_shift[c]),
      .enc_byte       (enc_byte[c]),
      .enc_parity     (enc_parity),
      .we_n           (we_n[c]),
      .re_n           (re_n[c]),
      .cle            (cle[c]),
      .ale            (ale[c]),
      .wp_n           (wp_n[c]),
      .ce_n           (ce_n[c]),
      .dq_out         (dq_out[c]),
      .dq_oe          (dq_oe[c]),
      .dq_in          (dq_in[c]),
      .rb_n           (rb_n[c])
    );

    nand_responder u_flash (
      .we_n        (we_n[c]),
      .re_n        (re_n[c]),
      .cle         (cle[c]),
      .ale         (ale[c]),
      .wp_n        (wp_n[c]),
      .ce_n        (ce_n[c]),
      .dq_host     (dq_out[c]),
      .dq_host_oe  (dq_oe[c][0]),
      .dq_flash    (dq_flash[c]),
      .dq_flash_oe (dq_flash_oe[c]),
      .rb_n        (rb_n[c])
    );

    assign dq_in[c] = dq_oe[c][0] ? dq_out[c] : (dq_flash_oe[c] ? dq_flash[c] : 8'h3c);

    // program byte source, optionally with gaps
    always_comb begin
      tx_valid[c] = tx_active[c] && tx_index[c] < PAGE_DATA_BYTES && !(tx_gaps && cycle % 7 == 3);
      tx_byte[c] = tx_valid[c] ? tx_page[c][tx_index[c]] : 8'hxx;
    end

    always @(posedge clk) begin
      if (tx_start[c]) begin
        tx_page[c] <= next_page[c][tx_slot[c]];
        tx_active[c] <= 1'b1;
        tx_index[c] <= 0;
        tx_starts[c] <= tx_starts[c] + 1;
        tx_start_cycle[c] <= cycle;
      end else if (tx_valid[c] && tx_take[c]) begin
        if (tx_index[c] == 0 && cycle - tx_start_cycle[c] < tx_lead_min) tx_lead_min = cycle - tx_start_cycle[c];
        tx_index[c] <= tx_index[c] + 1;
      end
    end

    // read sink with tag checks
    always @(posedge clk) begin
      if (rx_valid[c]) begin
        automatic int n = rx_count[c];
        automatic int sector = n / SECTOR_BYTES;
        automatic int offset = n % SECTOR_BYTES;
        if (n >= PAGE_BYTES - 1) begin
          check(0, $sformatf("channel %0d: rx byte beyond the page", c));
        end else begin
          check(rx_sector[c] == 3'(sector), $sformatf("channel %0d byte %0d: rx_sector %0d", c, n, rx_sector[c]));
          check(rx_first[c] == (offset == 0), $sformatf("channel %0d byte %0d: rx_first", c, n));
          check(rx_last[c] == (offset == SECTOR_BYTES - 1), $sformatf("channel %0d byte %0d: rx_last", c, n));
          check(rx_data[c] == (offset < SECTOR_DATA_BYTES), $sformatf("channel %0d byte %0d: rx_data", c, n));
          if (offset < SECTOR_DATA_BYTES) begin
            check(rx_addr[c] == 12'(sector * SECTOR_DATA_BYTES + offset), $sformatf("channel %0d byte %0d: rx_addr", c, n));
          end
          rx_page[c][n] = rx_byte[c];
        end
        rx_count[c]++;
      end
      if (evt_valid[c]) begin
        events[c].push_back('{evt_slot[c], evt_op[c], evt_fail[c], evt_timeout[c], evt_erased[c], cycle});
      end
    end

    // pads in test mode
    always @(posedge clk) begin
      if (test_mode) begin
        check(ce_n[c] == 2'b11 && wp_n[c] == 1'b0 && dq_oe[c] == 8'h00, $sformatf("channel %0d: pads not safe in test mode", c));
      end
    end
  end

  function automatic void check(bit ok, string text);
    if (!ok) begin
      errors++;
      $display("%0t ns ERROR %s", $realtime, text);
    end
  endfunction

  // reference data and parity
  function automatic void fill_page(int channel, int slot, int seed);
    int unsigned state = 32'h9e37_79b9 ^ seed;
    for (int i = 0; i < PAGE_DATA_BYTES; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      next_page[channel][slot][i] = state[7:0];
    end
  endfunction

  function automatic logic [103:0] serial_parity(int channel, int slot, int sector);
    logic [103:0] remainder = '0;
    for (int i = 0; i < SECTOR_DATA_BYTES; i++) begin
      logic [7:0] value = next_page[channel][slot][sector * SECTOR_DATA_BYTES + i];
      for (int b = 7; b >= 0; b--) begin
        logic feedback = remainder[103] ^ value[b];
        remainder = {remainder[102:0], 1'b0};
        if (feedback) remainder = remainder ^ GENERATOR;
      end
    end
    return remainder;
  endfunction

  function automatic logic [7:0] image_byte(int channel, int slot, int column);
    int sector = column / SECTOR_BYTES;
    int offset = column % SECTOR_BYTES;
    logic [103:0] parity;
    if (column == MARKER_COLUMN) return 8'h00;
    if (offset < SECTOR_DATA_BYTES) return ~next_page[channel][slot][sector * SECTOR_DATA_BYTES + offset];
    parity = serial_parity(channel, slot, sector);
    return ~parity[103 - 8 * (offset - SECTOR_DATA_BYTES) -: 8];
  endfunction

  // commands and events
  task automatic issue(int channel, logic [1:0] op, logic slot, logic die, int block, int page, logic seq);
    @(negedge clk);
    cmd_valid[channel] = 1'b1;
    cmd_op[channel] = op;
    cmd_slot[channel] = slot;
    cmd_die[channel] = die;
    cmd_block[channel] = 11'(block);
    cmd_page[channel] = 6'(page);
    cmd_seq[channel] = seq;
    @(negedge clk);
    cmd_valid[channel] = 1'b0;
  endtask

  task automatic wait_event(int channel, output event_t found, input longint limit = 2_000_000);
    longint start = cycle;
    while (events[channel].size() == 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        check(0, $sformatf("channel %0d: no event", channel));
        found = '{0, 0, 0, 0, 0, 0};
        return;
      end
    end
    found = events[channel].pop_front();
  endtask

  task automatic expect_event(int channel, logic slot, logic [1:0] op, logic fail, logic timeout, logic erased);
    event_t e;
    wait_event(channel, e);
    check(e.slot == slot && e.op == op && e.fail == fail && e.timeout == timeout && e.erased == erased,
          $sformatf("channel %0d: event slot %0d op %0d fail %0d timeout %0d erased %0d", channel, e.slot, e.op, e.fail, e.timeout, e.erased));
  endtask

  function automatic int row_of(int block, int page);
    return (block << 6) | page;
  endfunction

  function automatic void check_stored(int channel, int die, int block, int page, int slot);
    int bad = 0;
    for (int i = 0; i < PAGE_BYTES; i++) begin
      logic [7:0] got;
      if (channel == 0) got = g_channel[0].u_flash.stored(die, row_of(block, page), i);
      else got = g_channel[1].u_flash.stored(die, row_of(block, page), i);
      if (got != image_byte(channel, slot, i)) begin
        if (bad < 4) $display("  column %0d: stored %02h, expected %02h", i, got, image_byte(channel, slot, i));
        bad++;
      end
    end
    check(bad == 0, $sformatf("channel %0d: %0d programmed bytes differ", channel, bad));
  endfunction

  function automatic void check_read(int channel, int slot, bit erased_page);
    int bad = 0;
    check(rx_count[channel] == PAGE_BYTES - 1, $sformatf("channel %0d: %0d bytes read", channel, rx_count[channel]));
    for (int i = 0; i < PAGE_BYTES - 1; i++) begin
      logic [7:0] want = erased_page ? 8'h00 : ~image_byte(channel, slot, i);
      if (rx_page[channel][i] != want) begin
        if (bad < 4) $display("  column %0d: read %02h, expected %02h", i, rx_page[channel][i], want);
        bad++;
      end
    end
    check(bad == 0, $sformatf("channel %0d: %0d read bytes differ", channel, bad));
  endfunction

  function automatic void clear_read();
    rx_count[0] = 0;
    rx_count[1] = 0;
  endfunction

  function automatic int count_commands(int channel, logic [7:0] value);
    int n = 0;
    logic [7:0] list [$];
    if (channel == 0) list = g_channel[0].u_flash.commands;
    else list = g_channel[1].u_flash.commands;
    foreach (list[i]) if (list[i] == value) n++;
    return n;
  endfunction

  function automatic string command_trace(int channel);
    string text = "";
    logic [7:0] list [$];
    if (channel == 0) list = g_channel[0].u_flash.commands;
    else list = g_channel[1].u_flash.commands;
    foreach (list[i]) if (list[i] != 8'h70) text = {text, $sformatf(" %02h", list[i])};
    return text;
  endfunction

  function automatic void clear_commands();
    g_channel[0].u_flash.commands.delete();
    g_channel[1].u_flash.commands.delete();
  endfunction

  // parity dump for the model comparison
  function automatic void dump_sectors(int fd, int channel, int slot);
    for (int s = 0; s < SECTORS_PER_PAGE; s++) begin
      logic [103:0] parity = serial_parity(channel, slot, s);
      for (int i = 0; i < SECTOR_DATA_BYTES; i++) $fwrite(fd, "%02h", next_page[channel][slot][s * SECTOR_DATA_BYTES + i]);
      $fwrite(fd, " ");
      for (int k = 0; k < SECTOR_PARITY_BYTES; k++) begin
        logic [7:0] stored;
        if (channel == 0) stored = g_channel[0].u_flash.stored(0, row_of(5, 0), s * SECTOR_BYTES + SECTOR_DATA_BYTES + k);
        else stored = g_channel[1].u_flash.stored(1, row_of(6, 0), s * SECTOR_BYTES + SECTOR_DATA_BYTES + k);
        $fwrite(fd, "%02h", ~stored);
      end
      $fwrite(fd, "\n");
    end
  endfunction

  initial begin
    event_t e;
    string dump_path;
    int fd;
    longint start;
    longint previous;

    #(23);
    rst_n = 1'b1;

    // power-up reset of both dies
    repeat (800) @(negedge clk);
    check(g_channel[0].u_flash.resets == 1 && g_channel[1].u_flash.resets == 1, "power-up reset not seen");
    check(events[0].size() == 0 && events[1].size() == 0, "event after power-up reset");

    $display("both channels program at once");
    fill_page(0, 0, 11);
    fill_page(1, 1, 22);
    tx_gaps = 1'b1;
    issue(0, CHANNEL_PROGRAM, 0, 0, 5, 0, 0);
    issue(1, CHANNEL_PROGRAM, 1, 1, 6, 0, 0);
    expect_event(0, 0, CHANNEL_PROGRAM, 0, 0, 0);
    expect_event(1, 1, CHANNEL_PROGRAM, 0, 0, 0);
    tx_gaps = 1'b0;
    check(tx_starts[0] == 1 && tx_starts[1] == 1, "tx_start count");
    check_stored(0, 0, 5, 0, 0);
    check_stored(1, 1, 6, 0, 1);
    if ($value$plusargs("dump=%s", dump_path)) begin
      fd = $fopen(dump_path, "w");
      dump_sectors(fd, 0, 0);
      dump_sectors(fd, 1, 1);
      $fclose(fd);
    end

    $display("read back");
    clear_read();
    issue(0, CHANNEL_READ, 1, 0, 5, 0, 0);
    issue(1, CHANNEL_READ, 0, 1, 6, 0, 0);
    expect_event(0, 1, CHANNEL_READ, 0, 0, 0);
    expect_event(1, 0, CHANNEL_READ, 0, 0, 0);
    check_read(0, 0, 0);
    check_read(1, 1, 0);

    $display("erased page and marker threshold");
    clear_read();
    issue(0, CHANNEL_READ, 0, 1, 100, 7, 0);
    expect_event(0, 0, CHANNEL_READ, 0, 0, 1);
    check_read(0, 0, 1);
    g_channel[0].u_flash.memory[g_channel[0].u_flash.key(0, row_of(5, 0), MARKER_COLUMN)] = 8'b1011_0001;
    clear_read();
    issue(0, CHANNEL_READ, 0, 0, 5, 0, 0);
    expect_event(0, 0, CHANNEL_READ, 0, 0, 0);
    g_channel[0].u_flash.memory[g_channel[0].u_flash.key(0, row_of(5, 0), MARKER_COLUMN)] = 8'b1011_0011;
    clear_read();
    issue(0, CHANNEL_READ, 0, 0, 5, 0, 0);
    expect_event(0, 0, CHANNEL_READ, 0, 0, 1);
    g_channel[0].u_flash.memory[g_channel[0].u_flash.key(0, row_of(5, 0), MARKER_COLUMN)] = 8'h00;

    $display("cache read of four pages");
    for (int p = 0; p < 4; p++) begin
      fill_page(1, p % 2, 100 + p);
      issue(1, CHANNEL_PROGRAM, 1'(p % 2), 0, 9, p, 0);
      expect_event(1, 1'(p % 2), CHANNEL_PROGRAM, 0, 0, 0);
      check_stored(1, 0, 9, p, p % 2);
    end
    clear_commands();
    issue(1, CHANNEL_READ, 0, 0, 9, 0, 1);
    issue(1, CHANNEL_READ, 1, 0, 9, 1, 1);
    previous = 0;
    for (int p = 0; p < 4; p++) begin
      wait_event(1, e);
      check(e.slot == 1'(p % 2) && e.op == CHANNEL_READ && !e.fail && !e.timeout && !e.erased, $sformatf("cache page %0d event", p));
      fill_page(1, p % 2, 100 + p);
      check_read(1, p % 2, 0);
      clear_read();
      if (p >= 1) begin
        $display("  page %0d: %0d cycles since the previous page", p, e.cycle - previous);
        check(e.cycle - previous <= CACHE_TARGET, "cache read slower than its target");
      end
      previous = e.cycle;
      if (p + 2 < 4) issue(1, CHANNEL_READ, 1'(p % 2), 0, 9, p + 2, p + 2 < 3);
    end
    $display("  commands:%s", command_trace(1));
    check(command_trace(1) == " 00 30 31 31 31 3f", "cache read command order");

    $display("open cache closed by a program");
    clear_commands();
    fill_page(1, 1, 200);
    issue(1, CHANNEL_READ, 0, 0, 9, 0, 1);
    issue(1, CHANNEL_PROGRAM, 1, 1, 6, 1, 0);
    expect_event(1, 0, CHANNEL_READ, 0, 0, 0);
    fill_page(1, 0, 100);
    check_read(1, 0, 0);
    clear_read();
    expect_event(1, 1, CHANNEL_PROGRAM, 0, 0, 0);
    $display("  commands:%s", command_trace(1));
    check(command_trace(1) == " 00 30 31 3f 80 10", "cache end before a program");
    check_stored(1, 1, 6, 1, 1);

    $display("open cache closed by a read of another page");
    clear_commands();
    issue(1, CHANNEL_READ, 0, 0, 9, 1, 1);
    expect_event(1, 0, CHANNEL_READ, 0, 0, 0);
    clear_read();
    issue(1, CHANNEL_READ, 1, 0, 9, 0, 0);
    expect_event(1, 1, CHANNEL_READ, 0, 0, 0);
    fill_page(1, 1, 100);
    check_read(1, 1, 0);
    clear_read();
    check(command_trace(1) == " 00 30 31 3f 00 30", "cache end before an unrelated read");

    $display("erase and program status");
    g_channel[0].u_flash.erase_fail[g_channel[0].u_flash.key(1, 40, 0)] = 1'b1;
    g_channel[0].u_flash.program_fail[g_channel[0].u_flash.key(0, 41, 0)] = 1'b1;
    issue(0, CHANNEL_ERASE, 1, 1, 40, 0, 0);
    issue(0, CHANNEL_ERASE, 0, 0, 5, 0, 0);
    expect_event(0, 1, CHANNEL_ERASE, 1, 0, 0);
    expect_event(0, 0, CHANNEL_ERASE, 0, 0, 0);
    issue(0, CHANNEL_PROGRAM, 1, 0, 41, 3, 0);
    expect_event(0, 1, CHANNEL_PROGRAM, 1, 0, 0);
    clear_read();
    issue(0, CHANNEL_READ, 0, 0, 5, 0, 0);
    expect_event(0, 0, CHANNEL_READ, 0, 0, 1);
    check_read(0, 0, 1);

    $display("timeout");
    timeout_cycles = 32'd3000;
    g_channel[0].u_flash.stuck = 1'b1;
    issue(0, CHANNEL_ERASE, 0, 0, 7, 0, 0);
    start = cycle;
    expect_event(0, 0, CHANNEL_ERASE, 0, 1, 0);
    check(cycle - start < 3100, "timeout late");
    @(negedge clk);
    check(ce_n[0] == 2'b11, "CE# low after a timeout");
    g_channel[0].u_flash.stuck = 1'b0;
    timeout_cycles = 32'h0020_0000;
    issue(0, CHANNEL_ERASE, 1, 0, 7, 0, 0);
    expect_event(0, 1, CHANNEL_ERASE, 0, 0, 0);

    $display("soft reset during a read with a second command queued");
    clear_read();
    clear_commands();
    issue(1, CHANNEL_READ, 0, 0, 9, 2, 1);
    issue(1, CHANNEL_READ, 1, 0, 9, 3, 0);
    while (rx_count[1] < 1000) @(negedge clk);
    srst[1] = 1'b1;
    @(negedge clk);
    check(re_n[1] && we_n[1], "channel 1 strobes not high after soft reset");
    @(negedge clk);
    check(ce_n[1] == 2'b11 && re_n[1] && we_n[1] && dq_oe[1] == 8'h00, "channel 1 bus not idle after soft reset");
    srst[1] = 1'b0;
    clear_read();
    issue(1, CHANNEL_READ, 1, 0, 9, 0, 0);
    expect_event(1, 1, CHANNEL_READ, 0, 0, 0);
    fill_page(1, 1, 100);
    check_read(1, 1, 0);
    repeat (20000) @(negedge clk);
    check(events[1].size() == 0, "event from a command cleared by soft reset");
    $display("  commands:%s", command_trace(1));
    check(command_trace(1) == " 00 30 31 3f 00 30", "cache end after a soft reset");

    $display("soft reset during program data, then a command in the next cycle");
    fill_page(0, 0, 300);
    issue(0, CHANNEL_PROGRAM, 0, 0, 12, 0, 0);
    while (tx_index[0] < 700) @(negedge clk);
    srst[0] = 1'b1;
    @(negedge clk);
    srst[0] = 1'b0;
    tx_active[0] = 1'b0;
    issue(0, CHANNEL_PROGRAM, 0, 0, 12, 1, 0);
    expect_event(0, 0, CHANNEL_PROGRAM, 0, 0, 0);
    check_stored(0, 0, 12, 1, 0);

    $display("test mode during traffic");
    fill_page(0, 1, 400);
    issue(0, CHANNEL_PROGRAM, 1, 0, 13, 0, 0);
    while (tx_index[0] < 100) @(negedge clk);
    test_mode = 1'b1;
    repeat (50) @(negedge clk);
    srst[0] = 1'b1;
    @(negedge clk);
    test_mode = 1'b0;
    srst[0] = 1'b0;
    issue(0, CHANNEL_READ, 0, 0, 12, 1, 0);
    clear_read();
    expect_event(0, 0, CHANNEL_READ, 0, 0, 0);
    fill_page(0, 0, 300);
    check_read(0, 0, 0);

    $display("unknown operation ends without a flash access");
    clear_commands();
    issue(1, 2'd3, 1, 0, 9, 0, 0);
    expect_event(1, 1, 2'd3, 0, 0, 0);
    check(command_trace(1) == "", "flash access for an unknown operation");

    $display("  first tx_take at least %0d cycles after tx_start", tx_lead_min);
    check(tx_lead_min >= 30, "first tx_take less than 30 cycles after tx_start");

    repeat (100) @(negedge clk);
    check(g_channel[0].u_flash.errors == 0, "channel 0 responder errors");
    check(g_channel[1].u_flash.errors == 0, "channel 1 responder errors");
    if (errors != 0) begin
      $fatal(1, "FAIL nand_seq unit bench, %0d errors", errors);
    end
    $display("PASS nand_seq unit bench, %0d cycles", cycle);
    $finish;
  end

endmodule
