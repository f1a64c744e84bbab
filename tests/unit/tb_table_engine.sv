`timescale 1ns/1ps
module tb_table_engine;
  import ssr_pkg::*;

  logic             clk;
  logic             rst_n;
  logic             req_valid;
  logic [1:0]       req_op;
  logic             req_table;
  logic [12:0]      req_index;
  logic [27:0]      req_data;
  logic [2:0]       rsp_valid;
  logic [2:0][27:0] rsp_data;
  logic [2:0]       rsp_corrected;
  logic [2:0]       rsp_uncorr;
  logic [2:0]       rsp_unformatted;
  logic             dbg_valid;
  logic [1:0]       dbg_op;
  logic [2:0]       dbg_macro;
  logic [9:0]       dbg_row;
  logic [56:0]      dbg_wdata;
  logic [5:0]       dbg_bit;
  logic             dbg_done;
  logic [63:0]      dbg_rdata;
  logic             dbg_corrected;
  logic             dbg_uncorr;
  logic             dbg_unformatted;
  logic             corrected_evt;
  logic             uncorr_evt;
  logic [12:0]      uncorr_addr;
  logic             busy;
  logic [5:0]       mem_men;
  logic [5:0]       mem_wen;
  logic [5:0]       mem_ren;
  logic [5:0][9:0]  mem_addr;
  logic [5:0][63:0] mem_din;
  logic [5:0][63:0] mem_dout;

  int checks;
  int errors;

  table_engine u_dut (.*);

  // the kit's macro model behind the wrapper, or a behavioural stand-in with the same register stages
`ifdef KIT_SRAM
  sram_1024x64 u_map0 (.clk(clk), .rst_n(rst_n), .men(mem_men[0]), .wen(mem_wen[0]), .ren(mem_ren[0]), .addr(mem_addr[0]), .din(mem_din[0]), .dout(mem_dout[0]),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(10'd0), .bist_din(64'd0));
  sram_1024x64 u_map1 (.clk(clk), .rst_n(rst_n), .men(mem_men[1]), .wen(mem_wen[1]), .ren(mem_ren[1]), .addr(mem_addr[1]), .din(mem_din[1]), .dout(mem_dout[1]),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(10'd0), .bist_din(64'd0));
  sram_1024x64 u_map2 (.clk(clk), .rst_n(rst_n), .men(mem_men[2]), .wen(mem_wen[2]), .ren(mem_ren[2]), .addr(mem_addr[2]), .din(mem_din[2]), .dout(mem_dout[2]),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(10'd0), .bist_din(64'd0));
  sram_1024x64 u_map3 (.clk(clk), .rst_n(rst_n), .men(mem_men[3]), .wen(mem_wen[3]), .ren(mem_ren[3]), .addr(mem_addr[3]), .din(mem_din[3]), .dout(mem_dout[3]),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(10'd0), .bist_din(64'd0));
  sram_1024x64 u_state0 (.clk(clk), .rst_n(rst_n), .men(mem_men[4]), .wen(mem_wen[4]), .ren(mem_ren[4]), .addr(mem_addr[4]), .din(mem_din[4]), .dout(mem_dout[4]),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(10'd0), .bist_din(64'd0));
  sram_1024x64 u_state1 (.clk(clk), .rst_n(rst_n), .men(mem_men[5]), .wen(mem_wen[5]), .ren(mem_ren[5]), .addr(mem_addr[5]), .din(mem_din[5]), .dout(mem_dout[5]),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(10'd0), .bist_din(64'd0));
`define TABLE_ARRAY(name) name.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`else
  table_macro_model u_map0 (.clk(clk), .men(mem_men[0]), .wen(mem_wen[0]), .ren(mem_ren[0]), .addr(mem_addr[0]), .din(mem_din[0]), .dout(mem_dout[0]));
  table_macro_model u_map1 (.clk(clk), .men(mem_men[1]), .wen(mem_wen[1]), .ren(mem_ren[1]), .addr(mem_addr[1]), .din(mem_din[1]), .dout(mem_dout[1]));
  table_macro_model u_map2 (.clk(clk), .men(mem_men[2]), .wen(mem_wen[2]), .ren(mem_ren[2]), .addr(mem_addr[2]), .din(mem_din[2]), .dout(mem_dout[2]));
  table_macro_model u_map3 (.clk(clk), .men(mem_men[3]), .wen(mem_wen[3]), .ren(mem_ren[3]), .addr(mem_addr[3]), .din(mem_din[3]), .dout(mem_dout[3]));
  table_macro_model u_state0 (.clk(clk), .men(mem_men[4]), .wen(mem_wen[4]), .ren(mem_ren[4]), .addr(mem_addr[4]), .din(mem_din[4]), .dout(mem_dout[4]));
  table_macro_model u_state1 (.clk(clk), .men(mem_men[5]), .wen(mem_wen[5]), .ren(mem_ren[5]), .addr(mem_addr[5]), .din(mem_din[5]), .dout(mem_dout[5]));
`define TABLE_ARRAY(name) name.array
`endif

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // independent reference encoder, whose check bits make the indices of all set bits XOR to zero
  function automatic logic [63:0] encode(logic [56:0] value);
    logic [63:0] word;
    logic [5:0]  syndrome;
    int          index;
    word = '0;
    index = 0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        word[p] = value[index];
        index++;
      end
    end
    syndrome = '0;
    for (int p = 1; p < 64; p++) begin
      if (word[p]) begin
        syndrome ^= 6'(p);
      end
    end
    for (int k = 0; k < 6; k++) begin
      word[1 << k] = syndrome[k];
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic logic [63:0] peek(int macro, int row);
    case (macro)
      0: return `TABLE_ARRAY(u_map0)[row];
      1: return `TABLE_ARRAY(u_map1)[row];
      2: return `TABLE_ARRAY(u_map2)[row];
      3: return `TABLE_ARRAY(u_map3)[row];
      4: return `TABLE_ARRAY(u_state0)[row];
      default: return `TABLE_ARRAY(u_state1)[row];
    endcase
  endfunction

  task automatic poke(int macro, int row, logic [63:0] value);
    case (macro)
      0: `TABLE_ARRAY(u_map0)[row] = value;
      1: `TABLE_ARRAY(u_map1)[row] = value;
      2: `TABLE_ARRAY(u_map2)[row] = value;
      3: `TABLE_ARRAY(u_map3)[row] = value;
      4: `TABLE_ARRAY(u_state0)[row] = value;
      default: `TABLE_ARRAY(u_state1)[row] = value;
    endcase
  endtask

  function automatic int map_macro(int lblock);
    return lblock >> 11;
  endfunction

  function automatic int map_row(int lblock);
    return (lblock >> 1) & 1023;
  endfunction

  function automatic int state_macro(int pblock);
    return 4 + (pblock >> 12);
  endfunction

  function automatic int state_row(int pblock);
    return (pblock >> 2) & 1023;
  endfunction

  localparam logic [56:0] FORMATTED = 57'd1 << WORD_SPARE_BIT;

  task automatic check(logic condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // one request from the voted controllers; inputs change on the falling edge
  logic [27:0] got_data;
  logic        got_corrected;
  logic        got_uncorr;
  logic        got_unformatted;
  logic        got_corrected_evt;
  logic        got_uncorr_evt;
  int          got_cycles;

  task automatic request(logic [1:0] op, logic table_select, int index, logic [27:0] data);
    req_valid = 1'b1;
    req_op = op;
    req_table = table_select;
    req_index = 13'(index);
    req_data = data;
    got_cycles = 0;
    @(negedge clk);
    req_valid = 1'b0;
    req_op = 2'bxx;
    req_index = 'x;
    req_data = 'x;
    got_cycles = 1;
    while (rsp_valid == 3'b000 && got_cycles < 2000) begin
      @(negedge clk);
      got_cycles++;
    end
    check(rsp_valid == 3'b111, $sformatf("response in all three copies (%b)", rsp_valid));
    check(rsp_data[0] == rsp_data[1] && rsp_data[0] == rsp_data[2], "three copies carry one entry");
    check(rsp_corrected[0] == rsp_corrected[1] && rsp_corrected[0] == rsp_corrected[2], "three copies agree on corrected");
    check(rsp_uncorr[0] == rsp_uncorr[1] && rsp_uncorr[0] == rsp_uncorr[2], "three copies agree on uncorrectable");
    check(rsp_unformatted[0] == rsp_unformatted[1] && rsp_unformatted[0] == rsp_unformatted[2], "three copies agree on unformatted");
    got_data = rsp_data[0];
    got_corrected = rsp_corrected[0];
    got_uncorr = rsp_uncorr[0];
    got_unformatted = rsp_unformatted[0];
    got_corrected_evt = corrected_evt;
    got_uncorr_evt = uncorr_evt;
    if (op != TABLE_FORMAT) begin
      check(got_cycles == 4, $sformatf("response %0d cycles after the request, not 4", got_cycles));
    end
    @(negedge clk);
    check(rsp_valid == 3'b000, "response is a single pulse");
    check(!corrected_evt && !uncorr_evt, "events are single pulses");
  endtask

  task automatic lookup(logic table_select, int index, logic [27:0] expect_data, logic [2:0] expect_flags, string what);
    request(TABLE_READ, table_select, index, 28'd0);
    if (!expect_flags[1]) begin
      check(got_data == expect_data, $sformatf("%s: entry %h, expected %h", what, got_data, expect_data));
    end
    check({got_corrected, got_uncorr, got_unformatted} == expect_flags,
          $sformatf("%s: flags %b%b%b, expected %b", what, got_corrected, got_uncorr, got_unformatted, expect_flags));
    check(got_corrected_evt == expect_flags[2] && got_uncorr_evt == expect_flags[1], $sformatf("%s: events", what));
  endtask

  logic [63:0] debug_word;

  task automatic debug(logic [1:0] op, int macro, int row, logic [56:0] wdata, int bit_index);
    int cycles;
    dbg_valid = 1'b1;
    dbg_op = op;
    dbg_macro = 3'(macro);
    dbg_row = 10'(row);
    dbg_wdata = wdata;
    dbg_bit = 6'(bit_index);
    @(negedge clk);
    dbg_valid = 1'b0;
    dbg_op = 2'bxx;
    dbg_macro = 'x;
    dbg_row = 'x;
    dbg_wdata = 'x;
    dbg_bit = 'x;
    cycles = 1;
    while (!dbg_done && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    check(dbg_done, "debug access done");
    check(!corrected_evt && !uncorr_evt, "no event from a debug access");
    debug_word = dbg_rdata;
    @(negedge clk);
    check(!dbg_done, "debug done is a single pulse");
    repeat (2) @(negedge clk);
  endtask

  // the engine's busy flag must be down for the controllers' next request
  task automatic settle();
    @(negedge clk);
    check(!busy, "engine idle at the earliest next request");
  endtask

  logic [56:0] data;
  logic [63:0] previous;
  int          lblock;
  int          pblock;

  initial begin
    checks = 0;
    errors = 0;
    req_valid = 1'b0;
    req_op = 2'd0;
    req_table = 1'b0;
    req_index = 13'd0;
    req_data = 28'd0;
    dbg_valid = 1'b0;
    dbg_op = 2'd0;
    dbg_macro = 3'd0;
    dbg_row = 10'd0;
    dbg_wdata = 57'd0;
    dbg_bit = 6'd0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

`ifdef KIT_SRAM
    // the kit's model powers up unknown, so start from the all-zero words that MBIST leaves
    for (int m = 0; m < 6; m++) begin
      for (int r = 0; r < 1024; r++) begin
        poke(m, r, 64'd0);
      end
    end
`endif

    // unformatted table after power-up reads as unformatted
    lookup(TABLE_MAP, 100, 28'd0, 3'b001, "before format");
    settle();

    // format writes every word of all six macros
    request(TABLE_FORMAT, TABLE_MAP, 0, 28'd0);
    check(got_cycles >= 1024 && got_cycles <= 1027, $sformatf("format took %0d cycles", got_cycles));
    check({got_corrected, got_uncorr, got_unformatted} == 3'b000, "format response flags");
    for (int m = 0; m < 6; m++) begin
      for (int r = 0; r < 1024; r++) begin
        if (peek(m, r) != encode(FORMATTED)) begin
          check(1'b0, $sformatf("macro %0d row %0d not formatted: %h", m, r, peek(m, r)));
        end
      end
    end
    settle();

    // lookups back to back across all macros
    for (int i = 0; i < 16; i++) begin
      lblock = (i * 613) % 8192;
      lookup(TABLE_MAP, lblock, 28'd0, 3'b000, $sformatf("map %0d after format", lblock));
      settle();
      pblock = (i * 1237) % 8192;
      lookup(TABLE_STATE, pblock, 28'd0, 3'b000, $sformatf("state %0d after format", pblock));
      settle();
    end

    // map writes are read-modify-writes of the whole word
    request(TABLE_WRITE, TABLE_MAP, 4097, 28'h8_40_0123);
    check({got_corrected, got_uncorr, got_unformatted} == 3'b000, "map write flags");
    check(got_data == 28'h8_40_0123, "map write returns the written entry");
    settle();
    lookup(TABLE_MAP, 4097, 28'h8_40_0123, 3'b000, "map entry after write");
    settle();
    lookup(TABLE_MAP, 4096, 28'd0, 3'b000, "other entry of the word unchanged");
    settle();
    check(peek(map_macro(4097), map_row(4097)) == encode({1'b1, 28'h8_40_0123, 28'd0}), "map word re-encoded");
    request(TABLE_WRITE, TABLE_MAP, 4096, 28'h8_01_1fff);
    settle();
    lookup(TABLE_MAP, 4097, 28'h8_40_0123, 3'b000, "first entry kept");
    settle();
    check(peek(2, 0) == encode({1'b1, 28'h8_40_0123, 28'h8_01_1fff}), "both map entries stored");

    // state writes touch one 14-bit entry
    for (int e = 0; e < 4; e++) begin
      request(TABLE_WRITE, TABLE_STATE, 4100 + e, 28'(14'h1000 | 14'(e * 100 + 7)));
      settle();
    end
    for (int e = 0; e < 4; e++) begin
      lookup(TABLE_STATE, 4100 + e, 28'(14'h1000 | 14'(e * 100 + 7)), 3'b000, $sformatf("state entry %0d", e));
      settle();
    end
    check(peek(5, 1) == encode({1'b1, 14'h1000 | 14'd307, 14'h1000 | 14'd207, 14'h1000 | 14'd107, 14'h1000 | 14'd7}), "state word stored");

    // raw debug read returns the stored word unchanged
    debug(2'd0, 5, 1, 57'd0, 0);
    check(debug_word == peek(5, 1), "raw read returns the stored word");
    check(!dbg_corrected && !dbg_uncorr && !dbg_unformatted, "raw read flags clean");

    // debug write stores 57 data bits encoded
    data = {1'b1, 56'h0123_4567_89ab_cd};
    debug(2'd1, 3, 700, data, 0);
    check(peek(3, 700) == encode(data), "debug write encoded");
    settle();
    lookup(TABLE_MAP, (3 << 11) | (700 << 1) | 1, data[55:28], 3'b000, "lookup of a debug-written word");
    settle();

    // a flip changes one stored bit and nothing else, for every bit position
    for (int b = 0; b < 64; b++) begin
      previous = peek(2, 0);
      debug(2'd2, 2, 0, 57'd0, b);
      check(peek(2, 0) == (previous ^ (64'd1 << b)), $sformatf("flip of bit %0d", b));
      check(debug_word == previous, "flip returns the word previous the flip");
      debug(2'd0, 2, 0, 57'd0, 0);
      check(dbg_corrected && !dbg_uncorr, $sformatf("raw read sees the single error at %0d", b));
      check(peek(2, 0) == (previous ^ (64'd1 << b)), "raw read writes nothing back");

      // the lookup corrects and writes back before the next request can reach the macro
      lookup(TABLE_MAP, 4097, 28'h8_40_0123, 3'b100, $sformatf("lookup corrects bit %0d", b));
      lookup(TABLE_MAP, 4096, 28'h8_01_1fff, 3'b000, $sformatf("next lookup finds bit %0d written back", b));
      check(peek(2, 0) == previous, $sformatf("word clean after write-back of bit %0d", b));
    end

    // a single error under a write is corrected together with the write
    debug(2'd2, 2, 0, 57'd0, 40);
    request(TABLE_WRITE, TABLE_MAP, 4096, 28'h8_02_0042);
    check(got_corrected && !got_uncorr && got_corrected_evt, "write over a single error reports it");
    lookup(TABLE_MAP, 4097, 28'h8_40_0123, 3'b000, "entry kept under a corrected write");
    check(peek(2, 0) == encode({1'b1, 28'h8_40_0123, 28'h8_02_0042}), "corrected write stored");
    settle();

    // a double error, where the write is refused, the address latched, the word left as it was
    debug(2'd2, 2, 0, 57'd0, 3);
    debug(2'd2, 2, 0, 57'd0, 50);
    previous = peek(2, 0);
    request(TABLE_WRITE, TABLE_MAP, 4096, 28'h8_03_0001);
    check(got_uncorr && !got_corrected && got_uncorr_evt, "write over a double error reports it");
    check(uncorr_addr == 13'({3'd2, 10'd0}), $sformatf("uncorrectable address %h", uncorr_addr));
    settle();
    repeat (3) @(negedge clk);
    check(peek(2, 0) == previous, "nothing written over a double error");
    lookup(TABLE_MAP, 4097, 28'd0, 3'b010, "lookup of a double error");
    check(got_uncorr, "lookup flags the double error");
    check(peek(2, 0) == previous, "lookup writes nothing over a double error");
    debug(2'd0, 2, 0, 57'd0, 0);
    check(dbg_uncorr && !dbg_corrected, "raw read flags the double error");
    debug(2'd1, 2, 0, {1'b1, 28'h8_40_0123, 28'h8_01_1fff}, 0);
    settle();
    lookup(TABLE_MAP, 4096, 28'h8_01_1fff, 3'b000, "word rewritten over SPI");
    settle();

    // an unformatted word is reported and never written by a request
    debug(2'd1, 1, 5, 57'd0, 0);
    check(!dbg_corrected && !dbg_uncorr, "debug write flags");
    lookup(TABLE_MAP, (1 << 11) | (5 << 1), 28'd0, 3'b001, "unformatted word");
    settle();
    request(TABLE_WRITE, TABLE_MAP, (1 << 11) | (5 << 1), 28'h8_00_0077);
    check(got_unformatted, "write to an unformatted word reports it");
    settle();
    repeat (3) @(negedge clk);
    check(peek(1, 5) == 64'd0, "nothing written to an unformatted word");
    debug(2'd0, 1, 5, 57'd0, 0);
    check(dbg_unformatted, "raw read flags unformatted");

    // rebase takes 2048 off every entry that is not bad, stopping at 0
    poke(4, 9, encode({1'b1, {2'd1, 12'd100}, {2'd2, 12'd3000}, {2'd1, 12'd2047}, {2'd0, 12'd3000}}));
    request(TABLE_REBASE, TABLE_STATE, 9 * 4, 28'd0);
    check({got_corrected, got_uncorr, got_unformatted} == 3'b000, "rebase flags");
    settle();
    repeat (2) @(negedge clk);
    check(peek(4, 9) == encode({1'b1, {2'd1, 12'd0}, {2'd2, 12'd3000}, {2'd1, 12'd0}, {2'd0, 12'd952}}), "rebase of a mixed word");
    poke(4, 10, encode({1'b1, {2'd3, 12'd4095}, {2'd0, 12'd4095}, {2'd1, 12'd2048}, {2'd0, 12'd0}}));
    request(TABLE_REBASE, TABLE_STATE, 10 * 4, 28'd0);
    settle();
    repeat (2) @(negedge clk);
    check(peek(4, 10) == encode({1'b1, {2'd3, 12'd4095}, {2'd0, 12'd2047}, {2'd1, 12'd0}, {2'd0, 12'd0}}), "rebase at the limits");
    lookup(TABLE_STATE, 10 * 4 + 2, 28'({2'd0, 12'd2047}), 3'b000, "entry after rebase");
    settle();

    // a read with a bad access pattern must fail the engine's own assertion
    if ($test$plusargs("collide")) begin
      req_valid = 1'b1;
      req_op = TABLE_READ;
      req_table = TABLE_MAP;
      req_index = 13'd2;
      @(negedge clk);
      req_valid = 1'b0;
      dbg_valid = 1'b1;
      dbg_op = 2'd0;
      @(negedge clk);
      dbg_valid = 1'b0;
      repeat (8) @(negedge clk);
    end

    $display("table_engine: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "table_engine bench failed");
    end
    $finish;
  end

endmodule
