module table_responder
  import ssr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tbl_valid,
  input  logic [1:0]  tbl_op,
  input  logic        tbl_table,
  input  logic [12:0] tbl_index,
  input  logic [27:0] tbl_data,
  output logic        rsp_valid,
  output logic [27:0] rsp_data,
  output logic        rsp_uncorr,
  output logic        rsp_unformatted
);

  localparam int LOOKUP_WAIT = 4;
  localparam int FORMAT_WAIT = 1026;

  // entries, and the flags of the words that hold them
  logic [27:0] map_entry [8192];
  logic [13:0] state_entry [8192];
  bit          map_formatted [4096];
  bit          state_formatted [2048];
  bit          map_broken [4096];
  bit          state_broken [2048];

  // seen by the bench
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int rebase_words = 0;
  int formats = 0;

  int          timer = 0;
  logic [27:0] answer = 28'd0;
  bit          answer_uncorr = 1'b0;
  bit          answer_unformatted = 1'b0;

  initial begin
    rsp_valid = 1'b0;
    rsp_data = 28'd0;
    rsp_uncorr = 1'b0;
    rsp_unformatted = 1'b0;
    for (int i = 0; i < 8192; i++) begin
      map_entry[i] = 28'd0;
      state_entry[i] = 14'd0;
    end
    for (int i = 0; i < 4096; i++) begin
      map_formatted[i] = 1'b0;
      map_broken[i] = 1'b0;
    end
    for (int i = 0; i < 2048; i++) begin
      state_formatted[i] = 1'b0;
      state_broken[i] = 1'b0;
    end
  end

  function automatic void fail(input string text);
    errors++;
    $display("%0t ns table check failed: %s", $realtime, text);
  endfunction

  function automatic void format_all();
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
  endfunction

  task automatic serve();
    int word;
    logic [11:0] count;
    bit usable;
    answer = 28'd0;
    timer = LOOKUP_WAIT;
    if (tbl_table == TABLE_MAP) begin
      word = int'(tbl_index) / 2;
      answer_uncorr = map_broken[word];
      answer_unformatted = !map_formatted[word] && !map_broken[word];
    end else begin
      word = int'(tbl_index) / 4;
      answer_uncorr = state_broken[word];
      answer_unformatted = !state_formatted[word] && !state_broken[word];
    end
    usable = !answer_uncorr && !answer_unformatted;

    case (tbl_op)
      TABLE_READ: begin
        reads++;
        if (tbl_data != 28'd0) fail("read request carries data");
        answer = (tbl_table == TABLE_MAP) ? map_entry[tbl_index] : {14'd0, state_entry[tbl_index]};
      end
      TABLE_WRITE: begin
        writes++;
        if (tbl_table == TABLE_MAP && tbl_data[19:13] != 7'd0) fail("map entry written with reserved bits set");
        if (tbl_table == TABLE_STATE && tbl_data[27:14] != 14'd0) fail("state entry wider than 14 bits");
        if (usable && tbl_table == TABLE_MAP) map_entry[tbl_index] = tbl_data;
        if (usable && tbl_table == TABLE_STATE) state_entry[tbl_index] = tbl_data[13:0];
        answer = tbl_data;
      end
      TABLE_REBASE: begin
        rebase_words++;
        if (tbl_table != TABLE_STATE) fail("rebase of a map word");
        if (int'(tbl_index) != 4 * (rebase_words - 1)) begin
          fail($sformatf("rebase of index %0d, expected %0d", tbl_index, 4 * (rebase_words - 1)));
        end
        if (tbl_data != 28'd0) fail("rebase request carries data");
        if (usable) begin
          for (int e = 0; e < 4; e++) begin
            if (state_entry[4 * word + e][13:12] < BLOCK_BAD) begin
              count = state_entry[4 * word + e][11:0];
              state_entry[4 * word + e][11:0] = (count >= 12'd2048) ? count - 12'd2048 : 12'd0;
            end
          end
        end
      end
      default: begin
        formats++;
        if (tbl_index != 13'd0 || tbl_data != 28'd0) fail("format request carries an index or data");
        timer = FORMAT_WAIT;
        answer_uncorr = 1'b0;
        answer_unformatted = 1'b0;
        format_all();
      end
    endcase
  endtask

  // a request seen at the falling edge after E0 is answered from E4 to E5
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer = 0;
      rsp_valid = 1'b0;
      rsp_data = 28'd0;
      rsp_uncorr = 1'b0;
      rsp_unformatted = 1'b0;
    end else begin
      rsp_valid = 1'b0;
      rsp_data = 28'd0;
      rsp_uncorr = 1'b0;
      rsp_unformatted = 1'b0;
      if (timer > 0) begin
        timer--;
        if (timer == 0) begin
          rsp_valid = 1'b1;
          rsp_data = answer;
          rsp_uncorr = answer_uncorr;
          rsp_unformatted = answer_unformatted;
        end
      end
      if (tbl_valid) begin
        if (timer != 0) fail("request while another is outstanding");
        serve();
      end
    end
  end

endmodule
