module bch_chien #(
  parameter int CHIEN_PAR = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             srst,
  input  logic             loc_valid,
  input  logic [8:0][12:0] loc,
  input  logic [3:0]       loc_degree,
  input  logic             loc_fail,
  input  logic [4:0]       loc_tag,
  output logic             loc_ready,
  output logic             res_valid,
  output logic [4:0]       res_tag,
  output logic             res_fail,
  output logic [3:0]       res_count,
  output logic [7:0][12:0] res_pos,
  input  logic             res_ready
);

  localparam int P = CHIEN_PAR;
  localparam int TOTAL_BITS = $clog2(P + 1);
  localparam logic [12:0] FIRST_POSITION = 13'd4199;

  if (P < 8 || P > 16) begin : g_par_check
    $error("CHIEN_PAR must lie in 8..16");
  end

  logic advance;

  // second locator register, loaded while a search runs
  logic pend_valid;
  logic [7:0][12:0] pend_value;
  logic [7:0][12:0] start_value;
  logic [12:0] pend_lambda0;
  logic [3:0] pend_degree;
  logic pend_fail;
  logic [4:0] pend_tag;

  // evaluation stage
  logic eval_active;
  logic [7:0][12:0] eval_value;
  logic [7:0][12:0] eval_value_next;
  logic [12:0] eval_lambda0;
  logic [12:0] eval_top;
  logic eval_first;
  logic [3:0] eval_degree;
  logic eval_fail;
  logic [4:0] eval_tag;
  logic [1:0] eval_id;
  logic eval_last;
  logic eval_finish;
  logic eval_load;
  logic kill;
  logic [P-1:0] hit;

  // hit stage
  logic hit_valid;
  logic [P-1:0] hit_mask;
  logic [12:0] hit_top;
  logic hit_first;
  logic hit_last;
  logic [3:0] hit_degree;
  logic hit_fail;
  logic [4:0] hit_tag;
  logic [1:0] hit_id;

  // rank stage
  logic rank_valid;
  logic [P-1:0] rank_mask;
  logic [P-1:0][3:0] rank;
  logic [P-1:0][3:0] rank_next;
  logic [TOTAL_BITS-1:0] rank_total;
  logic [TOTAL_BITS-1:0] rank_total_next;
  logic [12:0] rank_top;
  logic rank_first;
  logic rank_last;
  logic [3:0] rank_degree;
  logic rank_fail;
  logic [4:0] rank_tag;
  logic [1:0] rank_id;

  // collect stage
  logic collect_done;
  logic [3:0] collect_count;
  logic [7:0][12:0] slot_top;
  logic [7:0][3:0] slot_offset;
  logic [3:0] collect_degree;
  logic collect_fail;
  logic [4:0] collect_tag;
  logic finish_pending;
  logic collect_drop;
  logic [3:0] collect_base;
  logic [4:0] collect_sum;
  logic collect_finish;
  logic stop;
  logic stop_pending;
  logic [1:0] stop_id;

  // pending load, lambda_k scaled by alpha^(-4199 k) so that the first group starts at position 4199
  for (genvar k = 1; k <= 8; k++) begin : g_start
    gf13_mul_const #(
      .POWER(-4199 * k)
    ) u_start (
      .a(loc[k]),
      .y(start_value[k - 1])
    );
  end

  assign loc_ready = !pend_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (srst) begin
      pend_valid <= 1'b0;
    end else if (loc_valid && loc_ready) begin
      pend_valid <= 1'b1;
    end else if (eval_load) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (loc_valid && loc_ready) begin
      pend_value <= start_value;
      pend_lambda0 <= loc[0];
      pend_degree <= loc_degree;
      pend_fail <= loc_fail;
      pend_tag <= loc_tag;
    end
  end

  // evaluation of CHIEN_PAR positions, eval_top down to eval_top - P + 1
  for (genvar m = 0; m < P; m++) begin : g_position
    logic [7:0][12:0] term;
    logic [12:0] sum;

    for (genvar k = 1; k <= 8; k++) begin : g_term
      gf13_mul_const #(
        .POWER(k * m)
      ) u_term (
        .a(eval_value[k - 1]),
        .y(term[k - 1])
      );
    end

    always_comb begin
      sum = eval_lambda0;
      for (int k = 0; k < 8; k++) begin
        sum = sum ^ term[k];
      end
    end

    // positions below 0 in the last cycle are outside the shortened code
    if (m == 0) begin : g_first
      assign hit[m] = (sum == 13'd0) && !eval_fail;
    end else begin : g_other
      assign hit[m] = (sum == 13'd0) && (eval_top >= 13'(m)) && !eval_fail;
    end
  end

  for (genvar k = 1; k <= 8; k++) begin : g_advance
    gf13_mul_const #(
      .POWER(k * P)
    ) u_next (
      .a(eval_value[k - 1]),
      .y(eval_value_next[k - 1])
    );
  end

  // a locator with degree 0 or above 8 takes one cycle and finds nothing
  assign eval_last = eval_fail || (eval_degree == 4'd0) || (eval_top < 13'(P));

  // the search of a sector stops once its roots are all found; the id tells the sector apart from up to three later ones
  assign kill = stop_pending && (stop_id == eval_id);
  assign eval_finish = eval_active && (eval_last || kill);
  assign eval_load = advance && pend_valid && (!eval_active || eval_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_active <= 1'b0;
      eval_id <= '0;
    end else if (srst) begin
      eval_active <= 1'b0;
      eval_id <= '0;
    end else if (advance) begin
      if (eval_load) begin
        eval_active <= 1'b1;
        eval_id <= eval_id + 2'd1;
      end else if (eval_finish) begin
        eval_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (eval_load) begin
      eval_value <= pend_value;
      eval_lambda0 <= pend_lambda0;
      eval_top <= FIRST_POSITION;
      eval_first <= 1'b1;
      eval_degree <= pend_degree;
      eval_fail <= pend_fail;
      eval_tag <= pend_tag;
    end else if (advance && eval_active) begin
      eval_value <= eval_value_next;
      eval_top <= eval_top - 13'(P);
      eval_first <= 1'b0;
    end
  end

  // hit stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else if (srst) begin
      hit_valid <= 1'b0;
    end else if (advance) begin
      hit_valid <= eval_active && !kill;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      hit_mask <= hit;
      hit_top <= eval_top;
      hit_first <= eval_first;
      hit_last <= eval_last;
      hit_degree <= eval_degree;
      hit_fail <= eval_fail;
      hit_tag <= eval_tag;
      hit_id <= eval_id;
    end
  end

  // rank of each hit within its cycle, counted in groups of four to keep the adder chain short
  always_comb begin
    logic [3:0] group_base;
    logic [3:0] inner;
    group_base = '0;
    inner = '0;
    for (int m = 0; m < P; m++) begin
      if (m % 4 == 0) begin
        inner = '0;
      end
      rank_next[m] = group_base + inner;
      inner = inner + 4'(hit_mask[m]);
      if (m % 4 == 3 || m == P - 1) begin
        group_base = group_base + inner;
      end
    end
  end

  assign rank_total_next = TOTAL_BITS'($countones(hit_mask));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else if (srst) begin
      rank_valid <= 1'b0;
    end else if (advance) begin
      rank_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rank_mask <= hit_mask;
      rank <= rank_next;
      rank_total <= rank_total_next;
      rank_top <= hit_top;
      rank_first <= hit_first;
      rank_last <= hit_last;
      rank_degree <= hit_degree;
      rank_fail <= hit_fail;
      rank_tag <= hit_tag;
      rank_id <= hit_id;
    end
  end

  // collect stage: tokens of a sector that already finished are dropped
  assign collect_drop = !rank_first && collect_done;
  assign collect_base = rank_first ? 4'd0 : collect_count;
  assign collect_sum = {1'b0, collect_base} + 5'(rank_total);
  assign collect_finish = rank_fail || (collect_sum == {1'b0, rank_degree}) || rank_last;
  assign stop = advance && rank_valid && !collect_drop && collect_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_done <= 1'b1;
      finish_pending <= 1'b0;
      stop_pending <= 1'b0;
    end else if (srst) begin
      collect_done <= 1'b1;
      finish_pending <= 1'b0;
      stop_pending <= 1'b0;
    end else if (advance) begin
      finish_pending <= stop;
      stop_pending <= stop;
      if (rank_valid && !collect_drop) begin
        collect_done <= collect_finish;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stop_id <= rank_id;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && rank_valid && !collect_drop) begin
      collect_count <= collect_sum[3:0];
      collect_degree <= rank_degree;
      collect_fail <= rank_fail;
      collect_tag <= rank_tag;
      for (int s = 0; s < 8; s++) begin
        for (int m = 0; m < P; m++) begin
          if (rank_mask[m] && (collect_base + rank[m] == 4'(s))) begin
            slot_top[s] <= rank_top;
            slot_offset[s] <= 4'(m);
          end
        end
      end
    end
  end

  // result register; the whole pipeline waits while a finished sector finds it occupied
  assign advance = !(finish_pending && res_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (srst) begin
      res_valid <= 1'b0;
    end else if (finish_pending && advance) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_pending && advance) begin
      res_tag <= collect_tag;
      res_fail <= collect_fail || (collect_count != collect_degree);
      res_count <= collect_count;
      for (int s = 0; s < 8; s++) begin
        res_pos[s] <= (4'(s) < collect_count) ? slot_top[s] - 13'(slot_offset[s]) : 13'd0;
      end
    end
  end

endmodule
