module tb_bch_chien #(
  parameter int CHIEN_PAR = 8
);
  import codec_vectors_pkg::*;

  localparam int SEARCH_CYCLES = (4200 + CHIEN_PAR - 1) / CHIEN_PAR;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic srst = 1'b0;

  logic             loc_valid = 1'b0;
  logic [8:0][12:0] loc = '0;
  logic [3:0]       loc_degree = '0;
  logic             loc_fail = 1'b0;
  logic [4:0]       loc_tag = '0;
  logic             loc_ready;
  logic             res_valid;
  logic [4:0]       res_tag;
  logic             res_fail;
  logic [3:0]       res_count;
  logic [7:0][12:0] res_pos;
  logic             res_ready = 1'b0;

  sector_case_t mixed[$];
  sector_case_t full[$];
  sector_case_t stream[$];
  sector_case_t pending[$];
  longint cycle = 0;
  longint last_result = 0;
  longint interval_sum = 0;
  int interval_count = 0;
  int interval_wrong = 0;
  bit measure = 1'b0;
  int checked = 0;
  int errors = 0;
  int ready_percent = 100;
  string directory;

  always #5 clk = ~clk;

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

  task automatic offer(sector_case_t entry, int tag);
    #1;
    loc_valid = 1'b1;
    loc = entry.lambda;
    loc_degree = entry.degree;
    loc_fail = entry.loc_fail;
    loc_tag = 5'(tag);
    pending.push_back(entry);
    do begin
      @(posedge clk);
    end while (!loc_ready);
    #1;
    loc_valid = 1'b0;
  endtask

  task automatic run_set(ref sector_case_t set[$], input bit timed);
    measure = timed;
    interval_count = 0;
    interval_sum = 0;
    interval_wrong = 0;
    for (int i = 0; i < set.size(); i++) begin
      offer(set[i], i);
    end
    wait (pending.size() == 0);
    @(posedge clk);
    measure = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    res_ready <= ($urandom_range(0, 99) < ready_percent);
    if (rst_n && res_valid && res_ready) begin
      sector_case_t entry;
      if (pending.size() == 0) begin
        $error("result with nothing expected");
        errors++;
      end else begin
        entry = pending.pop_front();
        checked++;
        if (res_fail !== entry.fail || res_count !== entry.count || res_pos !== entry.pos) begin
          $error("tag %0d: fail %0d count %0d positions %h, expected fail %0d count %0d positions %h", res_tag, res_fail,
                 res_count, res_pos, entry.fail, entry.count, entry.pos);
          errors++;
        end
      end
      if (measure && last_result != 0) begin
        interval_sum += cycle - last_result;
        interval_count++;
      end
      last_result = cycle;
    end
  end

  initial begin
    longint full_interval;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/codec/vectors";
    end
    if (load_cases(directory, "mixed", mixed) <= 0 || load_cases(directory, "full", full) <= 0
        || load_cases(directory, "stream", stream) <= 0) begin
      $fatal(1, "no vectors in %s", directory);
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    run_set(mixed, 1'b0);
    ready_percent = 30;
    run_set(mixed, 1'b0);

    // searches that run to position 0 must follow each other without a gap
    ready_percent = 100;
    last_result = 0;
    run_set(full, 1'b1);
    full_interval = interval_sum / interval_count;
    if (interval_sum != longint'(SEARCH_CYCLES) * interval_count) begin
      $error("full searches every %0d cycles on average, expected %0d", full_interval, SEARCH_CYCLES);
      errors++;
    end

    last_result = 0;
    run_set(stream, 1'b1);
    $display("eight-error sectors: one result every %0d cycles on average", interval_sum / interval_count);

    if (checked != 2 * mixed.size() + full.size() + stream.size()) begin
      $error("%0d results checked", checked);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_bch_chien CHIEN_PAR=%0d: %0d errors", CHIEN_PAR, errors);
    end
    $display("PASS tb_bch_chien CHIEN_PAR=%0d: %0d sectors, full searches every %0d cycles", CHIEN_PAR, checked,
             full_interval);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_bch_chien: timeout");
  end

endmodule
