module bch_kes (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  srst,
  input  logic [1:0]            syn_valid,
  input  logic [1:0][7:0][12:0] syn,
  input  logic [1:0][3:0]       syn_tag,
  output logic [1:0]            syn_ready,
  output logic                  loc_valid,
  output logic [8:0][12:0]      loc,
  output logic [3:0]            loc_degree,
  output logic                  loc_fail,
  output logic [4:0]            loc_tag,
  input  logic                  loc_ready
);

  typedef enum logic [1:0] {
    KES_IDLE,
    KES_CHECK,
    KES_RUN,
    KES_DONE
  } kes_state_t;

  // one iteration: discrepancy issues at 0..4, sums at 2..6, update issues at 7..15, writes at 9..17
  localparam logic [4:0] LAST_CYCLE = 5'd17;

  kes_state_t state;
  logic channel;
  logic last_channel;
  logic pick;
  logic [4:0] tag;
  logic [7:0][12:0] odd;
  logic [15:0][12:0] syndrome;
  logic [8:0][12:0] lambda;
  logic [8:0][12:0] correction;
  logic [12:0] gamma;
  logic [12:0] delta;
  logic [3:0] degree;
  logic [2:0] step;
  logic [4:0] cycle;
  logic [4:0] n;
  logic change;

  logic [12:0] operand_a1;
  logic [12:0] operand_b1;
  logic [12:0] operand_a2;
  logic [12:0] operand_b2;
  logic [12:0] product1_next;
  logic [12:0] product2_next;
  logic [12:0] product1;
  logic [12:0] product2;
  logic [12:0] product_sum;

  logic issue_discrepancy;
  logic issue_update;
  logic sum_discrepancy;
  logic write_lambda;
  logic [3:0] discrepancy_index;
  logic [3:0] update_index;
  logic [3:0] write_index;
  logic [3:0] syndrome_index1;
  logic [3:0] syndrome_index2;

  // syndromes S1..S15, even ones by squaring; index 0 reads as zero
  for (genvar s = 0; s < 8; s++) begin : g_odd
    assign syndrome[2 * s + 1] = odd[s];
  end

  gf13_square u_s2 (.a(syndrome[1]), .y(syndrome[2]));
  gf13_square u_s4 (.a(syndrome[2]), .y(syndrome[4]));
  gf13_square u_s6 (.a(syndrome[3]), .y(syndrome[6]));
  gf13_square u_s8 (.a(syndrome[4]), .y(syndrome[8]));
  gf13_square u_s10 (.a(syndrome[5]), .y(syndrome[10]));
  gf13_square u_s12 (.a(syndrome[6]), .y(syndrome[12]));
  gf13_square u_s14 (.a(syndrome[7]), .y(syndrome[14]));

  assign syndrome[0] = '0;

  // schedule
  assign n = {1'b0, step, 1'b1};
  assign issue_discrepancy = (state == KES_RUN) && (cycle <= 5'd4);
  assign issue_update = (state == KES_RUN) && (cycle >= 5'd7) && (cycle <= 5'd15);
  assign sum_discrepancy = (state == KES_RUN) && (cycle >= 5'd2) && (cycle <= 5'd6);
  assign write_lambda = (state == KES_RUN) && (cycle >= 5'd9);
  assign discrepancy_index = {cycle[2:0], 1'b0};
  assign update_index = 4'(5'd15 - cycle);
  assign write_index = 4'(LAST_CYCLE - cycle);
  assign change = (delta != '0) && ({degree, 1'b0} < n);

  // S(n - j), zero where n - j < 1
  always_comb begin
    syndrome_index1 = n[3:0] - discrepancy_index;
    syndrome_index2 = syndrome_index1 - 4'd1;
    if ({1'b0, discrepancy_index} >= n) begin
      syndrome_index1 = '0;
    end
    if ({1'b0, discrepancy_index} + 5'd1 >= n) begin
      syndrome_index2 = '0;
    end
  end

  // multiplier operands
  always_ff @(posedge clk) begin
    if (issue_discrepancy) begin
      operand_a1 <= lambda[discrepancy_index];
      operand_b1 <= syndrome[syndrome_index1];
      operand_a2 <= (discrepancy_index == 4'd8) ? 13'd0 : lambda[discrepancy_index + 4'd1];
      operand_b2 <= syndrome[syndrome_index2];
    end else if (issue_update) begin
      operand_a1 <= lambda[update_index];
      operand_b1 <= gamma;
      operand_a2 <= correction[update_index];
      operand_b2 <= delta;
    end
  end

  gf13_mul u_mul1 (.a(operand_a1), .b(operand_b1), .p(product1_next));
  gf13_mul u_mul2 (.a(operand_a2), .b(operand_b2), .p(product2_next));

  always_ff @(posedge clk) begin
    product1 <= product1_next;
    product2 <= product2_next;
  end

  assign product_sum = product1 ^ product2;

  // channel choice, alternating when both wait
  assign pick = syn_valid[~last_channel] ? ~last_channel : last_channel;

  // the syndromes stay in the channel's output register until the locator is done, then syn_ready frees it
  assign odd = syn[channel];
  assign loc_valid = (state == KES_DONE);
  assign loc = lambda;
  assign loc_degree = degree;
  assign loc_fail = degree > 4'd8;
  assign loc_tag = tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= KES_IDLE;
      syn_ready <= '0;
      channel <= 1'b0;
      last_channel <= 1'b1;
    end else if (srst) begin
      state <= KES_IDLE;
      syn_ready <= '0;
      channel <= 1'b0;
      last_channel <= 1'b1;
    end else begin
      syn_ready <= '0;
      case (state)
        KES_IDLE: begin
          if (syn_valid[pick]) begin
            channel <= pick;
            last_channel <= pick;
            state <= KES_CHECK;
          end
        end
        KES_CHECK: begin
          if (odd == '0) begin
            syn_ready[channel] <= 1'b1;
            state <= KES_DONE;
          end else begin
            state <= KES_RUN;
          end
        end
        KES_RUN: begin
          if (cycle == LAST_CYCLE && step == 3'd7) begin
            syn_ready[channel] <= 1'b1;
            state <= KES_DONE;
          end
        end
        KES_DONE: begin
          if (loc_ready) begin
            state <= KES_IDLE;
          end
        end
        default: begin
          state <= KES_IDLE;
        end
      endcase
    end
  end

  // sector start and iteration counters
  always_ff @(posedge clk) begin
    if (state == KES_IDLE) begin
      tag <= {pick, syn_tag[pick]};
      step <= '0;
      cycle <= '0;
    end else if (state == KES_RUN) begin
      if (cycle == LAST_CYCLE) begin
        cycle <= '0;
        step <= step + 3'd1;
      end else begin
        cycle <= cycle + 5'd1;
      end
    end
  end

  // berlekamp-massey registers
  always_ff @(posedge clk) begin
    if (state == KES_IDLE) begin
      lambda <= 117'd1;
      correction <= {91'd0, 13'd1, 13'd0};
      gamma <= 13'd1;
      delta <= '0;
      degree <= '0;
    end else begin
      if (sum_discrepancy) begin
        delta <= ((cycle == 5'd2) ? 13'd0 : delta) ^ product_sum;
      end

      // correction holds x*B(x), updated to x^2 times lambda or itself; coefficients go from 8 down to 0 so that
      // lambda[j - 2] is still the old value when correction[j] is written
      if (issue_update) begin
        if (update_index >= 4'd2) begin
          correction[update_index] <= change ? lambda[update_index - 4'd2] : correction[update_index - 4'd2];
        end else begin
          correction[update_index] <= '0;
        end
      end

      if (write_lambda) begin
        lambda[write_index] <= product_sum;
      end

      if (state == KES_RUN && cycle == LAST_CYCLE && change) begin
        degree <= 4'(n - {1'b0, degree});
        gamma <= delta;
      end
    end
  end

endmodule
