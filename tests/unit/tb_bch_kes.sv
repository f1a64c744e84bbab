module tb_bch_kes;
  import codec_vectors_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic srst = 1'b0;

  logic [1:0]            syn_valid = '0;
  logic [1:0][7:0][12:0] syn = '0;
  logic [1:0][3:0]       syn_tag = '0;
  logic [1:0]            syn_ready;
  logic                  loc_valid;
  logic [8:0][12:0]      loc;
  logic [3:0]            loc_degree;
  logic                  loc_fail;
  logic [4:0]            loc_tag;
  logic                  loc_ready = 1'b0;

  sector_case_t cases[$];
  int expected[2][$];
  longint offered_at[2][$];
  longint alone_worst = 0;
  longint alone_zero_worst = 0;
  bit alone = 1'b0;
  longint cycle = 0;
  longint worst_latency = 0;
  int checked = 0;
  int errors = 0;
  int ready_percent = 100;
  string directory;

  always #5 clk = ~clk;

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

  // syndrome source of one channel, holding each sector until it is taken
  task automatic offer(int ch, int index, int gap);
    repeat (gap) @(posedge clk);
    #1;
    syn_valid[ch] = 1'b1;
    syn[ch] = cases[index].odd;
    syn_tag[ch] = 4'(index);
    expected[ch].push_back(index);
    offered_at[ch].push_back(cycle);
    do begin
      @(posedge clk);
    end while (!syn_ready[ch]);
    #1;
    syn_valid[ch] = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    loc_ready <= ($urandom_range(0, 99) < ready_percent);
    if (rst_n && loc_valid && loc_ready) begin
      int ch;
      int index;
      longint latency;
      ch = int'(loc_tag[4]);
      if (expected[ch].size() == 0) begin
        $error("locator for channel %0d with nothing expected", ch);
        errors++;
      end else begin
        index = expected[ch].pop_front();
        latency = cycle - offered_at[ch].pop_front();
        if (alone && cases[index].odd == '0 && latency > alone_zero_worst) begin
          alone_zero_worst = latency;
        end else if (alone && latency > alone_worst) begin
          alone_worst = latency;
        end
        worst_latency = (latency > worst_latency) ? latency : worst_latency;
        checked++;
        if (loc !== cases[index].lambda || loc_degree !== cases[index].degree || loc_fail !== cases[index].loc_fail
            || loc_tag[3:0] !== 4'(index)) begin
          $error("channel %0d case %0d: lambda %h degree %0d fail %0d, expected %h degree %0d fail %0d", ch, index,
                 loc, loc_degree, loc_fail, cases[index].lambda, cases[index].degree, cases[index].loc_fail);
          errors++;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/codec/vectors";
    end
    if (load_cases(directory, "mixed", cases) <= 0) begin
      $fatal(1, "no vectors in %s", directory);
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // both channels back to back, output always ready
    fork
      begin
        for (int i = 0; i < cases.size(); i++) begin
          offer(0, i, 0);
        end
      end
      begin
        for (int i = cases.size() - 1; i >= 0; i--) begin
          offer(1, i, 0);
        end
      end
    join
    wait (expected[0].size() == 0 && expected[1].size() == 0);

    // random arrival and a slow reader
    ready_percent = 30;
    fork
      begin
        for (int i = 0; i < cases.size(); i++) begin
          offer(0, i, $urandom_range(0, 300));
        end
      end
      begin
        for (int i = 0; i < cases.size(); i++) begin
          offer(1, (i * 7) % cases.size(), $urandom_range(0, 300));
        end
      end
    join
    wait (expected[0].size() == 0 && expected[1].size() == 0);

    // one sector at a time, so the latency is the solver's own
    ready_percent = 100;
    alone = 1'b1;
    for (int i = 0; i < cases.size(); i++) begin
      offer(i % 2, i, 2);
      wait (expected[i % 2].size() == 0);
    end
    alone = 1'b0;
    if (alone_worst > 160 || alone_zero_worst > 2) begin
      $error("a lone sector took %0d cycles, %0d with all-zero syndromes", alone_worst, alone_zero_worst);
      errors++;
    end
    repeat (10) @(posedge clk);

    if (checked != 5 * cases.size()) begin
      $error("%0d locators checked, %0d offered", checked, 5 * cases.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_bch_kes: %0d errors", errors);
    end
    $display("PASS tb_bch_kes: %0d sectors, a lone sector takes at most %0d cycles from syndromes to locator (%0d with all-zero syndromes), %0d when both channels queue",
             checked, alone_worst, alone_zero_worst, worst_latency);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_bch_kes: timeout");
  end

endmodule
