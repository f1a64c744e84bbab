`timescale 1ns/1ps

module nand_flash (
  input  logic       active,
  input  logic       ce_n,
  input  logic       cle,
  input  logic       ale,
  input  logic       we_n,
  input  logic       re_n,
  input  logic       wp_n,
  inout  wire  [7:0] dq,
  output logic       ready
);

  localparam int PAGE_BYTES   = 4201;
  localparam int SECTOR_BYTES = 525;
  localparam int SECTORS      = 8;
  localparam int MARKER       = 4200;

  typedef logic [7:0] page_t [0:PAGE_BYTES-1];

  typedef enum int {
    IDLE,
    READ_ADDRESS,
    PROGRAM_ADDRESS,
    PROGRAM_DATA,
    ERASE_ADDRESS,
    DATA_OUT,
    STATUS_OUT
  } mode_t;

  // array and bus timing in ns, set by the bench
  real t_read      = 2000.0;
  real t_cache     = 3000.0;
  real t_program   = 20000.0;
  real t_erase     = 40000.0;
  real t_reset     = 1000.0;
  real t_busy      = 50.0;
  real t_access    = 16.0;
  real t_hold      = 15.0;

  // mode 5 minimums checked at the pins
  real min_we_low    = 10.0;
  real min_we_high   = 7.0;
  real min_re_low    = 10.0;
  real min_re_high   = 7.0;
  real min_setup     = 7.0;
  real min_latch_set = 10.0;
  real min_hold      = 5.0;
  real min_ce_setup  = 15.0;
  real min_whr       = 80.0;
  real min_adl       = 70.0;
  real min_rhw       = 100.0;
  real min_rr        = 20.0;

  // error injection
  int          error_low    = 0;
  int          error_high   = 0;
  bit          stuck        = 0;
  bit          program_fail [int];
  real         row_program_time [int];
  bit          row_program_fail [int];
  bit          erase_fail   [int];
  int          sector_errors_once [int];
  logic [7:0]  flip_once    [int];
  int unsigned seed         = 1;

  // contents, by row {block, page}
  page_t store [int];
  page_t last_flips [int];

  // activity seen by the bench
  int  array_reads     = 0;
  int  pages_delivered = 0;
  int  flips_delivered = 0;
  int  programs        = 0;
  int  program_fails   = 0;
  int  erases          = 0;
  int  erase_fails     = 0;
  int  data_bytes_out  = 0;
  int  resets          = 0;
  int  violations      = 0;
  int  program_rows [$];
  realtime program_confirms [int];
  realtime program_ends [int];

  mode_t       mode = IDLE;
  int          address_count;
  logic [39:0] address;
  int          column;
  int          row;
  bit          busy = 0;
  bit          array_busy = 0;
  bit          page_valid = 0;
  bit          cache_sequence = 0;
  int          page_row;
  int          page_flips;
  int          cache_flips;
  bit          cache_counted = 1;
  logic [7:0]  status_fail = 0;
  int          epoch = 0;
  page_t       page_reg;
  page_t       cache_reg;
  page_t       program_buffer;
  int          program_column;

  logic        drive_en = 0;
  logic [7:0]  drive_value = 8'hff;
  int          out_token = 0;
  int          shown_token = 0;

  realtime     we_fall = -1e9;
  realtime     we_rise = -1e9;
  realtime     re_fall = -1e9;
  realtime     re_rise = -1e9;
  realtime     ce_fall = -1e9;
  realtime     ce_rise = -1e9;
  realtime     latch_change = -1e9;
  realtime     dq_change = -1e9;
  realtime     last_address = -1e9;
  realtime     ready_rise = -1e9;
  bit          first_data = 0;

  assign dq = drive_en ? drive_value : 8'bz;

  initial ready = 1'b1;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic void violation(string text);
    violations++;
    $error("%m: %s at %0t", text, $realtime);
  endfunction

  function automatic logic [7:0] status_byte();
    return {wp_n, !busy, !busy && !array_busy, 3'b000, status_fail[1:0]};
  endfunction

  // array access
  function automatic void load_page(int page_row_in);
    page_t image;
    page_t flips;
    int count;
    int position;
    int sector;
    int flipped;
    bit taken [int];
    image = '{default: 8'hff};
    if (store.exists(page_row_in))
      image = store[page_row_in];
    flips = '{default: 8'h00};
    flipped = 0;
    for (sector = 0; sector < SECTORS; sector++) begin
      count = error_low;
      if (error_high > error_low)
        count = error_low + int'(next_random() % unsigned'(error_high - error_low + 1));
      if (sector_errors_once.exists(page_row_in * SECTORS + sector)) begin
        count = sector_errors_once[page_row_in * SECTORS + sector];
        sector_errors_once.delete(page_row_in * SECTORS + sector);
      end
      taken.delete();
      while (count > 0) begin
        position = int'(next_random() % (SECTOR_BYTES * 8));
        if (!taken.exists(position)) begin
          taken[position] = 1;
          flips[sector * SECTOR_BYTES + position / 8][position % 8] = 1'b1;
          count--;
          flipped++;
        end
      end
    end
    for (int column_index = 0; column_index < PAGE_BYTES; column_index++) begin
      if (flip_once.exists(page_row_in * 8192 + column_index)) begin
        flips[column_index] ^= flip_once[page_row_in * 8192 + column_index];
        flipped += $countones(flip_once[page_row_in * 8192 + column_index]);
        flip_once.delete(page_row_in * 8192 + column_index);
      end
      page_reg[column_index] = image[column_index] ^ flips[column_index];
    end
    last_flips[page_row_in] = flips;
    page_row = page_row_in;
    page_flips = flipped;
    page_valid = 1;
    array_reads++;
  endfunction

  function automatic void to_cache();
    cache_reg = page_reg;
    cache_flips = page_flips;
    cache_counted = 0;
  endfunction

  task automatic finish_busy(int my_epoch, real length);
    #(length);
    if (my_epoch != epoch)
      return;
    if (stuck)
      return;
    busy = 0;
  endtask

  // busy window and the ready pin
  always @(busy) begin
    if (busy) begin
      #(t_busy);
      if (busy)
        ready = 1'b0;
    end else begin
      ready = 1'b1;
      ready_rise = $realtime;
    end
  end

  task automatic start_read(int target_row);
    int my_epoch;
    my_epoch = ++epoch;
    busy = 1;
    array_busy = 1;
    mode = DATA_OUT;
    fork
      begin
        #(t_read);
        if (my_epoch == epoch && !stuck) begin
          load_page(target_row);
          to_cache();
          array_busy = 0;
          busy = 0;
        end
      end
    join_none
  endtask

  task automatic start_cache(bit next_page);
    int my_epoch;
    int next_row;
    my_epoch = ++epoch;
    busy = 1;
    mode = DATA_OUT;
    column = 0;
    fork
      begin
        while (array_busy && my_epoch == epoch)
          @(array_busy or epoch);
        if (my_epoch == epoch && !stuck) begin
          to_cache();
          if (next_page && page_row % 64 == 63)
            violation("31h at the last page of a block");
          else if (next_page) begin
            next_row = page_row + 1;
            array_busy = 1;
            fork
              begin
                #(t_read);
                if (my_epoch == epoch) begin
                  load_page(next_row);
                  array_busy = 0;
                end
              end
            join_none
          end
          #(t_cache);
          if (my_epoch == epoch)
            busy = 0;
        end
      end
    join_none
  endtask

  task automatic start_program(int target_row);
    int my_epoch;
    real length;
    my_epoch = ++epoch;
    busy = 1;
    mode = IDLE;
    length = row_program_time.exists(target_row) ? row_program_time[target_row] : t_program;
    program_confirms[target_row] = $realtime;
    fork
      begin
        #(length);
        if (my_epoch == epoch && !stuck) begin
          if (program_fail.exists(target_row / 64) || row_program_fail.exists(target_row)) begin
            status_fail = 8'h01;
            program_fails++;
          end else begin
            status_fail = 8'h00;
            if (store.exists(target_row))
              violation($sformatf("page %0d of block %0d programmed twice", target_row % 64, target_row / 64));
            for (int later = target_row % 64 + 1; later < 64; later++)
              if (store.exists(target_row - target_row % 64 + later))
                violation($sformatf("page %0d of block %0d programmed after page %0d", target_row % 64, target_row / 64, later));
            store[target_row] = program_buffer;
          end
          programs++;
          program_rows.push_back(target_row);
          program_ends[target_row] = $realtime;
          busy = 0;
        end
      end
    join_none
  endtask

  task automatic start_erase(int block);
    int my_epoch;
    my_epoch = ++epoch;
    busy = 1;
    mode = IDLE;
    fork
      begin
        #(t_erase);
        if (my_epoch == epoch && !stuck) begin
          if (erase_fail.exists(block)) begin
            status_fail = 8'h01;
            erase_fails++;
          end else begin
            status_fail = 8'h00;
            for (int page = 0; page < 64; page++)
              store.delete(block * 64 + page);
          end
          erases++;
          busy = 0;
        end
      end
    join_none
  endtask

  task automatic start_reset();
    int my_epoch;
    my_epoch = ++epoch;
    busy = 1;
    array_busy = 0;
    page_valid = 0;
    mode = IDLE;
    resets++;
    fork
      finish_busy(my_epoch, t_reset);
    join_none
  endtask

  // command, address and data cycles
  function automatic int row_of(int first);
    return int'(address[first*8 +: 24]);
  endfunction

  task automatic command(logic [7:0] value);
    if (busy && value != 8'h70 && value != 8'hff) begin
      violation($sformatf("command %02h while busy", value));
      return;
    end
    if (array_busy && !(value inside {8'h70, 8'hff, 8'h31, 8'h3f}))
      violation($sformatf("command %02h during a cache read", value));
    // a read cache sequence opened by 31h is ended by 3Fh (or a reset) before any other read, program or erase
    if (cache_sequence && (value inside {8'h00, 8'h80, 8'h60}))
      violation($sformatf("command %02h with a read cache sequence open, not ended by 3Fh", value));
    case (value)
      8'hff: begin
        cache_sequence = 0;
        start_reset();
      end
      8'h70: mode = STATUS_OUT;
      8'h00: begin
        mode = READ_ADDRESS;
        address_count = 0;
        address = '0;
      end
      8'h30: begin
        if (mode != READ_ADDRESS || address_count != 5)
          violation($sformatf("30h after %0d address cycles", address_count));
        else if (check_address(row_of(2), int'(address[15:0])))
          start_read(row_of(2));
      end
      8'h31, 8'h3f: begin
        if (!page_valid)
          violation($sformatf("%02h without a page read", value));
        else begin
          cache_sequence = value == 8'h31;
          start_cache(value == 8'h31);
        end
      end
      8'h80: begin
        mode = PROGRAM_ADDRESS;
        address_count = 0;
        address = '0;
        program_buffer = '{default: 8'hff};
      end
      8'h10: begin
        if (mode != PROGRAM_DATA)
          violation("10h without a complete address");
        else if (!wp_n)
          violation("program with WP# low");
        else
          start_program(row);
      end
      8'h60: begin
        mode = ERASE_ADDRESS;
        address_count = 0;
        address = '0;
      end
      8'hd0: begin
        if (mode != ERASE_ADDRESS || address_count != 3)
          violation($sformatf("D0h after %0d address cycles", address_count));
        else if (!wp_n)
          violation("erase with WP# low");
        else if (check_address(row_of(0), 0))
          start_erase(row_of(0) / 64);
      end
      default: violation($sformatf("unknown command %02h", value));
    endcase
  endtask

  function automatic bit check_address(int target_row, int target_column);
    if (target_row >= 2048 * 64 || target_column > MARKER) begin
      violation($sformatf("address out of range: row %0d column %0d", target_row, target_column));
      return 0;
    end
    row = target_row;
    column = target_column;
    return 1;
  endfunction

  task automatic address_cycle(logic [7:0] value);
    if (busy) begin
      violation("address cycle while busy");
      return;
    end
    if (!(mode inside {READ_ADDRESS, PROGRAM_ADDRESS, ERASE_ADDRESS}) || address_count >= 5) begin
      violation("unexpected address cycle");
      return;
    end
    address[address_count*8 +: 8] = value;
    address_count++;
    last_address = $realtime;
    if (mode == PROGRAM_ADDRESS && address_count == 5) begin
      if (check_address(row_of(2), int'(address[15:0]))) begin
        program_column = column;
        mode = PROGRAM_DATA;
      end
    end
  endtask

  task automatic data_cycle(logic [7:0] value);
    if (busy || mode != PROGRAM_DATA) begin
      violation("data input cycle outside a program");
      return;
    end
    if (program_column == column && $realtime - last_address < min_adl)
      violation("tADL: data input too soon after the address");
    if (program_column > MARKER) begin
      violation("program data beyond the page");
      return;
    end
    program_buffer[program_column] = value;
    program_column++;
  endtask

  // bus edges
  always @(negedge we_n) begin
    if (active && !ce_n) begin
      if (!re_n)
        violation("WE# and RE# low together");
      if ($realtime - re_rise < min_rhw)
        violation("tRHW: WE# low too soon after RE# high");
      if ($realtime - we_rise < min_we_high)
        violation("tWH: WE# high pulse too short");
      if (drive_en)
        drive_en = 0;
    end
    we_fall = $realtime;
  end

  always @(posedge we_n) begin
    logic [7:0] value;
    value = dq;
    if (active && ce_n && ce_rise == $realtime)
      violation("tCH: CE# high together with WE# high");
    if (active && !ce_n) begin
      if ($realtime - we_fall < min_we_low)
        violation("tWP: WE# low pulse too short");
      if ($realtime - ce_fall < min_ce_setup)
        violation("tCS: CE# low too late before WE# high");
      if ($realtime - latch_change < min_latch_set)
        violation("tCLS/tALS: CLE or ALE changed too late before WE# high");
      if ($realtime - dq_change < min_setup && !cle && !ale)
        violation("tDS: data changed too late before WE# high");
      if ($realtime - dq_change < min_setup && (cle || ale))
        violation("tDS: command or address changed too late before WE# high");
      if (cle && ale)
        violation("CLE and ALE high together");
      else if (cle)
        command(value);
      else if (ale)
        address_cycle(value);
      else
        data_cycle(value);
    end
    we_rise = $realtime;
  end

  always @(negedge re_n) begin
    logic [7:0] value;
    int my_token;
    if (active && !ce_n) begin
      if (!we_n)
        violation("RE# and WE# low together");
      if ($realtime - we_rise < min_whr)
        violation("tWHR: RE# low too soon after WE# high");
      if ($realtime - re_rise < min_re_high)
        violation("tREH: RE# high pulse too short");
      if (mode == READ_ADDRESS && address_count == 0 && page_valid)
        mode = DATA_OUT;
      value = 8'hff;
      if (mode == STATUS_OUT) begin
        value = status_byte();
      end else if (mode == DATA_OUT && !busy) begin
        if ($realtime - ready_rise < min_rr)
          violation("tRR: RE# low too soon after ready");
        if (column <= MARKER)
          value = cache_reg[column];
        column++;
        data_bytes_out++;
        if (!cache_counted) begin
          cache_counted = 1;
          pages_delivered++;
          flips_delivered += cache_flips;
        end
      end else begin
        violation($sformatf("RE# low with no data to output (mode %s, busy %0d)", mode.name(), busy));
      end
      my_token = ++out_token;
      drive_en = 1;
      fork
        begin
          #(t_access);
          if (out_token == my_token && !ce_n) begin
            drive_value = value;
            shown_token = my_token;
          end
        end
      join_none
    end
    re_fall = $realtime;
  end

  always @(posedge re_n) begin
    int my_token;
    if (active && !ce_n) begin
      if ($realtime - re_fall < min_re_low)
        violation("tRP: RE# low pulse too short");
      my_token = out_token;
      fork
        begin
          #(t_hold);
          if (out_token == my_token)
            drive_en = 0;
          else if (shown_token != out_token)
            drive_value = 8'(next_random());
        end
      join_none
    end
    re_rise = $realtime;
  end

  always @(negedge ce_n) ce_fall = $realtime;

  always @(posedge ce_n) begin
    drive_en = 0;
    out_token++;
    if (active && $realtime - we_rise < min_hold && we_rise > we_fall)
      violation("tCH: CE# high too soon after WE# high");
    ce_rise = $realtime;
  end

  always @(cle or ale) begin
    if (active && !ce_n && we_n && $realtime - we_rise < min_hold)
      violation("tCLH/tALH: CLE or ALE changed too soon after WE# high");
    latch_change = $realtime;
  end

  always @(dq) begin
    if (!drive_en) begin
      if (active && !ce_n && we_n && $realtime - we_rise < min_hold)
        violation("tDH: data changed too soon after WE# high");
      dq_change = $realtime;
    end
  end

  // bench controls
  function automatic void preload(int target_row, page_t page);
    store[target_row] = page;
  endfunction

  function automatic logic [7:0] peek(int target_row, int target_column);
    if (!store.exists(target_row))
      return 8'hff;
    return store[target_row][target_column];
  endfunction

  function automatic logic [7:0] flipped(int target_row, int target_column);
    if (!last_flips.exists(target_row))
      return 8'h00;
    return last_flips[target_row][target_column];
  endfunction

  function automatic bit written(int target_row);
    return store.exists(target_row);
  endfunction

  function automatic void wipe(int target_row);
    store.delete(target_row);
  endfunction

  function automatic void release_stuck();
    stuck = 0;
    epoch++;
    busy = 0;
    array_busy = 0;
  endfunction

endmodule
