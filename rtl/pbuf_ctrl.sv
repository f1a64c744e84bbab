module pbuf_ctrl
  import ssr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             srst_rec,
  input  logic             srst_pb,
  input  logic [1:0]       srst_ch,
  input  logic             srst_codec,
  input  logic             fifo_valid,
  input  logic [7:0]       fifo_byte,
  output logic             fifo_take,
  input  logic             rec_go,
  input  logic [15:0]      rec_pages,
  input  logic             busy,
  output logic             rec_open,
  output logic             rec_overrun_evt,
  input  logic [1:0]       tx_start,
  input  logic [1:0]       tx_slot,
  output logic [1:0]       tx_valid,
  output logic [1:0][7:0]  tx_byte,
  input  logic [1:0]       tx_take,
  input  logic [1:0]       rx_valid,
  input  logic [1:0]       rx_slot,
  input  logic [1:0]       rx_data,
  input  logic [1:0][7:0]  rx_byte,
  input  logic [1:0][11:0] rx_addr,
  input  logic [1:0]       evt_valid,
  input  logic [1:0]       evt_slot,
  input  logic [1:0]       evt_fail,
  input  logic [1:0]       evt_timeout,
  input  logic [1:0]       evt_abort,
  input  logic [1:0]       evt_erased,
  input  logic [1:0][1:0]  evt_op,
  input  logic [1:0]       cmd_valid,
  input  logic [1:0]       cmd_slot,
  input  logic [1:0]       cmd_play,
  input  logic [1:0][1:0]  cmd_op,
  input  logic             fix_valid,
  input  logic [1:0]       fix_slot,
  input  logic [8:0]       fix_word,
  input  logic [63:0]      fix_mask,
  output logic             fix_ready,
  input  logic             page_valid,
  input  logic [1:0]       page_slot,
  input  logic             page_uncorr,
  input  logic [3:0]       page_maxerr,
  output logic             pb_valid,
  output logic [7:0]       pb_byte,
  output logic             pb_last,
  input  logic             pb_take,
  output logic [3:0]       slot_done,
  output logic [3:0]       slot_fail,
  output logic [3:0]       slot_timeout,
  output logic [3:0]       slot_uncorr,
  output logic [3:0]       slot_erased,
  output logic [3:0]       slot_abort,
  output logic [3:0]       slot_full,
  output logic [3:0][3:0]  slot_maxerr,
  input  logic [3:0]       slot_ack,
  output logic [3:0]       mem_men,
  output logic [3:0]       mem_wen,
  output logic [3:0]       mem_ren,
  output logic [3:0][8:0]  mem_addr,
  output logic [3:0][63:0] mem_din,
  input  logic [3:0][63:0] mem_dout
);

  localparam logic [2:0] PHASE_FREE      = 3'd0;
  localparam logic [2:0] PHASE_FILLING   = 3'd1;
  localparam logic [2:0] PHASE_FULL      = 3'd2;
  localparam logic [2:0] PHASE_PROGRAM   = 3'd3;
  localparam logic [2:0] PHASE_READ      = 3'd4;
  localparam logic [2:0] PHASE_PLAY_WAIT = 3'd5;
  localparam logic [2:0] PHASE_PLAYING   = 3'd6;

  // slot use
  logic [3:0][2:0] phase;
  logic [3:0]      seq_busy;
  logic [3:0]      page_wait;
  logic [3:0]      play;
  logic [3:0]      play_abort;
  logic [3:0][2:0] play_tag;
  logic [3:0]      available;
  logic [3:0]      read_finish;

  // record
  logic [15:0]     pages_left;
  logic            abort_pending;
  logic [1:0]      fill_slot;
  logic [11:0]     fill_count;
  logic [7:0][7:0] rec_word;
  logic            rec_write;
  logic [8:0]      rec_write_addr;
  logic [1:0]      rec_write_slot;
  logic            rec_grant;
  logic            filling;
  logic            claim;
  logic            accept;
  logic            page_end;
  logic            discard;
  logic            close;
  logic            abort_report;

  // program streams
  logic [1:0]      tx_ab;
  logic [1:0]      tx_fetch;
  logic [1:0][8:0] tx_fetch_addr;
  logic [1:0][63:0] tx_word_in;

  // read data
  logic [1:0][7:0][7:0] rx_word;
  logic [1:0][8:0] rx_word_addr;
  logic [1:0]      rx_ab;
  logic [1:0]      rx_partial;
  logic [1:0]      rx_write;

  // correction
  logic [1:0]      fix_step;
  logic            fix_channel;
  logic            fix_blocked;
  logic            fix_write_blocked;
  logic [63:0]     fix_data;
  logic [1:0][63:0] write_data;
  logic            fix_hit;
  logic            fix_read;
  logic            fix_commit;

  // playback
  logic [2:0]      push_count;
  logic [2:0]      play_count;
  logic [1:0]      push;
  logic [1:0]      push_offset;
  logic [3:0]      candidate;
  logic            found;
  logic [1:0]      next_slot;
  logic            player_busy;
  logic [1:0]      play_slot;
  logic            play_start;
  logic            play_skip;
  logic            play_end;
  logic            pb_fetch;
  logic [8:0]      pb_fetch_addr;
  logic            pb_load;
  logic [63:0]     shared_word;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      available[s] = phase[s] == PHASE_FREE && !seq_busy[s] && !slot_full[s]
                     && !slot_done[s] && !slot_abort[s];
      read_finish[s] = phase[s] == PHASE_READ && !seq_busy[s] && !page_wait[s];
    end
  end

  // record fill
  assign filling = phase[fill_slot] == PHASE_FILLING;
  assign claim = pages_left != 16'd0 && available[fill_slot] && !srst_rec && !rec_go;
  assign fifo_take = fifo_valid && !srst_rec && ((filling && !rec_write) || !rec_open);
  assign accept = fifo_take && rec_open && filling;
  assign page_end = accept && fill_count == 12'hfff;
  assign discard = srst_rec && filling && !rec_go;

  // a record command that ends early closes its window, and bytes still in flight are dropped as overrun
  assign close = !busy && pages_left != 16'd0 && !rec_go;
  assign abort_report = abort_pending && available[fill_slot] && !rec_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pages_left <= 16'd0;
      abort_pending <= 1'b0;
      rec_open <= 1'b0;
      fill_slot <= 2'd0;
      fill_count <= 12'd0;
      rec_word <= '0;
      rec_write <= 1'b0;
      rec_write_addr <= 9'd0;
      rec_write_slot <= 2'd0;
      rec_overrun_evt <= 1'b0;
    end else begin
      rec_open <= pages_left != 16'd0 && !srst_rec && !rec_go;
      rec_overrun_evt <= fifo_take && !rec_open;
      if (rec_grant) begin
        rec_write <= 1'b0;
      end
      if (accept && fill_count[2:0] == 3'd7) begin
        rec_write <= 1'b1;
      end

      if (accept) begin
        rec_word[fill_count[2:0]] <= fifo_byte;
        fill_count <= fill_count + 12'd1;
      end
      if (accept && fill_count[2:0] == 3'd7) begin
        rec_write_addr <= fill_count[11:3];
        rec_write_slot <= fill_slot;
      end
      if (page_end) begin
        pages_left <= pages_left - 16'd1;
        fill_slot <= fill_slot + 2'd1;
      end

      if (close) begin
        pages_left <= 16'd0;
        fill_count <= 12'd0;
      end

      // the controllers stop at the first aborted page, so only the next page is reported
      if (srst_rec) begin
        pages_left <= 16'd0;
        fill_count <= 12'd0;
        abort_pending <= abort_pending || (pages_left != 16'd0 && !filling);
      end
      if (abort_report) begin
        abort_pending <= 1'b0;
      end

      if (rec_go) begin
        pages_left <= srst_rec ? 16'd0 : rec_pages;
        abort_pending <= srst_rec && rec_pages != 16'd0;
        fill_slot <= 2'd0;
        fill_count <= 12'd0;
      end
    end
  end

  // program streams
  for (genvar c = 0; c < 2; c++) begin : g_tx
    assign tx_word_in[c] = mem_dout[{tx_ab[c], 1'(c)}];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_ab[c] <= 1'b0;
      end else if (tx_start[c]) begin
        tx_ab[c] <= tx_slot[c];
      end
    end

    pbuf_stream u_tx_stream (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (srst_ch[c]),
      .start      (tx_start[c]),
      .word_in    (tx_word_in[c]),
      .take       (tx_take[c]),
      .valid      (tx_valid[c]),
      .byte_out   (tx_byte[c]),
      .last       (),
      .fetch      (tx_fetch[c]),
      .fetch_addr (tx_fetch_addr[c]),
      .load       ()
    );
  end

  // read data packing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_word <= '0;
      rx_word_addr <= '0;
      rx_ab <= 2'd0;
      rx_partial <= 2'd0;
      rx_write <= 2'd0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        rx_write[c] <= 1'b0;
        if (srst_ch[c]) begin
          rx_partial[c] <= 1'b0;
        end else if (rx_valid[c] && rx_data[c]) begin
          rx_word[c][rx_addr[c][2:0]] <= rx_byte[c];
          rx_word_addr[c] <= rx_addr[c][11:3];
          rx_ab[c] <= rx_slot[c];
          rx_partial[c] <= rx_addr[c][2:0] != 3'd7;
          rx_write[c] <= rx_addr[c][2:0] == 3'd7;
        end
      end
    end
  end

  // correction read-modify-write
  // read data writes always win the buffer. a fix neither starts nor writes back while its word is being
  // packed or written; a word takes eight bytes, so one that begins after the fix's read is still packing
  // at the write-back, which then gives way and the fix reads again. any other write-back that has to wait
  // keeps its word in the buffer's output register, which only the fix reads while the slot is reading
  assign fix_channel = fix_slot[0];
  assign fix_blocked = rx_write[fix_channel] && rx_ab[fix_channel] == fix_slot[1];
  assign fix_write_blocked = rx_write[fix_channel];
  assign fix_hit = (rx_partial[fix_channel] || rx_write[fix_channel])
                 && rx_ab[fix_channel] == fix_slot[1]
                 && rx_word_addr[fix_channel] == fix_word;
  assign fix_read = fix_valid && fix_step == 2'd0 && !fix_blocked && !fix_hit;
  assign fix_commit = fix_valid && fix_step == 2'd3 && !fix_write_blocked && !fix_hit && !pb_load;
  assign fix_ready = fix_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_step <= 2'd0;
    end else if (fix_step == 2'd0) begin
      if (fix_read) begin
        fix_step <= 2'd1;
      end
    end else if (!fix_valid || fix_commit || fix_hit) begin
      fix_step <= 2'd0;
    end else if (fix_step != 2'd3) begin
      fix_step <= fix_step + 2'd1;
    end
  end

  // playback and the correction write-back share one buffer output select; playback keeps it whenever it
  // loads a byte, and the write-back then gives way
  assign shared_word = mem_dout[pb_load ? play_slot : fix_slot];

  // playback order
  assign push[0] = cmd_valid[0] && cmd_op[0] == CHANNEL_READ && cmd_play[0] && !srst_ch[0] && !srst_pb;
  assign push[1] = cmd_valid[1] && cmd_op[1] == CHANNEL_READ && cmd_play[1] && !srst_ch[1] && !srst_pb;

  // two pushes in one cycle are consecutive pages, and channel 1 comes first exactly when its buffer differs
  assign push_offset[0] = push[1] && cmd_slot[0] != cmd_slot[1];
  assign push_offset[1] = push[0] && cmd_slot[0] == cmd_slot[1];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      candidate[s] = play[s] && play_tag[s] == play_count;
    end
    next_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (candidate[s]) begin
        next_slot = 2'(s);
      end
    end
  end

  assign found = candidate != 4'd0;
  assign play_start = !player_busy && found && phase[next_slot] == PHASE_PLAY_WAIT && !srst_pb;
  assign play_skip = !player_busy && !found && play_count != push_count && !srst_pb;
  assign play_end = pb_valid && pb_take && pb_last && !srst_pb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_count <= 3'd0;
      play_count <= 3'd0;
      player_busy <= 1'b0;
      play_slot <= 2'd0;
    end else begin
      push_count <= push_count + 3'(push[0]) + 3'(push[1]);
      if (srst_pb) begin
        player_busy <= 1'b0;
        play_count <= push_count;
      end else if (play_start) begin
        player_busy <= 1'b1;
        play_slot <= next_slot;
      end else if (play_end) begin
        player_busy <= 1'b0;
        play_count <= play_count + 3'd1;
      end else if (play_skip) begin
        play_count <= play_count + 3'd1;
      end
    end
  end

  pbuf_stream u_pb_stream (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (srst_pb),
    .start      (play_start),
    .word_in    (shared_word),
    .take       (pb_take),
    .valid      (pb_valid),
    .byte_out   (pb_byte),
    .last       (pb_last),
    .fetch      (pb_fetch),
    .fetch_addr (pb_fetch_addr),
    .load       (pb_load)
  );

  // slot state and completion
  for (genvar s = 0; s < 4; s++) begin : g_slot
    localparam int C = s % 2;
    localparam logic AB = 1'(s / 2);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[s] <= PHASE_FREE;
        seq_busy[s] <= 1'b0;
        page_wait[s] <= 1'b0;
        play[s] <= 1'b0;
        play_abort[s] <= 1'b0;
        play_tag[s] <= 3'd0;
        slot_done[s] <= 1'b0;
        slot_fail[s] <= 1'b0;
        slot_timeout[s] <= 1'b0;
        slot_uncorr[s] <= 1'b0;
        slot_erased[s] <= 1'b0;
        slot_abort[s] <= 1'b0;
        slot_full[s] <= 1'b0;
        slot_maxerr[s] <= 4'd0;
      end else begin

        // acknowledge
        if (slot_ack[s]) begin
          slot_done[s] <= 1'b0;
          slot_fail[s] <= 1'b0;
          slot_timeout[s] <= 1'b0;
          slot_uncorr[s] <= 1'b0;
          slot_erased[s] <= 1'b0;
          slot_abort[s] <= 1'b0;
          slot_maxerr[s] <= 4'd0;
          if (slot_abort[s] && phase[s] == PHASE_FREE) begin
            slot_full[s] <= 1'b0;
          end
        end

        // record pages
        if (claim && fill_slot == 2'(s)) begin
          phase[s] <= PHASE_FILLING;
        end
        if (page_end && fill_slot == 2'(s)) begin
          phase[s] <= PHASE_FULL;
          slot_full[s] <= 1'b1;
        end
        if (close && filling && fill_slot == 2'(s)) begin
          phase[s] <= PHASE_FREE;
        end
        if ((discard || abort_report) && fill_slot == 2'(s)) begin
          phase[s] <= PHASE_FREE;
          slot_full[s] <= 1'b1;
          slot_abort[s] <= 1'b1;
        end
        if (rec_go && (phase[s] == PHASE_FILLING || phase[s] == PHASE_FULL || slot_full[s])) begin
          phase[s] <= PHASE_FREE;
          slot_full[s] <= 1'b0;
          slot_abort[s] <= 1'b0;
        end

        // channel commands
        if (cmd_valid[C] && cmd_slot[C] == AB) begin
          if (srst_ch[C]) begin
            slot_done[s] <= 1'b1;
            slot_abort[s] <= 1'b1;
            if (cmd_op[C] != CHANNEL_ERASE) begin
              phase[s] <= PHASE_FREE;
              slot_full[s] <= 1'b0;
            end
          end else begin
            seq_busy[s] <= 1'b1;
            if (cmd_op[C] == CHANNEL_READ) begin
              phase[s] <= PHASE_READ;
              slot_full[s] <= 1'b0;
              slot_erased[s] <= 1'b0;
              slot_uncorr[s] <= srst_codec;
              slot_abort[s] <= srst_codec;
              slot_maxerr[s] <= 4'd0;
              page_wait[s] <= !srst_codec;
              play[s] <= push[C];
              play_abort[s] <= cmd_play[C] && srst_pb;
              play_tag[s] <= push_count + 3'(push_offset[C]);
            end else if (cmd_op[C] == CHANNEL_PROGRAM) begin
              phase[s] <= PHASE_PROGRAM;
              slot_full[s] <= 1'b0;
            end
          end
        end

        // sequencer events
        if (evt_valid[C] && evt_slot[C] == AB && seq_busy[s] && !srst_ch[C]) begin
          seq_busy[s] <= 1'b0;
          if (evt_op[C] == CHANNEL_READ) begin
            slot_erased[s] <= evt_erased[C];
            if (evt_timeout[C] || evt_abort[C]) begin
              slot_done[s] <= 1'b1;
              slot_timeout[s] <= evt_timeout[C];
              slot_abort[s] <= evt_abort[C];
              page_wait[s] <= 1'b0;
              play[s] <= 1'b0;
              phase[s] <= PHASE_FREE;
            end
          end else begin
            slot_done[s] <= 1'b1;
            slot_fail[s] <= evt_fail[C];
            slot_timeout[s] <= evt_timeout[C];
            slot_abort[s] <= evt_abort[C];
            if (phase[s] == PHASE_PROGRAM) begin
              phase[s] <= PHASE_FREE;
            end
          end
        end

        // page results
        if (page_valid && page_slot == 2'(s) && page_wait[s]) begin
          page_wait[s] <= 1'b0;
          slot_uncorr[s] <= page_uncorr;
          slot_maxerr[s] <= page_maxerr;
        end

        // a codec reset settles every page still in decode as uncorrectable and aborted
        if (srst_codec && page_wait[s]) begin
          page_wait[s] <= 1'b0;
          slot_uncorr[s] <= 1'b1;
          slot_abort[s] <= 1'b1;
          slot_maxerr[s] <= 4'd0;
        end

        // read complete
        if (read_finish[s]) begin
          slot_uncorr[s] <= slot_uncorr[s] && !slot_erased[s];
          if (play[s]) begin
            phase[s] <= PHASE_PLAY_WAIT;
          end else begin
            phase[s] <= PHASE_FREE;
            slot_done[s] <= 1'b1;
            slot_abort[s] <= slot_abort[s] || play_abort[s];
          end
        end

        // playback
        if (play_start && next_slot == 2'(s)) begin
          phase[s] <= PHASE_PLAYING;
        end
        if (play_end && play_slot == 2'(s)) begin
          phase[s] <= PHASE_FREE;
          slot_done[s] <= 1'b1;
          play[s] <= 1'b0;
        end

        // playback reset
        if (srst_pb && play[s]) begin
          play[s] <= 1'b0;
          if (phase[s] == PHASE_READ && !read_finish[s]) begin
            play_abort[s] <= 1'b1;
          end else begin
            phase[s] <= PHASE_FREE;
            slot_done[s] <= 1'b1;
            slot_abort[s] <= 1'b1;
          end
        end

        // channel reset
        if (srst_ch[C] && seq_busy[s]) begin
          seq_busy[s] <= 1'b0;
          page_wait[s] <= 1'b0;
          play[s] <= 1'b0;
          slot_done[s] <= 1'b1;
          slot_abort[s] <= 1'b1;
          if (phase[s] == PHASE_READ || phase[s] == PHASE_PROGRAM) begin
            phase[s] <= PHASE_FREE;
          end
        end
      end
    end
  end

  // buffer ports
  // the two buffers of a channel share one write data path: read data first, then a correction, then the
  // record, whose word waits in its register and holds the FIFO meanwhile
  assign rec_grant = rec_write
                   && !rx_write[rec_write_slot[0]]
                   && !(fix_commit && fix_channel == rec_write_slot[0]);
  assign fix_data = shared_word ^ fix_mask;

  for (genvar c = 0; c < 2; c++) begin : g_write
    assign write_data[c] = rx_write[c] ? rx_word[c]
                         : (fix_commit && fix_channel == 1'(c)) ? fix_data
                         : rec_word;
  end

  for (genvar s = 0; s < 4; s++) begin : g_port
    localparam int C = s % 2;
    localparam logic AB = 1'(s / 2);

    logic rec_select;
    logic tx_select;
    logic rx_select;
    logic pb_select;
    logic fix_read_select;
    logic fix_write_select;

    assign rec_select = rec_grant && rec_write_slot == 2'(s);
    assign tx_select = tx_fetch[C] && tx_ab[C] == AB;
    assign rx_select = rx_write[C] && rx_ab[C] == AB;
    assign pb_select = pb_fetch && play_slot == 2'(s);
    assign fix_read_select = fix_read && fix_slot == 2'(s);
    assign fix_write_select = fix_commit && fix_slot == 2'(s);

    assign mem_men[s] = rec_select || tx_select || rx_select || pb_select || fix_read_select || fix_write_select;
    assign mem_wen[s] = rec_select || rx_select || fix_write_select;
    assign mem_ren[s] = tx_select || pb_select || fix_read_select;
    assign mem_addr[s] = ({9{rec_select}} & rec_write_addr)
                       | ({9{tx_select}} & tx_fetch_addr[C])
                       | ({9{rx_select}} & rx_word_addr[C])
                       | ({9{pb_select}} & pb_fetch_addr)
                       | ({9{fix_read_select || fix_write_select}} & fix_word);
    assign mem_din[s] = write_data[C];
  end

endmodule
