module tb_bch_syn;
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
  logic [1:0]            syn_ready = '0;

  sector_case_t cases[$];
  int expected[2][$];
  int checked = 0;
  int errors = 0;
  int driven[2] = '{0, 0};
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

  // byte pacing: 0 = every cycle, 1 = every second cycle, 2 = random gaps
  task automatic drive(int ch, int index, int pacing);
    for (int b = 0; b < 525; b++) begin
      int gap;
      gap = (pacing == 0) ? 0 : (pacing == 1) ? 1 : $urandom_range(0, 3);
      repeat (gap) begin
        @(posedge clk);
        #1;
        in_valid[ch] = 1'b0;
      end
      @(posedge clk);
      #1;
      in_valid[ch] = 1'b1;
      in_byte[ch] = cases[index].bytes[b];
      in_first[ch] = (b == 0);
      in_last[ch] = (b == 524);
      in_tag[ch] = 4'(index);
    end
    expected[ch].push_back(index);
    @(posedge clk);
    #1;
    in_valid[ch] = 1'b0;
    driven[ch]++;
  endtask

  // hand-over check
  always @(posedge clk) begin
    for (int ch = 0; ch < 2; ch++) begin
      syn_ready[ch] <= ($urandom_range(0, 3) == 0);
      if (rst_n && syn_valid[ch] && syn_ready[ch]) begin
        int index;
        if (expected[ch].size() == 0) begin
          $error("channel %0d: syndromes with nothing expected", ch);
          errors++;
        end else begin
          index = expected[ch].pop_front();
          checked++;
          if (syn[ch] !== cases[index].odd || syn_tag[ch] !== 4'(index)) begin
            $error("channel %0d case %0d: syndromes %h tag %h, expected %h", ch, index, syn[ch], syn_tag[ch], cases[index].odd);
            errors++;
          end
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
    repeat (2) @(posedge clk);
    fork
      begin
        for (int i = 0; i < cases.size(); i++) begin
          drive(0, i, i % 3);
        end
      end
      begin
        for (int i = cases.size() - 1; i >= 0; i--) begin
          drive(1, i, (i + 1) % 3);
        end
      end
    join
    repeat (20) @(posedge clk);
    if (checked != 2 * cases.size()) begin
      $error("%0d sectors checked, %0d driven", checked, 2 * cases.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_bch_syn: %0d errors", errors);
    end
    $display("PASS tb_bch_syn: %0d sectors on two channels", checked);
    $finish;
  end

endmodule
