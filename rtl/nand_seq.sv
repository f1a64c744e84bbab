module nand_seq
  import ssr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic srst,
  input  logic test_mode,
  input  logic [31:0] timeout_cycles,

  input  logic cmd_valid,
  input  logic [1:0] cmd_op,
  input  logic cmd_slot,
  input  logic cmd_die,
  input  logic [10:0] cmd_block,
  input  logic [5:0] cmd_page,
  input  logic cmd_play,
  input  logic cmd_seq,

  output logic evt_valid,
  output logic evt_slot,
  output logic [1:0] evt_op,
  output logic evt_fail,
  output logic evt_timeout,
  output logic evt_erased,

  output logic tx_start,
  output logic tx_slot,
  input  logic tx_valid,
  input  logic [7:0] tx_byte,
  output logic tx_take,

  output logic rx_valid,
  output logic [7:0] rx_byte,
  output logic rx_slot,
  output logic rx_data,
  output logic [11:0] rx_addr,
  output logic rx_first,
  output logic rx_last,
  output logic [2:0] rx_sector,

  input  logic enc_ready,
  output logic enc_valid,
  output logic enc_first,
  output logic enc_shift,
  output logic [7:0] enc_byte,
  input  logic [7:0] enc_parity,

  output logic we_n,
  output logic re_n,
  output logic cle,
  output logic ale,
  output logic wp_n,
  output logic [1:0] ce_n,
  output logic [7:0] dq_out,
  output logic [7:0] dq_oe,
  input  logic [7:0] dq_in,
  input  logic rb_n
);

  // waits in core cycles, each above the mode 5 minimum
  localparam logic [31:0] WB_CYCLES = 32'd13;
  localparam logic [31:0] ADL_CYCLES = 32'd20;
  localparam logic [31:0] WHR_CYCLES = 32'd12;
  localparam logic [31:0] RHW_CYCLES = 32'd8;

  localparam logic [7:0] FLASH_READ = 8'h00;
  localparam logic [7:0] FLASH_READ_START = 8'h30;
  localparam logic [7:0] FLASH_CACHE_NEXT = 8'h31;
  localparam logic [7:0] FLASH_CACHE_END = 8'h3f;
  localparam logic [7:0] FLASH_PROGRAM = 8'h80;
  localparam logic [7:0] FLASH_PROGRAM_START = 8'h10;
  localparam logic [7:0] FLASH_ERASE = 8'h60;
  localparam logic [7:0] FLASH_ERASE_START = 8'hd0;
  localparam logic [7:0] FLASH_STATUS = 8'h70;
  localparam logic [7:0] FLASH_RESET = 8'hff;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_READY,
    ST_OPEN,
    ST_ADDR,
    ST_CONFIRM,
    ST_ADL,
    ST_DOUT,
    ST_WB,
    ST_BUSY,
    ST_CACHE,
    ST_DIN,
    ST_POLL,
    ST_WHR,
    ST_STATUS,
    ST_END,
    ST_RECOVER
  } state_t;

  // KIND_CONT transfers a page already moving through the cache, KIND_CLOSE ends a cache
  // sequence that the head command does not continue
  typedef enum logic [2:0] {
    KIND_INIT,
    KIND_READ,
    KIND_CONT,
    KIND_CLOSE,
    KIND_PROGRAM,
    KIND_ERASE,
    KIND_NONE
  } kind_t;

  state_t state;
  kind_t kind;
  kind_t next_kind;

  logic [1:0][1:0] entry_op;
  logic [1:0] entry_slot;
  logic [1:0] entry_die;
  logic [1:0][10:0] entry_block;
  logic [1:0][5:0] entry_page;
  logic [1:0] entry_seq;
  logic write_ptr;
  logic read_ptr;
  logic [1:0] queue_count;

  logic head_valid;
  logic [1:0] head_op;
  logic head_slot;
  logic head_die;
  logic [10:0] head_block;
  logic [5:0] head_page;
  logic head_seq;
  logic head_continues;
  logic pop;

  logic cache_open;
  logic cache_die;
  logic [10:0] cache_block;
  logic [5:0] cache_page;

  logic [31:0] wait_count;
  logic wait_done;
  logic timed_out;
  logic init_done;
  logic read_start;
  logic rb_ready;

  logic [2:0] sector;
  logic [9:0] sector_byte;
  logic marker;
  logic advance;

  logic we_n_q;
  logic re_n_q;
  logic cle_q;
  logic ale_q;
  logic wp_n_q;
  logic [1:0] ce_n_q;
  logic       ce_release;
  logic [7:0] dq_out_q;
  // one output enable for each DQ pad, so that each register sits beside its pad
  logic [7:0] dq_oe_q;
  logic [7:0] dq_seen;

  logic we_launch;
  logic re_launch;
  logic launch_cle;
  logic launch_ale;
  logic [7:0] launch_byte;
  logic [7:0] open_code;
  logic [7:0] confirm_code;
  logic [7:0] address_byte;
  logic [5:0] row_page;
  logic bus_write_state;

  logic re_fell;
  logic capture_enable;
  logic erased_marker;

  // r/b# synchronizer
  sync_bit u_rb_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rb_n),
    .q     (rb_ready)
  );

  // command queue
  assign head_valid = queue_count != 2'd0;
  assign head_op = entry_op[read_ptr];
  assign head_slot = entry_slot[read_ptr];
  assign head_die = entry_die[read_ptr];
  assign head_block = entry_block[read_ptr];
  assign head_page = entry_page[read_ptr];
  assign head_seq = entry_seq[read_ptr];
  assign pop = state == ST_END && kind != KIND_INIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_op <= '0;
      entry_slot <= '0;
      entry_die <= '0;
      entry_block <= '0;
      entry_page <= '0;
      entry_seq <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      queue_count <= 2'd0;
    end else if (srst) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (cmd_valid) begin
        entry_op[write_ptr] <= cmd_op;
        entry_slot[write_ptr] <= cmd_slot;
        entry_die[write_ptr] <= cmd_die;
        entry_block[write_ptr] <= cmd_block;
        entry_page[write_ptr] <= cmd_page;
        // the cache never runs past the last page of a block
        entry_seq[write_ptr] <= cmd_seq && cmd_op == CHANNEL_READ && cmd_page != 6'd63;
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      queue_count <= queue_count + 2'(cmd_valid) - 2'(pop);
    end
  end

  // dispatch
  assign head_continues = head_op == CHANNEL_READ
                       && head_die == cache_die
                       && head_block == cache_block
                       && head_page == cache_page;

  always_comb begin
    if (cache_open && head_continues) begin
      next_kind = KIND_CONT;
    end else if (cache_open) begin
      next_kind = KIND_CLOSE;
    end else if (head_op == CHANNEL_READ) begin
      next_kind = KIND_READ;
    end else if (head_op == CHANNEL_PROGRAM) begin
      next_kind = KIND_PROGRAM;
    end else if (head_op == CHANNEL_ERASE) begin
      next_kind = KIND_ERASE;
    end else begin
      next_kind = KIND_NONE;
    end
  end

  // flash command bytes
  always_comb begin
    case (kind)
      KIND_INIT: open_code = FLASH_RESET;
      KIND_READ: open_code = FLASH_READ;
      KIND_CONT: open_code = head_seq ? FLASH_CACHE_NEXT : FLASH_CACHE_END;
      KIND_CLOSE: open_code = FLASH_CACHE_END;
      KIND_PROGRAM: open_code = FLASH_PROGRAM;
      default: open_code = FLASH_ERASE;
    endcase

    case (kind)
      KIND_READ: confirm_code = FLASH_READ_START;
      KIND_PROGRAM: confirm_code = FLASH_PROGRAM_START;
      default: confirm_code = FLASH_ERASE_START;
    endcase
  end

  // address cycles, counted down in wait_count: two column bytes, then the row LSB first
  assign row_page = kind == KIND_ERASE ? 6'd0 : head_page;

  always_comb begin
    case (wait_count[2:0])
      3'd2: address_byte = {head_block[1:0], row_page};
      3'd1: address_byte = head_block[9:2];
      3'd0: address_byte = {7'd0, head_block[10]};
      default: address_byte = 8'h00;
    endcase
  end

  // strobe launches
  always_comb begin
    we_launch = 1'b0;
    launch_cle = 1'b0;
    launch_ale = 1'b0;
    launch_byte = 8'h00;
    case (state)
      ST_OPEN: begin
        we_launch = we_n_q;
        launch_cle = 1'b1;
        launch_byte = open_code;
      end
      ST_ADDR: begin
        we_launch = we_n_q;
        launch_ale = 1'b1;
        launch_byte = address_byte;
      end
      ST_CONFIRM: begin
        we_launch = we_n_q;
        launch_cle = 1'b1;
        launch_byte = confirm_code;
      end
      ST_CACHE: begin
        we_launch = we_n_q;
        launch_cle = 1'b1;
        launch_byte = FLASH_CACHE_NEXT;
      end
      ST_POLL: begin
        we_launch = we_n_q;
        launch_cle = 1'b1;
        launch_byte = FLASH_STATUS;
      end
      ST_DOUT: begin
        we_launch = we_n_q && enc_ready && (marker || sector_byte[9] || tx_valid);
        if (marker) begin
          launch_byte = 8'h00;
        end else if (sector_byte[9]) begin
          launch_byte = ~enc_parity;
        end else begin
          launch_byte = ~tx_byte;
        end
      end
      default: begin
      end
    endcase
    if (srst) begin
      we_launch = 1'b0;
    end
  end

  // read data is launched back to back, each RE# fall after the first at the capture of the previous byte
  always_comb begin
    re_launch = 1'b0;
    if (state == ST_DIN) begin
      re_launch = read_start || (capture_enable && !marker);
    end else if (state == ST_STATUS) begin
      re_launch = read_start;
    end
    if (srst) begin
      re_launch = 1'b0;
    end
  end

  assign tx_take = state == ST_DOUT && we_n_q && enc_ready && !marker && !sector_byte[9] && !srst;
  assign tx_slot = head_slot;
  assign wait_done = wait_count == 32'd0;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      kind <= KIND_INIT;
      wait_count <= 32'd0;
      timed_out <= 1'b0;
      init_done <= 1'b0;
      read_start <= 1'b0;
    end else if (srst) begin
      state <= ST_RECOVER;
      wait_count <= RHW_CYCLES - 32'd1;
      timed_out <= 1'b0;
      read_start <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (!init_done) begin
            kind <= KIND_INIT;
            state <= ST_READY;
            wait_count <= timeout_cycles;
          end else if (head_valid) begin
            kind <= next_kind;
            state <= next_kind == KIND_NONE ? ST_END : ST_READY;
            wait_count <= timeout_cycles;
          end
        end

        ST_READY: begin
          if (rb_ready) begin
            state <= ST_OPEN;
          end else if (wait_done) begin
            timed_out <= 1'b1;
            state <= ST_END;
          end else begin
            wait_count <= wait_count - 32'd1;
          end
        end

        ST_OPEN: begin
          if (we_launch) begin
            if (kind == KIND_READ || kind == KIND_PROGRAM) begin
              state <= ST_ADDR;
              wait_count <= 32'd4;
            end else if (kind == KIND_ERASE) begin
              state <= ST_ADDR;
              wait_count <= 32'd2;
            end else begin
              state <= ST_WB;
              wait_count <= WB_CYCLES - 32'd1;
            end
          end
        end

        ST_ADDR: begin
          if (we_launch) begin
            if (!wait_done) begin
              wait_count <= wait_count - 32'd1;
            end else if (kind == KIND_PROGRAM) begin
              state <= ST_ADL;
              wait_count <= ADL_CYCLES - 32'd1;
            end else begin
              state <= ST_CONFIRM;
            end
          end
        end

        ST_ADL: begin
          if (wait_done) begin
            state <= ST_DOUT;
          end else begin
            wait_count <= wait_count - 32'd1;
          end
        end

        ST_DOUT: begin
          if (we_launch && marker) begin
            state <= ST_CONFIRM;
          end
        end

        ST_CONFIRM, ST_CACHE: begin
          if (we_launch) begin
            state <= ST_WB;
            wait_count <= WB_CYCLES - 32'd1;
            if (state == ST_CACHE) begin
              kind <= KIND_CONT;
            end
          end
        end

        ST_WB: begin
          if (wait_done) begin
            state <= ST_BUSY;
            wait_count <= timeout_cycles;
          end else begin
            wait_count <= wait_count - 32'd1;
          end
        end

        ST_BUSY: begin
          if (rb_ready) begin
            case (kind)
              KIND_INIT: state <= ST_END;
              KIND_CLOSE: state <= ST_IDLE;
              KIND_READ: state <= head_seq ? ST_CACHE : ST_DIN;
              KIND_CONT: state <= ST_DIN;
              default: state <= ST_POLL;
            endcase
            read_start <= kind == KIND_CONT || (kind == KIND_READ && !head_seq);
          end else if (wait_done) begin
            timed_out <= 1'b1;
            state <= ST_END;
          end else begin
            wait_count <= wait_count - 32'd1;
          end
        end

        ST_POLL: begin
          if (we_launch) begin
            state <= ST_WHR;
            wait_count <= WHR_CYCLES - 32'd1;
          end
        end

        ST_WHR: begin
          if (wait_done) begin
            state <= ST_STATUS;
            read_start <= 1'b1;
          end else begin
            wait_count <= wait_count - 32'd1;
          end
        end

        ST_DIN: begin
          if (re_launch) begin
            read_start <= 1'b0;
          end
          if (capture_enable && marker) begin
            state <= ST_END;
          end
        end

        ST_STATUS: begin
          if (re_launch) begin
            read_start <= 1'b0;
          end
          if (capture_enable) begin
            state <= ST_END;
          end
        end

        ST_END: begin
          if (kind == KIND_INIT) begin
            init_done <= 1'b1;
          end
          timed_out <= 1'b0;
          state <= ST_RECOVER;
          wait_count <= RHW_CYCLES - 32'd1;
        end

        ST_RECOVER: begin
          if (wait_done) begin
            state <= ST_IDLE;
          end else begin
            wait_count <= wait_count - 32'd1;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // open cache sequence, kept through a soft reset because the flash still holds it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_open <= 1'b0;
      cache_die <= 1'b0;
      cache_block <= 11'd0;
      cache_page <= 6'd0;
    end else if (state == ST_CACHE && we_launch) begin
      cache_open <= 1'b1;
      cache_die <= head_die;
      cache_block <= head_block;
      cache_page <= head_page + 6'd1;
    end else if (state == ST_OPEN && we_launch && kind == KIND_CONT) begin
      cache_open <= head_seq;
      cache_page <= head_page + 6'd1;
    end else if (state == ST_OPEN && we_launch && kind == KIND_CLOSE) begin
      cache_open <= 1'b0;
    end else if (state == ST_END && timed_out) begin
      cache_open <= 1'b0;
    end
  end

  // page position
  assign advance = !marker && ((state == ST_DOUT && we_launch) || rx_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector <= 3'd0;
      sector_byte <= 10'd0;
      marker <= 1'b0;
    end else if (state == ST_IDLE) begin
      sector <= 3'd0;
      sector_byte <= 10'd0;
      marker <= 1'b0;
    end else if (advance) begin
      if (sector_byte == 10'(SECTOR_BYTES - 1)) begin
        sector_byte <= 10'd0;
        if (sector == 3'(SECTORS_PER_PAGE - 1)) begin
          marker <= 1'b1;
        end else begin
          sector <= sector + 3'd1;
        end
      end else begin
        sector_byte <= sector_byte + 10'd1;
      end
    end
  end

  // pad registers
  assign bus_write_state = state == ST_ADDR || state == ST_CONFIRM || state == ST_ADL || state == ST_DOUT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      we_n_q <= 1'b1;
      re_n_q <= 1'b1;
      cle_q <= 1'b0;
      ale_q <= 1'b0;
      dq_out_q <= 8'h00;
      dq_oe_q <= 8'h00;
    end else if (srst) begin
      // a strobe that is low rises first, and CLE, ALE and data are held for a cycle after it
      we_n_q <= 1'b1;
      re_n_q <= 1'b1;
      if (we_n_q) begin
        cle_q <= 1'b0;
        ale_q <= 1'b0;
        dq_oe_q <= 8'h00;
      end
    end else begin
      we_n_q <= !we_launch;
      re_n_q <= !re_launch;
      if (we_launch) begin
        cle_q <= launch_cle;
        ale_q <= launch_ale;
        dq_out_q <= launch_byte;
        dq_oe_q <= 8'hff;
      end else if (we_n_q) begin
        // one cycle after the WE# rise, which covers the CLE, ALE and data hold
        cle_q <= 1'b0;
        ale_q <= 1'b0;
        if (!bus_write_state) begin
          dq_oe_q <= 8'h00;
        end
      end
    end
  end

  // CE# rises a cycle after a soft reset that caught a strobe low, so the flash sees its hold time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_release <= 1'b0;
    end else begin
      ce_release <= srst && !(we_n_q && re_n_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_n_q <= 2'b11;
    end else if (srst || ce_release) begin
      if (we_n_q && re_n_q) begin
        ce_n_q <= 2'b11;
      end
    end else if (state == ST_IDLE && !init_done) begin
      // reset goes to both dies at once, since it only writes the bus
      ce_n_q <= 2'b00;
    end else if (state == ST_IDLE && head_valid && next_kind != KIND_NONE) begin
      if (next_kind == KIND_CLOSE ? cache_die : head_die) begin
        ce_n_q <= 2'b01;
      end else begin
        ce_n_q <= 2'b10;
      end
    end else if (state == ST_BUSY && rb_ready && kind == KIND_CLOSE) begin
      ce_n_q <= 2'b11;
    end else if (state == ST_END && !(cache_open && !timed_out)) begin
      ce_n_q <= 2'b11;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wp_n_q <= 1'b0;
    end else begin
      wp_n_q <= 1'b1;
    end
  end

  // test mode gates after the registers, because scan shifting loads them with anything
  assign we_n = we_n_q;
  assign re_n = re_n_q;
  assign cle = cle_q;
  assign ale = ale_q;
  assign dq_out = dq_out_q;
  assign ce_n = ce_n_q | {2{test_mode}};
  assign wp_n = wp_n_q & ~test_mode;
  assign dq_oe = dq_oe_q & ~{8{test_mode}};

  // In test mode the DQ inputs are held off the capture register. Scan capture then never reads the pads,
  // and while shifting the inputs have no hold check against the core clock, which they could meet only with
  // more delay than the read path's two cycles leave.
  assign dq_seen = dq_in & ~{8{test_mode}};

  // read capture, a two-cycle path from the RE# clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_fell <= 1'b0;
      capture_enable <= 1'b0;
      rx_byte <= 8'h00;
    end else begin
      re_fell <= re_launch;
      capture_enable <= re_fell;
      if (capture_enable) begin
        rx_byte <= ~dq_seen;
      end
    end
  end

  read_capture_two_cycles_after_re_fall: assert property (
    @(posedge clk) disable iff (!rst_n)
    capture_enable == ($past(re_n_q, 2) && !$past(re_n_q, 1))
  );

  // read stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= capture_enable && state == ST_DIN && !marker && !srst;
    end
  end

  assign rx_slot = head_slot;
  assign rx_data = !sector_byte[9];
  assign rx_addr = {sector, sector_byte[8:0]};
  assign rx_first = sector_byte == 10'd0;
  assign rx_last = sector_byte == 10'(SECTOR_BYTES - 1);
  assign rx_sector = sector;

  // rx_byte holds the marker inverted, so a marker with five ones or more shows three or fewer
  assign erased_marker = $countones(rx_byte) <= 3;

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_slot <= 1'b0;
      evt_op <= 2'd0;
      evt_fail <= 1'b0;
      evt_timeout <= 1'b0;
      evt_erased <= 1'b0;
    end else if (srst) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= pop;
      if (pop) begin
        evt_slot <= head_slot;
        evt_op <= head_op;
        evt_timeout <= timed_out;
        evt_fail <= !timed_out && (kind == KIND_PROGRAM || kind == KIND_ERASE) && !rx_byte[0];
        evt_erased <= !timed_out && (kind == KIND_READ || kind == KIND_CONT) && erased_marker;
      end
    end
  end

  // program stream and encoder steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_start <= 1'b0;
      enc_valid <= 1'b0;
      enc_first <= 1'b0;
      enc_shift <= 1'b0;
      enc_byte <= 8'h00;
    end else begin
      tx_start <= state == ST_OPEN && we_launch && kind == KIND_PROGRAM;
      enc_valid <= state == ST_DOUT && we_launch && !marker;
      if (state == ST_DOUT && we_launch) begin
        enc_first <= sector_byte == 10'd0;
        enc_shift <= sector_byte[9];
        enc_byte <= tx_byte;
      end
    end
  end

  // the flash outputs' hold check counts from the clk edge after WE# rises, which holds because no pad register
  // beside the strobe changes with the edge that raises WE#
  pad_registers_still_as_we_rises: assert property (
    @(posedge clk) disable iff (!rst_n || srst)
    we_n_q && !$past(we_n_q) |-> $stable({dq_out_q, dq_oe_q, cle_q, ale_q, ce_n_q})
  );

  queue_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n || srst)
    cmd_valid |-> queue_count != 2'd2 || pop
  );

endmodule
