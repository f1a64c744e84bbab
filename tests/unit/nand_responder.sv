`timescale 1ns/1ps

module nand_responder (
  input  logic we_n,
  input  logic re_n,
  input  logic cle,
  input  logic ale,
  input  logic wp_n,
  input  logic [1:0] ce_n,
  input  logic [7:0] dq_host,
  input  logic dq_host_oe,
  output logic [7:0] dq_flash,
  output logic dq_flash_oe,
  output logic rb_n
);

  localparam int PAGE_BYTES = 4201;

  // array times in ns
  realtime t_read = 25000.0;
  realtime t_cache = 2000.0;
  realtime t_program = 60000.0;
  realtime t_erase = 150000.0;
  realtime t_reset = 5000.0;

  // ONFI SDR mode 5 minimums, and the worst tWB and tRHZ
  localparam realtime MIN_WE_LOW = 10.0;
  localparam realtime MIN_WE_HIGH = 7.0;
  localparam realtime MIN_WE_CYCLE = 20.0;
  localparam realtime MIN_RE_LOW = 10.0;
  localparam realtime MIN_RE_HIGH = 7.0;
  localparam realtime MIN_RE_CYCLE = 20.0;
  localparam realtime MIN_LATCH_SETUP = 10.0;
  localparam realtime MIN_DATA_SETUP = 7.0;
  localparam realtime MIN_HOLD = 5.0;
  localparam realtime MIN_CE_SETUP = 20.0;
  localparam realtime MIN_WHR = 80.0;
  localparam realtime MIN_ADL = 70.0;
  localparam realtime MIN_RHW = 100.0;
  localparam realtime MIN_RR = 20.0;
  localparam realtime MAX_WB = 100.0;
  localparam realtime MAX_RHZ = 100.0;
  localparam realtime ACCESS = 16.0;
  localparam realtime OUTPUT_HOLD = 5.0;

  typedef enum int {
    IDLE,
    READ_ADDRESS,
    PROGRAM_ADDRESS,
    PROGRAM_DATA,
    ERASE_ADDRESS,
    DATA_OUT
  } mode_t;

  // contents keyed by {die, row, column}; absent bytes read as erased
  logic [7:0] memory [longint];
  bit program_fail [longint];
  bit erase_fail [longint];
  bit stuck = 1'b0;

  // seen by the bench
  int errors = 0;
  int resets = 0;
  logic [7:0] commands [$];

  mode_t mode = IDLE;
  bit reset_seen = 1'b0;
  bit status_mode = 1'b0;
  bit busy = 1'b0;
  bit cache_active = 1'b0;
  bit last_fail = 1'b0;
  int die = 0;
  int address_count = 0;
  logic [7:0] address [5];
  int row = 0;
  int array_row = 0;
  int column = 0;
  logic [7:0] page_register [PAGE_BYTES];
  logic [7:0] output_register [PAGE_BYTES];
  logic [7:0] program_buffer [PAGE_BYTES];
  int busy_token = 0;
  bit rb_q = 1'b1;

  realtime array_until = 0.0;
  realtime ready_time = 0.0;
  realtime we_fall = -1000.0;
  realtime we_rise = -1000.0;
  realtime re_fall = -1000.0;
  realtime re_rise = -1000.0;
  realtime latch_change = -1000.0;
  realtime data_change = -1000.0;
  realtime last_address_rise = -1000.0;
  realtime ce_fall [2] = '{-1000.0, -1000.0};
  bit first_data = 1'b0;

  assign rb_n = rb_q && !stuck;

  initial begin
    dq_flash = 8'h00;
    dq_flash_oe = 1'b0;
  end

  function automatic void error(string text);
    errors++;
    $display("%0t ns responder %m: %s", $realtime, text);
  endfunction

  function automatic longint key(int die_index, int row_index, int column_index);
    return (longint'(die_index) << 32) | (longint'(row_index) << 13) | longint'(column_index);
  endfunction

  function automatic logic [7:0] stored(int die_index, int row_index, int column_index);
    longint k = key(die_index, row_index, column_index);
    if (memory.exists(k)) begin
      return memory[k];
    end
    return 8'hff;
  endfunction

  function automatic void load_page(int die_index, int row_index);
    for (int i = 0; i < PAGE_BYTES; i++) begin
      page_register[i] = stored(die_index, row_index, i);
    end
  endfunction

  // busy window: R/B# falls at the worst tWB and rises when the array is done
  task automatic go_busy(realtime duration);
    int token;
    busy = 1'b1;
    busy_token++;
    token = busy_token;
    fork
      begin
        #(MAX_WB);
        if (token == busy_token) begin
          rb_q = 1'b0;
        end
        #(duration);
        if (token == busy_token) begin
          rb_q = 1'b1;
          busy = 1'b0;
          ready_time = $realtime;
        end
      end
    join_none
  endtask

  // strobe timing
  always @(negedge we_n) begin
    if (ce_n != 2'b11) begin
      if ($realtime - we_rise < MIN_WE_HIGH) error("tWH");
      if ($realtime - we_fall < MIN_WE_CYCLE) error("tWC");
      if ($realtime - re_rise < MIN_RHW) error("tRHW");
      we_fall = $realtime;
    end
  end

  always @(negedge re_n) begin
    if (ce_n != 2'b11) begin
      if ($realtime - re_rise < MIN_RE_HIGH) error("tREH");
      if ($realtime - re_fall < MIN_RE_CYCLE) error("tRC");
      if ($realtime - we_rise < MIN_WHR) error("tWHR");
      if ($realtime - ready_time < MIN_RR) error("tRR");
      if (we_n == 1'b0) error("RE# and WE# low together");
      re_fall = $realtime;
    end
  end

  always @(posedge re_n) begin
    if (ce_n != 2'b11) begin
      if ($realtime - re_fall < MIN_RE_LOW) error("tRP");
      re_rise = $realtime;
    end
    fork
      begin
        automatic realtime rise = $realtime;
        #(MAX_RHZ);
        if (re_rise == rise && re_n) begin
          dq_flash_oe = 1'b0;
        end
      end
    join_none
  end

  always @(cle or ale) begin
    if (ce_n != 2'b11 && $realtime - we_rise < MIN_HOLD) error("tCLH/tALH");
    latch_change = $realtime;
  end

  always @(dq_host or dq_host_oe) begin
    if (ce_n != 2'b11 && dq_host_oe && $realtime - we_rise < MIN_HOLD) error("tDH");
    data_change = $realtime;
  end

  always @(negedge ce_n[0]) ce_fall[0] = $realtime;
  always @(negedge ce_n[1]) ce_fall[1] = $realtime;

  always @(posedge ce_n[0] or posedge ce_n[1]) begin
    fork
      begin
        #30.0;
        if (ce_n == 2'b11) begin
          dq_flash_oe = 1'b0;
        end
      end
    join_none
  end

  always @(dq_host_oe or dq_flash_oe) begin
    if (dq_host_oe && dq_flash_oe) error("DQ driven from both ends");
  end

  // bus cycles, latched on the WE# rise
  always @(posedge we_n) begin
    automatic logic [7:0] value = dq_host;
    if (ce_n != 2'b11) begin
      if ($realtime - we_fall < MIN_WE_LOW) error("tWP");
      if ($realtime - latch_change < MIN_LATCH_SETUP) error("tCLS/tALS");
      if ($realtime - data_change < MIN_DATA_SETUP) error("tDS");
      if (!dq_host_oe) error("WE# cycle with DQ not driven");
      if (cle && ale) error("CLE and ALE together");
      if (ce_n == 2'b00 && !(cle && value == 8'hff)) error("both dies selected");
      die = ce_n[0] ? 1 : 0;
      if ($realtime - ce_fall[die] < MIN_CE_SETUP) error("tCS");
      if (cle) begin
        command(value);
      end else if (ale) begin
        address_cycle(value);
      end else begin
        data_cycle(value);
      end
      we_rise = $realtime;
    end
  end

  task automatic command(logic [7:0] value);
    commands.push_back(value);
    if (!reset_seen && value != 8'hff) error($sformatf("command %02h before reset", value));
    if (busy && value != 8'h70 && value != 8'hff) error($sformatf("command %02h while busy", value));
    if (value inside {8'h00, 8'h80, 8'h60} && cache_active) error($sformatf("command %02h in a cache sequence", value));
    if (value != 8'h70) begin
      status_mode = 1'b0;
    end
    case (value)
      8'hff: begin
        reset_seen = 1'b1;
        resets++;
        mode = IDLE;
        cache_active = 1'b0;
        go_busy(t_reset);
      end
      8'h70: begin
        status_mode = 1'b1;
      end
      8'h00: begin
        mode = READ_ADDRESS;
        address_count = 0;
      end
      8'h30: begin
        if (mode != READ_ADDRESS || address_count != 5) error("30h without a read address");
        load_page(die, row);
        output_register = page_register;
        array_row = row;
        column = 0;
        mode = DATA_OUT;
        go_busy(t_read);
      end
      8'h31, 8'h3f: begin
        realtime wait_time;
        if (mode != DATA_OUT) error("cache command without a read");
        wait_time = array_until > $realtime ? array_until - $realtime : 0.0;
        output_register = page_register;
        column = 0;
        go_busy(wait_time + t_cache);
        if (value == 8'h31) begin
          array_row = array_row + 1;
          load_page(die, array_row);
          array_until = $realtime + wait_time + t_cache + t_read;
          cache_active = 1'b1;
        end else begin
          cache_active = 1'b0;
        end
      end
      8'h80: begin
        mode = PROGRAM_ADDRESS;
        address_count = 0;
        program_buffer = '{default: 8'hff};
      end
      8'h10: begin
        if (mode != PROGRAM_DATA) error("10h without program data");
        if (!wp_n) error("program with WP# low");
        last_fail = program_fail.exists(key(die, row >> 6, 0));
        if (!last_fail) begin
          for (int i = 0; i < PAGE_BYTES; i++) begin
            memory[key(die, row, i)] = program_buffer[i];
          end
        end
        mode = IDLE;
        go_busy(t_program);
      end
      8'h60: begin
        mode = ERASE_ADDRESS;
        address_count = 0;
      end
      8'hd0: begin
        if (mode != ERASE_ADDRESS || address_count != 3) error("D0h without an erase address");
        if (!wp_n) error("erase with WP# low");
        last_fail = erase_fail.exists(key(die, row >> 6, 0));
        if (!last_fail) begin
          for (int p = 0; p < 64; p++) begin
            for (int i = 0; i < PAGE_BYTES; i++) begin
              memory.delete(key(die, (row & ~63) + p, i));
            end
          end
        end
        mode = IDLE;
        go_busy(t_erase);
      end
      default: error($sformatf("unknown command %02h", value));
    endcase
  endtask

  task automatic address_cycle(logic [7:0] value);
    int count = mode == ERASE_ADDRESS ? 3 : 5;
    if (!(mode inside {READ_ADDRESS, PROGRAM_ADDRESS, ERASE_ADDRESS}) || address_count >= count) begin
      error("unexpected address cycle");
      return;
    end
    address[address_count] = value;
    address_count++;
    last_address_rise = $realtime;
    first_data = 1'b1;
    if (address_count == count && count == 5) begin
      if (address[0] != 8'h00 || address[1] != 8'h00) error("column address not zero");
      row = int'(address[2]) | (int'(address[3]) << 8) | (int'(address[4]) << 16);
      column = 0;
      if (mode == PROGRAM_ADDRESS) begin
        mode = PROGRAM_DATA;
      end
    end else if (address_count == count) begin
      row = int'(address[0]) | (int'(address[1]) << 8) | (int'(address[2]) << 16);
    end
  endtask

  task automatic data_cycle(logic [7:0] value);
    if (mode != PROGRAM_DATA) begin
      error("data cycle outside a program");
      return;
    end
    if (first_data && $realtime - last_address_rise < MIN_ADL) error("tADL");
    first_data = 1'b0;
    if (column >= PAGE_BYTES) begin
      error("program data beyond the page");
      return;
    end
    program_buffer[column] = value;
    column++;
  endtask

  // read data: invalid after the output hold, valid after the access time
  always @(negedge re_n) begin
    if (ce_n != 2'b11) begin
      automatic logic [7:0] value = 8'h00;
      if (status_mode) begin
        value = {1'b1, !busy, array_until <= $realtime, 4'd0, last_fail};
      end else if (busy) begin
        error("data read while busy");
      end else if (mode != DATA_OUT || column >= PAGE_BYTES) begin
        error("RE# with no data to give");
      end else begin
        value = output_register[column];
        column++;
      end
      dq_flash_oe = 1'b1;
      fork
        begin
          #(OUTPUT_HOLD);
          dq_flash = 8'h96;
          #(ACCESS - OUTPUT_HOLD);
          dq_flash = value;
        end
      join_none
    end
  end

endmodule
