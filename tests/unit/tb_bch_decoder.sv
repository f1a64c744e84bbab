module tb_bch_decoder #(
  parameter int CHIEN_PAR = 8
);
  import codec_vectors_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic srst = 1'b0;

  logic [1:0]            in_valid = '0;
  logic [1:0][7:0]       in_byte = '0;
  logic [1:0]            in_first = '0;
  logic [1:0]            in_last = '0;
  logic [1:0][3:0]       in_tag = '0;
  logic [1:0]            syn_valid;
  logic [1:0][7:0][12:0] syn;
  logic [1:0][3:0]       syn_tag;
  logic [1:0]            syn_ready;
  logic                  loc_valid;
  logic [8:0][12:0]      loc;
  logic [3:0]            loc_degree;
  logic                  loc_fail;
  logic [4:0]            loc_tag;
  logic                  loc_ready;
  logic                  res_valid;
  logic [4:0]            res_tag;
  logic                  res_fail;
  logic [3:0]            res_count;
  logic [7:0][12:0]      res_pos;
  logic                  res_ready = 1'b1;

  sector_case_t cases[2][$];
  sector_case_t expected[2][$];
  longint ended_at[2][$];
  longint cycle = 0;
  longint first_byte = 0;
  longint last_result = 0;
  longint worst_latency = 0;
  longint stream_cycles = 0;
  int checked = 0;
  int errors = 0;
  string directory;

  always #5 clk = ~clk;

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    bch_syn u_syn (
      .clk      (clk),
      .rst_n    (rst_n),
      .srst     (srst),
      .in_valid (in_valid[ch]),
      .in_byte  (in_byte[ch]),
      .in_first (in_first[ch]),
      .in_last  (in_last[ch]),
      .in_tag   (in_tag[ch]),
      .syn_valid(syn_valid[ch]),
      .syn      (syn[ch]),
      .syn_tag  (syn_tag[ch]),
      .syn_ready(syn_ready[ch])
    );
  end

  bch_kes u_kes (
    .clk       (clk),
    .rst_n     (rst_n),
    .srst      (srst),
    .syn_valid (syn_valid),
    .syn       (syn),
    .syn_tag   (syn_tag),
    .syn_ready (syn_ready),
    .loc_valid (loc_valid),
    .loc       (loc),
    .loc_degree(loc_degree),
    .loc_fail  (loc_fail),
    .loc_tag   (loc_tag),
    .loc_ready (loc_ready)
  );

  bch_chien #(
    .CHIEN_PAR(CHIEN_PAR)
  ) u_chien (
    .clk       (clk),
    .rst_n     (rst_n),
    .srst      (srst),
    .loc_valid (loc_valid),
    .loc       (loc),
    .loc_degree(loc_degree),
    .loc_fail  (loc_fail),
    .loc_tag   (loc_tag),
    .loc_ready (loc_ready),
    .res_valid (res_valid),
    .res_tag   (res_tag),
    .res_fail  (res_fail),
    .res_count (res_count),
    .res_pos   (res_pos),
    .res_ready (res_ready)
  );

  // one byte every second cycle, as a channel delivers them
  task automatic stream(int ch);
    for (int i = 0; i < cases[ch].size(); i++) begin
      for (int b = 0; b < 525; b++) begin
        @(posedge clk);
        #1;
        in_valid[ch] = 1'b1;
        in_byte[ch] = cases[ch][i].bytes[b];
        in_first[ch] = (b == 0);
        in_last[ch] = (b == 524);
        in_tag[ch] = 4'(i);
        @(posedge clk);
        #1;
        in_valid[ch] = 1'b0;
      end
      expected[ch].push_back(cases[ch][i]);
      ended_at[ch].push_back(cycle);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && res_valid && res_ready) begin
      int ch;
      sector_case_t entry;
      longint latency;
      ch = int'(res_tag[4]);
      if (expected[ch].size() == 0) begin
        $error("result for channel %0d with nothing expected", ch);
        errors++;
      end else begin
        entry = expected[ch].pop_front();
        latency = cycle - ended_at[ch].pop_front();
        worst_latency = (latency > worst_latency) ? latency : worst_latency;
        last_result = cycle;
        checked++;
        if (res_fail !== entry.fail || res_count !== entry.count || res_pos !== entry.pos) begin
          $error("channel %0d tag %0d: fail %0d count %0d positions %h, expected fail %0d count %0d positions %h", ch,
                 res_tag[3:0], res_fail, res_count, res_pos, entry.fail, entry.count, entry.pos);
          errors++;
        end
      end
    end
  end

  initial begin
    sector_case_t mixed[$];
    int sectors;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/codec/vectors";
    end
    if (load_cases(directory, "stream", cases[0]) <= 0 || load_cases(directory, "mixed", mixed) <= 0) begin
      $fatal(1, "no vectors in %s", directory);
    end
    for (int i = cases[0].size() - 1; i >= 0; i--) begin
      cases[1].push_back(cases[0][i]);
    end
    foreach (mixed[i]) begin
      cases[0].push_back(mixed[i]);
      cases[1].push_back(mixed[mixed.size() - 1 - i]);
    end
    sectors = cases[0].size() + cases[1].size();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    first_byte = cycle + 1;
    fork
      stream(0);
      begin
        #1;
        @(posedge clk);
        stream(1);
      end
    join
    wait (expected[0].size() == 0 && expected[1].size() == 0);
    stream_cycles = last_result - first_byte;
    repeat (10) @(posedge clk);

    // soft reset while sectors are in every stage, then new sectors from the first cycle after it
    fork
      stream(0);
      stream(1);
    join_none
    repeat (3000) @(posedge clk);
    disable fork;
    #1;
    srst = 1'b1;
    in_valid = '0;
    expected[0].delete();
    expected[1].delete();
    ended_at[0].delete();
    ended_at[1].delete();
    @(posedge clk);
    #1;
    srst = 1'b0;
    if (res_valid || loc_valid || syn_valid != '0) begin
      $error("soft reset left a valid output");
      errors++;
    end
    cases[0] = cases[0][0:3];
    cases[1] = cases[1][0:3];
    sectors = checked + 8;
    fork
      begin
        #1;
        stream(0);
      end
      begin
        #1;
        stream(1);
      end
    join
    wait (expected[0].size() == 0 && expected[1].size() == 0);
    repeat (10) @(posedge clk);
    if (checked != sectors) begin
      $error("%0d results checked, %0d sectors streamed", checked, sectors);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_bch_decoder CHIEN_PAR=%0d: %0d errors", CHIEN_PAR, errors);
    end
    $display("PASS tb_bch_decoder CHIEN_PAR=%0d: %0d sectors, %0d cycles from the first byte to the last result of the two streams, worst %0d cycles from a sector's last byte to its result",
             CHIEN_PAR, checked, stream_cycles, worst_latency);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL tb_bch_decoder: timeout");
  end

endmodule
