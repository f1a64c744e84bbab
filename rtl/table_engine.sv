module table_engine
  import ssr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req_valid,
  input  logic [1:0]       req_op,
  input  logic             req_table,
  input  logic [12:0]      req_index,
  input  logic [27:0]      req_data,
  output logic [2:0]       rsp_valid,
  output logic [2:0][27:0] rsp_data,
  output logic [2:0]       rsp_corrected,
  output logic [2:0]       rsp_uncorr,
  output logic [2:0]       rsp_unformatted,

  input  logic             dbg_valid,
  input  logic [1:0]       dbg_op,
  input  logic [2:0]       dbg_macro,
  input  logic [9:0]       dbg_row,
  input  logic [56:0]      dbg_wdata,
  input  logic [5:0]       dbg_bit,
  output logic             dbg_done,
  output logic [63:0]      dbg_rdata,
  output logic             dbg_corrected,
  output logic             dbg_uncorr,
  output logic             dbg_unformatted,

  output logic             corrected_evt,
  output logic             uncorr_evt,
  output logic [12:0]      uncorr_addr,
  output logic             busy,

  output logic [5:0]       mem_men,
  output logic [5:0]       mem_wen,
  output logic [5:0]       mem_ren,
  output logic [5:0][9:0]  mem_addr,
  output logic [5:0][63:0] mem_din,
  input  logic [5:0][63:0] mem_dout
);

  localparam logic [1:0] DEBUG_READ  = 2'd0;
  localparam logic [1:0] DEBUG_WRITE = 2'd1;
  localparam logic [1:0] DEBUG_FLIP  = 2'd2;
  localparam int         LAST_ROW    = 1023;

  function automatic logic [13:0] rebased(logic [13:0] entry);
    if (entry[13]) begin
      return entry;
    end
    if (entry[11]) begin
      return {entry[13:12], 1'b0, entry[10:0]};
    end
    return {entry[13:12], 12'd0};
  endfunction

  function automatic logic [5:0] macro_select(logic [2:0] macro);
    logic [5:0] select;
    for (int m = 0; m < 6; m++) begin
      select[m] = (macro == 3'(m));
    end
    return select;
  endfunction

  // request decode (E0 to E1)
  logic [2:0] req_macro;
  logic [9:0] req_row;
  logic [1:0] req_entry;

  always_comb begin
    if (req_table == TABLE_STATE) begin
      req_macro = {2'b10, req_index[12]};
      req_row = req_index[11:2];
      req_entry = req_index[1:0];
    end else begin
      req_macro = {1'b0, req_index[12:11]};
      req_row = req_index[10:1];
      req_entry = {1'b0, req_index[0]};
    end
  end

  logic       start_read;
  logic       start_format;
  logic       start_debug_write;
  logic [2:0] start_macro;
  logic [9:0] start_row;

  assign start_read = (req_valid && req_op != TABLE_FORMAT) || (dbg_valid && dbg_op != DEBUG_WRITE);
  assign start_format = req_valid && req_op == TABLE_FORMAT;
  assign start_debug_write = dbg_valid && dbg_op == DEBUG_WRITE;
  assign start_macro = dbg_valid ? dbg_macro : req_macro;
  assign start_row = dbg_valid ? dbg_row : req_row;

  // operation register, held until the operation ends
  logic        op_debug;
  logic [1:0]  op_code;
  logic        op_table;
  logic [2:0]  op_macro;
  logic [9:0]  op_row;
  logic [1:0]  op_entry;
  logic [27:0] op_data;
  logic [2:0]  stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_debug <= 1'b0;
      op_code <= 2'd0;
      op_table <= 1'b0;
      op_macro <= 3'd0;
      op_row <= 10'd0;
      op_entry <= 2'd0;
      op_data <= 28'd0;
    end else if (req_valid || dbg_valid) begin
      op_debug <= !req_valid;
      op_code <= req_valid ? req_op : dbg_op;
      op_table <= req_table;
      op_macro <= start_macro;
      op_row <= start_row;
      op_entry <= req_entry;
      op_data <= req_valid ? req_data : {22'd0, dbg_bit};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 3'd0;
    end else begin
      stage <= {stage[1:0], start_read};
    end
  end

  // read data (E3 to E4)
  logic [63:0] raw;
  logic [56:0] word;
  logic        single;
  logic        double;
  logic        unformatted;

  always_comb begin
    raw = '0;
    for (int m = 0; m < 6; m++) begin
      if (op_macro == 3'(m)) begin
        raw = mem_dout[m];
      end
    end
  end

  secded_decode u_decode (
    .code          (raw),
    .data          (word),
    .corrected     (single),
    .uncorrectable (double)
  );

  assign unformatted = !double && !word[WORD_SPARE_BIT];

  // entry update
  logic [56:0] merged;
  logic [27:0] entry;

  always_comb begin
    merged = word;
    if (op_code == TABLE_WRITE) begin
      if (op_table == TABLE_STATE) begin
        for (int e = 0; e < 4; e++) begin
          if (op_entry == 2'(e)) begin
            merged[14*e +: 14] = op_data[13:0];
          end
        end
      end else begin
        for (int e = 0; e < 2; e++) begin
          if (op_entry[0] == 1'(e)) begin
            merged[28*e +: 28] = op_data;
          end
        end
      end
    end else if (op_code == TABLE_REBASE) begin
      for (int e = 0; e < 4; e++) begin
        merged[14*e +: 14] = rebased(word[14*e +: 14]);
      end
    end
  end

  always_comb begin
    entry = '0;
    if (op_table == TABLE_STATE) begin
      for (int e = 0; e < 4; e++) begin
        if (op_entry == 2'(e)) begin
          entry[13:0] = merged[14*e +: 14];
        end
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (op_entry[0] == 1'(e)) begin
          entry = merged[28*e +: 28];
        end
      end
    end
  end

  // a read-modify-write over a double error or an unformatted word writes nothing.
  // a raw debug read writes nothing back either, so an injected error stays in place
  logic decode_request;
  logic decode_debug;
  logic merge_ok;
  logic write_back;
  logic flip_back;

  assign decode_request = stage[2] && !op_debug;
  assign decode_debug = stage[2] && op_debug;
  assign merge_ok = !double && !unformatted;
  assign write_back = decode_request && (single || (op_code != TABLE_READ && merge_ok));
  assign flip_back = decode_debug && op_code == DEBUG_FLIP;

  // write stage (E4 to E5), also format rows and debug writes
  logic        wr_valid;
  logic        wr_format;
  logic        wr_debug;
  logic        wr_raw;
  logic [5:0]  wr_select;
  logic [9:0]  wr_row;
  logic [63:0] wr_word;
  logic        format_done;

  assign format_done = wr_format && wr_row == 10'(LAST_ROW);

  // The write stage clears on a clock edge. The wrappers take the write from it at E5, so an asynchronous clear
  // could change the row or the data under a write enable that the wrappers still take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_format <= 1'b0;
      wr_debug <= 1'b0;
      wr_raw <= 1'b0;
      wr_select <= 6'd0;
      wr_row <= 10'd0;
      wr_word <= 64'd0;
    end else if (start_format) begin
      wr_valid <= 1'b1;
      wr_format <= 1'b1;
      wr_debug <= 1'b0;
      wr_raw <= 1'b0;
      wr_select <= 6'b111111;
      wr_row <= 10'd0;
      wr_word <= 64'(57'(1) << WORD_SPARE_BIT);
    end else if (start_debug_write) begin
      wr_valid <= 1'b1;
      wr_format <= 1'b0;
      wr_debug <= 1'b1;
      wr_raw <= 1'b0;
      wr_select <= macro_select(dbg_macro);
      wr_row <= dbg_row;
      wr_word <= 64'(dbg_wdata);
    end else if (write_back || flip_back) begin
      wr_valid <= 1'b1;
      wr_format <= 1'b0;
      wr_debug <= 1'b0;
      wr_raw <= flip_back;
      wr_select <= macro_select(op_macro);
      wr_row <= op_row;
      wr_word <= flip_back ? raw ^ (64'd1 << op_data[5:0]) : 64'(merge_ok ? merged : word);
    end else if (wr_format && !format_done) begin
      wr_row <= wr_row + 10'd1;
    end else begin
      wr_valid <= 1'b0;
      wr_format <= 1'b0;
      wr_debug <= 1'b0;
    end
  end

  // wrapper inputs, one row bus and one data bus for all six.
  // the row select is the early wr_valid and not the late voted req_valid, which never coincide
  logic [5:0]  read_select;
  logic [63:0] encoded;

  secded_encode u_encode (
    .data (wr_word[56:0]),
    .code (encoded)
  );

  assign read_select = start_read ? macro_select(start_macro) : 6'd0;
  assign mem_ren = read_select;
  assign mem_wen = wr_valid ? wr_select : 6'd0;
  assign mem_men = read_select | mem_wen;

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      mem_addr[m] = wr_valid ? wr_row : start_row;
      mem_din[m] = wr_raw ? wr_word : encoded;
    end
  end

  assign busy = (stage != 3'd0) || wr_valid;

  // result registers, one for each copy, so that no single register feeds all three
  logic        respond;
  logic [2:0]  flags;

  assign respond = decode_request || format_done;
  assign flags = decode_request ? {single, double, unformatted} : 3'd0;

  (* keep *) logic        rsp_valid_copy0;
  (* keep *) logic        rsp_valid_copy1;
  (* keep *) logic        rsp_valid_copy2;
  (* keep *) logic [27:0] rsp_data_copy0;
  (* keep *) logic [27:0] rsp_data_copy1;
  (* keep *) logic [27:0] rsp_data_copy2;
  (* keep *) logic [2:0]  rsp_flags_copy0;
  (* keep *) logic [2:0]  rsp_flags_copy1;
  (* keep *) logic [2:0]  rsp_flags_copy2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_copy0 <= 1'b0;
      rsp_valid_copy1 <= 1'b0;
      rsp_valid_copy2 <= 1'b0;
      rsp_data_copy0 <= 28'd0;
      rsp_data_copy1 <= 28'd0;
      rsp_data_copy2 <= 28'd0;
      rsp_flags_copy0 <= 3'd0;
      rsp_flags_copy1 <= 3'd0;
      rsp_flags_copy2 <= 3'd0;
    end else begin
      rsp_valid_copy0 <= respond;
      rsp_valid_copy1 <= respond;
      rsp_valid_copy2 <= respond;
      rsp_data_copy0 <= entry;
      rsp_data_copy1 <= entry;
      rsp_data_copy2 <= entry;
      rsp_flags_copy0 <= flags;
      rsp_flags_copy1 <= flags;
      rsp_flags_copy2 <= flags;
    end
  end

  assign rsp_valid = {rsp_valid_copy2, rsp_valid_copy1, rsp_valid_copy0};
  assign rsp_data = {rsp_data_copy2, rsp_data_copy1, rsp_data_copy0};
  assign rsp_corrected = {rsp_flags_copy2[2], rsp_flags_copy1[2], rsp_flags_copy0[2]};
  assign rsp_uncorr = {rsp_flags_copy2[1], rsp_flags_copy1[1], rsp_flags_copy0[1]};
  assign rsp_unformatted = {rsp_flags_copy2[0], rsp_flags_copy1[0], rsp_flags_copy0[0]};

  // events of the request path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_evt <= 1'b0;
      uncorr_evt <= 1'b0;
      uncorr_addr <= 13'd0;
    end else begin
      corrected_evt <= decode_request && single;
      uncorr_evt <= decode_request && double;
      if (decode_request && double) begin
        uncorr_addr <= {op_macro, op_row};
      end
    end
  end

  // debug results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dbg_done <= 1'b0;
      dbg_rdata <= 64'd0;
      dbg_corrected <= 1'b0;
      dbg_uncorr <= 1'b0;
      dbg_unformatted <= 1'b0;
    end else begin
      dbg_done <= decode_debug || (wr_valid && wr_debug);
      if (start_debug_write) begin
        dbg_corrected <= 1'b0;
        dbg_uncorr <= 1'b0;
        dbg_unformatted <= 1'b0;
      end else if (decode_debug) begin
        dbg_rdata <= raw;
        dbg_corrected <= single;
        dbg_uncorr <= double;
        dbg_unformatted <= unformatted;
      end
    end
  end

  // verilator lint_off SYNCASYNCNET
  // a lookup reaches the copies five edges after E0: req_valid seen at E1, rsp_valid at E5
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(req_valid && req_op == TABLE_READ, 4) |-> rsp_valid == 3'b111);

  assert property (@(posedge clk) disable iff (!rst_n)
    req_valid || dbg_valid |-> !busy && !(req_valid && dbg_valid));
  // verilator lint_on SYNCASYNCNET

endmodule
