module bch_fix
  import ssr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             srst,
  input  logic [1:0]       srst_ch,
  input  logic             res_valid,
  input  logic [4:0]       res_tag,
  input  logic             res_fail,
  input  logic [3:0]       res_count,
  input  logic [7:0][12:0] res_pos,
  output logic             res_ready,
  input  logic [1:0]       cmd_valid,
  input  logic [1:0]       cmd_slot,
  input  logic [1:0][1:0]  cmd_op,
  input  logic [1:0]       evt_valid,
  input  logic [1:0]       evt_slot,
  input  logic [1:0][1:0]  evt_op,
  input  logic [1:0]       evt_timeout,
  input  logic [1:0]       evt_erased,
  output logic             fix_valid,
  output logic [1:0]       fix_slot,
  output logic [8:0]       fix_word,
  output logic [63:0]      fix_mask,
  input  logic             fix_ready,
  output logic             page_valid,
  output logic [1:0]       page_slot,
  output logic             page_uncorr,
  output logic [3:0]       page_maxerr,
  output logic             corrected_evt,
  output logic [3:0]       corrected_bits,
  output logic             uncorr_evt,
  output logic             erased_evt
);

  logic [3:0]       active;
  logic [3:0][3:0]  settled;
  logic [3:0]       uncorr;
  logic [3:0][3:0]  maxerr;
  logic [3:0]       evt_seen;
  logic [3:0]       erased;

  logic             busy;
  logic             have;
  logic [3:0]       index;
  logic [6:0]       current_key;
  logic [5:0]       current_word;

  logic [1:0]       result_slot;
  logic             result_active;
  logic [12:0]      position;
  logic [6:0]       key;
  logic [5:0]       bit_index;
  logic             in_range;
  logic             data_bit;
  logic             finish;
  logic [3:0]       report;
  logic [1:0]       report_slot;

  // sectors of a read settle in order, so a result left over from a dropped read never matches the next read
  assign result_slot = {res_tag[3], res_tag[4]};
  assign result_active = active[result_slot] && settled[result_slot] == {1'b0, res_tag[2:0]};

  // position to buffer word
  // an error at x^pos sits in sector byte 524 - pos/8, and positions below 104 are parity bits, which are
  // not stored. positions share a 64-bit word exactly when (pos + 24) / 64 is equal, and that word is 65
  // minus this key
  assign position = res_pos[index[2:0]];
  assign key = 7'((position + 13'd24) >> 6);
  assign bit_index = {3'd4 - position[5:3], position[2:0]};
  assign in_range = index < res_count && !res_fail && result_active;
  assign data_bit = position >= 13'd104;

  assign finish = busy && !have && !in_range;
  assign res_ready = finish;
  assign fix_slot = result_slot;
  assign fix_word = {res_tag[2:0], current_word};

  // positions come in order of the search, so those of one word are neighbours and merge into one request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      have <= 1'b0;
      index <= 4'd0;
      current_key <= 7'd0;
      current_word <= 6'd0;
      fix_mask <= 64'd0;
      fix_valid <= 1'b0;
    end else if (srst) begin
      busy <= 1'b0;
      have <= 1'b0;
      fix_valid <= 1'b0;
    end else if (!busy) begin
      busy <= res_valid;
      index <= 4'd0;
    end else if (fix_valid) begin
      if (fix_ready || !result_active) begin
        fix_valid <= 1'b0;
        have <= 1'b0;
      end
    end else if (in_range && !data_bit) begin
      index <= index + 4'd1;
    end else if (in_range && !have) begin
      index <= index + 4'd1;
      have <= 1'b1;
      current_key <= key;
      current_word <= 6'(7'd65 - key);
      fix_mask <= 64'd1 << bit_index;
    end else if (in_range && key == current_key) begin
      index <= index + 4'd1;
      fix_mask <= fix_mask | (64'd1 << bit_index);
    end else if (have) begin
      fix_valid <= result_active;
      have <= result_active;
    end else begin
      busy <= 1'b0;
    end
  end

  // sector and page bookkeeping
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      report[s] = active[s] && evt_seen[s] && settled[s] == 4'd8;
    end
    report_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (report[s]) begin
        report_slot = 2'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 4'd0;
      settled <= '0;
      uncorr <= 4'd0;
      maxerr <= '0;
      evt_seen <= 4'd0;
      erased <= 4'd0;
      page_valid <= 1'b0;
      page_slot <= 2'd0;
      page_uncorr <= 1'b0;
      page_maxerr <= 4'd0;
      corrected_evt <= 1'b0;
      corrected_bits <= 4'd0;
      uncorr_evt <= 1'b0;
      erased_evt <= 1'b0;
    end else if (srst) begin
      active <= 4'd0;
      page_valid <= 1'b0;
      corrected_evt <= 1'b0;
      uncorr_evt <= 1'b0;
      erased_evt <= 1'b0;
    end else begin
      corrected_evt <= 1'b0;
      uncorr_evt <= 1'b0;
      erased_evt <= 1'b0;
      page_valid <= 1'b0;

      // finished sector
      if (finish && result_active) begin
        settled[result_slot] <= settled[result_slot] + 4'd1;
        if (res_fail) begin
          uncorr[result_slot] <= 1'b1;
          uncorr_evt <= 1'b1;
        end else begin
          corrected_evt <= res_count != 4'd0;
          corrected_bits <= res_count;
          if (res_count > maxerr[result_slot]) begin
            maxerr[result_slot] <= res_count;
          end
        end
      end

      // page report, one slot per cycle
      if (report != 4'd0) begin
        page_valid <= 1'b1;
        page_slot <= report_slot;
        page_uncorr <= uncorr[report_slot];
        page_maxerr <= maxerr[report_slot];
        erased_evt <= erased[report_slot];
        active[report_slot] <= 1'b0;
      end

      for (int c = 0; c < 2; c++) begin
        // read event: the erased marker is known from here on
        if (evt_valid[c] && evt_op[c] == CHANNEL_READ && active[{evt_slot[c], 1'(c)}]) begin
          evt_seen[{evt_slot[c], 1'(c)}] <= 1'b1;
          erased[{evt_slot[c], 1'(c)}] <= evt_erased[c];
          if (evt_timeout[c]) begin
            active[{evt_slot[c], 1'(c)}] <= 1'b0;
          end
        end

        // a channel reset drops the reads still on the channel
        if (srst_ch[c]) begin
          for (int ab = 0; ab < 2; ab++) begin
            if (!evt_seen[{1'(ab), 1'(c)}]) begin
              active[{1'(ab), 1'(c)}] <= 1'b0;
            end
          end
        end

        // read start
        if (cmd_valid[c] && cmd_op[c] == CHANNEL_READ && !srst_ch[c]) begin
          active[{cmd_slot[c], 1'(c)}] <= 1'b1;
          settled[{cmd_slot[c], 1'(c)}] <= 4'd0;
          uncorr[{cmd_slot[c], 1'(c)}] <= 1'b0;
          maxerr[{cmd_slot[c], 1'(c)}] <= 4'd0;
          evt_seen[{cmd_slot[c], 1'(c)}] <= 1'b0;
          erased[{cmd_slot[c], 1'(c)}] <= 1'b0;
        end
      end
    end
  end

endmodule
