module ssr_chip (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [2:0] scan_in,
  output wire [2:0] scan_out,
  input  wire       rec_clk,
  input  wire       rec_valid,
  output wire       rec_ready,
  input  wire [7:0] rec_data,
  output wire       pb_clk,
  output wire       pb_valid,
  output wire       pb_last,
  output wire [7:0] pb_data,
  input  wire       nand0_rb_n,
  output wire       nand0_re_n,
  output wire [1:0] nand0_ce_n,
  output wire       nand0_cle,
  output wire       nand0_ale,
  output wire       nand0_we_n,
  output wire       nand0_wp_n,
  inout  wire [7:0] nand0_dq,
  input  wire       nand1_rb_n,
  output wire       nand1_re_n,
  output wire [1:0] nand1_ce_n,
  output wire       nand1_cle,
  output wire       nand1_ale,
  output wire       nand1_we_n,
  output wire       nand1_wp_n,
  inout  wire [7:0] nand1_dq
);

  localparam int CHIEN_PAR = 8;

  // core side of the pads
  logic       clk_core;
  logic       rst_n_core;
  logic       spi_sck_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       irq_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [2:0] scan_in_core;
  logic [2:0] scan_out_core;
  logic       rec_clk_core;
  logic       rec_valid_core;
  logic       rec_ready_core;
  logic [7:0] rec_data_core;
  logic       pb_clk_core;
  logic       pb_valid_core;
  logic       pb_last_core;
  logic [7:0] pb_data_core;
  logic       nand0_rb_n_core;
  logic       nand0_re_n_core;
  logic [1:0] nand0_ce_n_core;
  logic       nand0_cle_core;
  logic       nand0_ale_core;
  logic       nand0_we_n_core;
  logic       nand0_wp_n_core;
  logic [7:0] nand0_dq_out_core;
  logic [7:0] nand0_dq_oe_core;
  logic [7:0] nand0_dq_in_core;
  logic       nand1_rb_n_core;
  logic       nand1_re_n_core;
  logic [1:0] nand1_ce_n_core;
  logic       nand1_cle_core;
  logic       nand1_ale_core;
  logic       nand1_we_n_core;
  logic       nand1_wp_n_core;
  logic [7:0] nand1_dq_out_core;
  logic [7:0] nand1_dq_oe_core;
  logic [7:0] nand1_dq_in_core;

  // scan chain tails, stitched by the scan insertion
  logic [2:0] scan_tail;

  // core units

  // clocks
  logic rec_clock;
  logic spi_clock;

  clk_mux u_rec_clock_mux (
    .clk0    (rec_clk_core),
    .clk1    (clk_core),
    .select  (test_mode_core),
    .clk_out (rec_clock)
  );

  clk_mux u_spi_clock_mux (
    .clk0    (spi_sck_core),
    .clk1    (clk_core),
    .select  (test_mode_core),
    .clk_out (spi_clock)
  );

  // resets: three synchronizers, each copy and the top take the vote
  logic [2:0] sync_rst_n;
  logic [2:0] copy_rst_n;
  logic       core_rst_n;
  logic       rec_reset_in_n;
  logic       rec_rst_n;

  rst_sync u_rst_sync0 (
    .clk       (clk_core),
    .rst_n_in  (rst_n_core),
    .test_mode (test_mode_core),
    .rst_n_out (sync_rst_n[0])
  );

  rst_sync u_rst_sync1 (
    .clk       (clk_core),
    .rst_n_in  (rst_n_core),
    .test_mode (test_mode_core),
    .rst_n_out (sync_rst_n[1])
  );

  rst_sync u_rst_sync2 (
    .clk       (clk_core),
    .rst_n_in  (rst_n_core),
    .test_mode (test_mode_core),
    .rst_n_out (sync_rst_n[2])
  );

  vote3 #(.WIDTH(1)) u_rst_vote_copy0 (
    .in0   (sync_rst_n[0]),
    .in1   (sync_rst_n[1]),
    .in2   (sync_rst_n[2]),
    .voted (copy_rst_n[0])
  );

  vote3 #(.WIDTH(1)) u_rst_vote_copy1 (
    .in0   (sync_rst_n[0]),
    .in1   (sync_rst_n[1]),
    .in2   (sync_rst_n[2]),
    .voted (copy_rst_n[1])
  );

  vote3 #(.WIDTH(1)) u_rst_vote_copy2 (
    .in0   (sync_rst_n[0]),
    .in1   (sync_rst_n[1]),
    .in2   (sync_rst_n[2]),
    .voted (copy_rst_n[2])
  );

  vote3 #(.WIDTH(1)) u_rst_vote_top (
    .in0   (sync_rst_n[0]),
    .in1   (sync_rst_n[1]),
    .in2   (sync_rst_n[2]),
    .voted (core_rst_n)
  );

  // the record soft reset also clears the rec_clk side, except in test mode, where its register is on a scan chain
  logic srst_rec;
  logic srst_pb;
  logic [1:0] srst_ch;
  logic srst_codec;

  assign rec_reset_in_n = rst_n_core & (~srst_rec | test_mode_core);

  rst_sync u_rst_sync_rec (
    .clk       (rec_clock),
    .rst_n_in  (rec_reset_in_n),
    .test_mode (test_mode_core),
    .rst_n_out (rec_rst_n)
  );

  // controller copies
  logic [2:0]        host_valid;
  logic [2:0][2:0]   host_op;
  logic [2:0][12:0]  host_lblock;
  logic [2:0][15:0]  host_count;

  logic [2:0]        copy_busy;
  logic [2:0]        copy_idle;
  logic [2:0]        copy_cmd_done;
  logic [2:0][3:0]   copy_result;
  logic [2:0][15:0]  copy_pages_done;
  logic [2:0][12:0]  copy_fail_lblock;
  logic [2:0][3:0]   copy_worst_errors;
  logic [2:0][12:0]  copy_worst_lblock;
  logic [2:0][7:0]   copy_erase_base;
  logic [2:0]        copy_tbl_valid;
  logic [2:0][1:0]   copy_tbl_op;
  logic [2:0]        copy_tbl_table;
  logic [2:0][12:0]  copy_tbl_index;
  logic [2:0][27:0]  copy_tbl_data;
  logic [2:0][1:0]   copy_ch_valid;
  logic [2:0][3:0]   copy_ch_op;
  logic [2:0][1:0]   copy_ch_slot;
  logic [2:0][1:0]   copy_ch_die;
  logic [2:0][21:0]  copy_ch_block;
  logic [2:0][11:0]  copy_ch_page;
  logic [2:0][1:0]   copy_ch_play;
  logic [2:0][1:0]   copy_ch_seq;
  logic [2:0][3:0]   copy_slot_ack;
  logic [2:0]        copy_rec_go;
  logic [2:0][15:0]  copy_rec_pages;
  logic [2:0]        copy_ckpt_req;
  logic [2:0][31:0]  copy_state_word;

  logic [2:0]        copy_hold;
  logic [2:0][2:0]   copy_state_sel;
  logic [2:0]        copy_state_load;
  logic [2:0][31:0]  copy_load_word;
  logic [2:0]        copy_ckpt_clear;
  logic [2:0]        inj_valid;
  logic [2:0]        inj_word;
  logic [4:0]        inj_bit;

  logic [2:0]        tbl_rsp_valid;
  logic [2:0][27:0]  tbl_rsp_data;
  logic [2:0]        tbl_rsp_corrected;
  logic [2:0]        tbl_rsp_uncorr;
  logic [2:0]        tbl_rsp_unformatted;

  logic [3:0]        slot_done;
  logic [3:0]        slot_fail;
  logic [3:0]        slot_timeout;
  logic [3:0]        slot_uncorr;
  logic [3:0]        slot_erased;
  logic [3:0]        slot_abort;
  logic [3:0]        slot_full;
  logic [3:0][3:0]   slot_maxerr;

  logic [2:0]        copy_scan_in;
  logic [2:0]        copy_scan_out;

  // scan: each chain passes through one copy; stitching inserts the top's flops around it
  assign copy_scan_in = scan_in_core;
  assign scan_tail = copy_scan_out;

  ftl_ctrl u_ftl0 (
    .clk                 (clk_core),
    .rst_n               (copy_rst_n[0]),
    .scan_en             (scan_en_core),
    .scan_in             (copy_scan_in[0]),
    .scan_out            (copy_scan_out[0]),
    .host_valid          (host_valid[0]),
    .host_op             (host_op[0]),
    .host_lblock         (host_lblock[0]),
    .host_count          (host_count[0]),
    .busy                (copy_busy[0]),
    .idle                (copy_idle[0]),
    .cmd_done            (copy_cmd_done[0]),
    .result              (copy_result[0]),
    .pages_done          (copy_pages_done[0]),
    .fail_lblock         (copy_fail_lblock[0]),
    .worst_errors        (copy_worst_errors[0]),
    .worst_lblock        (copy_worst_lblock[0]),
    .erase_base          (copy_erase_base[0]),
    .tbl_valid           (copy_tbl_valid[0]),
    .tbl_op              (copy_tbl_op[0]),
    .tbl_table           (copy_tbl_table[0]),
    .tbl_index           (copy_tbl_index[0]),
    .tbl_data            (copy_tbl_data[0]),
    .tbl_rsp_valid       (tbl_rsp_valid[0]),
    .tbl_rsp_data        (tbl_rsp_data[0]),
    .tbl_rsp_corrected   (tbl_rsp_corrected[0]),
    .tbl_rsp_uncorr      (tbl_rsp_uncorr[0]),
    .tbl_rsp_unformatted (tbl_rsp_unformatted[0]),
    .ch_valid            (copy_ch_valid[0]),
    .ch_op               (copy_ch_op[0]),
    .ch_slot             (copy_ch_slot[0]),
    .ch_die              (copy_ch_die[0]),
    .ch_block            (copy_ch_block[0]),
    .ch_page             (copy_ch_page[0]),
    .ch_play             (copy_ch_play[0]),
    .ch_seq              (copy_ch_seq[0]),
    .slot_done           (slot_done),
    .slot_fail           (slot_fail),
    .slot_timeout        (slot_timeout),
    .slot_uncorr         (slot_uncorr),
    .slot_erased         (slot_erased),
    .slot_abort          (slot_abort),
    .slot_full           (slot_full),
    .slot_maxerr         (slot_maxerr),
    .slot_ack            (copy_slot_ack[0]),
    .rec_go              (copy_rec_go[0]),
    .rec_pages           (copy_rec_pages[0]),
    .ckpt_req            (copy_ckpt_req[0]),
    .hold                (copy_hold[0]),
    .state_sel           (copy_state_sel[0]),
    .state_word          (copy_state_word[0]),
    .state_load          (copy_state_load[0]),
    .load_word           (copy_load_word[0]),
    .ckpt_clear          (copy_ckpt_clear[0]),
    .inj_valid           (inj_valid[0]),
    .inj_word            (inj_word),
    .inj_bit             (inj_bit)
  );

  ftl_ctrl u_ftl1 (
    .clk                 (clk_core),
    .rst_n               (copy_rst_n[1]),
    .scan_en             (scan_en_core),
    .scan_in             (copy_scan_in[1]),
    .scan_out            (copy_scan_out[1]),
    .host_valid          (host_valid[1]),
    .host_op             (host_op[1]),
    .host_lblock         (host_lblock[1]),
    .host_count          (host_count[1]),
    .busy                (copy_busy[1]),
    .idle                (copy_idle[1]),
    .cmd_done            (copy_cmd_done[1]),
    .result              (copy_result[1]),
    .pages_done          (copy_pages_done[1]),
    .fail_lblock         (copy_fail_lblock[1]),
    .worst_errors        (copy_worst_errors[1]),
    .worst_lblock        (copy_worst_lblock[1]),
    .erase_base          (copy_erase_base[1]),
    .tbl_valid           (copy_tbl_valid[1]),
    .tbl_op              (copy_tbl_op[1]),
    .tbl_table           (copy_tbl_table[1]),
    .tbl_index           (copy_tbl_index[1]),
    .tbl_data            (copy_tbl_data[1]),
    .tbl_rsp_valid       (tbl_rsp_valid[1]),
    .tbl_rsp_data        (tbl_rsp_data[1]),
    .tbl_rsp_corrected   (tbl_rsp_corrected[1]),
    .tbl_rsp_uncorr      (tbl_rsp_uncorr[1]),
    .tbl_rsp_unformatted (tbl_rsp_unformatted[1]),
    .ch_valid            (copy_ch_valid[1]),
    .ch_op               (copy_ch_op[1]),
    .ch_slot             (copy_ch_slot[1]),
    .ch_die              (copy_ch_die[1]),
    .ch_block            (copy_ch_block[1]),
    .ch_page             (copy_ch_page[1]),
    .ch_play             (copy_ch_play[1]),
    .ch_seq              (copy_ch_seq[1]),
    .slot_done           (slot_done),
    .slot_fail           (slot_fail),
    .slot_timeout        (slot_timeout),
    .slot_uncorr         (slot_uncorr),
    .slot_erased         (slot_erased),
    .slot_abort          (slot_abort),
    .slot_full           (slot_full),
    .slot_maxerr         (slot_maxerr),
    .slot_ack            (copy_slot_ack[1]),
    .rec_go              (copy_rec_go[1]),
    .rec_pages           (copy_rec_pages[1]),
    .ckpt_req            (copy_ckpt_req[1]),
    .hold                (copy_hold[1]),
    .state_sel           (copy_state_sel[1]),
    .state_word          (copy_state_word[1]),
    .state_load          (copy_state_load[1]),
    .load_word           (copy_load_word[1]),
    .ckpt_clear          (copy_ckpt_clear[1]),
    .inj_valid           (inj_valid[1]),
    .inj_word            (inj_word),
    .inj_bit             (inj_bit)
  );

  ftl_ctrl u_ftl2 (
    .clk                 (clk_core),
    .rst_n               (copy_rst_n[2]),
    .scan_en             (scan_en_core),
    .scan_in             (copy_scan_in[2]),
    .scan_out            (copy_scan_out[2]),
    .host_valid          (host_valid[2]),
    .host_op             (host_op[2]),
    .host_lblock         (host_lblock[2]),
    .host_count          (host_count[2]),
    .busy                (copy_busy[2]),
    .idle                (copy_idle[2]),
    .cmd_done            (copy_cmd_done[2]),
    .result              (copy_result[2]),
    .pages_done          (copy_pages_done[2]),
    .fail_lblock         (copy_fail_lblock[2]),
    .worst_errors        (copy_worst_errors[2]),
    .worst_lblock        (copy_worst_lblock[2]),
    .erase_base          (copy_erase_base[2]),
    .tbl_valid           (copy_tbl_valid[2]),
    .tbl_op              (copy_tbl_op[2]),
    .tbl_table           (copy_tbl_table[2]),
    .tbl_index           (copy_tbl_index[2]),
    .tbl_data            (copy_tbl_data[2]),
    .tbl_rsp_valid       (tbl_rsp_valid[2]),
    .tbl_rsp_data        (tbl_rsp_data[2]),
    .tbl_rsp_corrected   (tbl_rsp_corrected[2]),
    .tbl_rsp_uncorr      (tbl_rsp_uncorr[2]),
    .tbl_rsp_unformatted (tbl_rsp_unformatted[2]),
    .ch_valid            (copy_ch_valid[2]),
    .ch_op               (copy_ch_op[2]),
    .ch_slot             (copy_ch_slot[2]),
    .ch_die              (copy_ch_die[2]),
    .ch_block            (copy_ch_block[2]),
    .ch_page             (copy_ch_page[2]),
    .ch_play             (copy_ch_play[2]),
    .ch_seq              (copy_ch_seq[2]),
    .slot_done           (slot_done),
    .slot_fail           (slot_fail),
    .slot_timeout        (slot_timeout),
    .slot_uncorr         (slot_uncorr),
    .slot_erased         (slot_erased),
    .slot_abort          (slot_abort),
    .slot_full           (slot_full),
    .slot_maxerr         (slot_maxerr),
    .slot_ack            (copy_slot_ack[2]),
    .rec_go              (copy_rec_go[2]),
    .rec_pages           (copy_rec_pages[2]),
    .ckpt_req            (copy_ckpt_req[2]),
    .hold                (copy_hold[2]),
    .state_sel           (copy_state_sel[2]),
    .state_word          (copy_state_word[2]),
    .state_load          (copy_state_load[2]),
    .load_word           (copy_load_word[2]),
    .ckpt_clear          (copy_ckpt_clear[2]),
    .inj_valid           (inj_valid[2]),
    .inj_word            (inj_word),
    .inj_bit             (inj_bit)
  );

  // output vote
  localparam int VOTE_WIDTH = 175;

  logic [2:0][VOTE_WIDTH-1:0] copy_outputs;
  logic [VOTE_WIDTH-1:0]      voted_outputs;
  logic [2:0]                 vote_disagree;

  logic        ftl_busy;
  logic        ftl_idle;
  logic        ftl_cmd_done;
  logic [3:0]  ftl_result;
  logic [15:0] ftl_pages_done;
  logic [12:0] ftl_fail_lblock;
  logic [3:0]  ftl_worst_errors;
  logic [12:0] ftl_worst_lblock;
  logic [7:0]  ftl_erase_base;
  logic        tbl_valid;
  logic [1:0]  tbl_op;
  logic        tbl_table;
  logic [12:0] tbl_index;
  logic [27:0] tbl_data;
  logic [1:0]  ch_valid;
  logic [3:0]  ch_op;
  logic [1:0]  ch_slot;
  logic [1:0]  ch_die;
  logic [21:0] ch_block;
  logic [11:0] ch_page;
  logic [1:0]  ch_play;
  logic [1:0]  ch_seq;
  logic [3:0]  slot_ack;
  logic        rec_go;
  logic [15:0] rec_pages;

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy_outputs
    assign copy_outputs[copy] = {
      copy_busy[copy],
      copy_idle[copy],
      copy_cmd_done[copy],
      copy_result[copy],
      copy_pages_done[copy],
      copy_fail_lblock[copy],
      copy_worst_errors[copy],
      copy_worst_lblock[copy],
      copy_erase_base[copy],
      copy_tbl_valid[copy],
      copy_tbl_op[copy],
      copy_tbl_table[copy],
      copy_tbl_index[copy],
      copy_tbl_data[copy],
      copy_ch_valid[copy],
      copy_ch_op[copy],
      copy_ch_slot[copy],
      copy_ch_die[copy],
      copy_ch_block[copy],
      copy_ch_page[copy],
      copy_ch_play[copy],
      copy_ch_seq[copy],
      copy_slot_ack[copy],
      copy_rec_go[copy],
      copy_rec_pages[copy]
    };
  end

  tmr_vote #(.WIDTH(VOTE_WIDTH)) u_vote (
    .in0      (copy_outputs[0]),
    .in1      (copy_outputs[1]),
    .in2      (copy_outputs[2]),
    .voted    (voted_outputs),
    .disagree (vote_disagree)
  );

  assign {
    ftl_busy,
    ftl_idle,
    ftl_cmd_done,
    ftl_result,
    ftl_pages_done,
    ftl_fail_lblock,
    ftl_worst_errors,
    ftl_worst_lblock,
    ftl_erase_base,
    tbl_valid,
    tbl_op,
    tbl_table,
    tbl_index,
    tbl_data,
    ch_valid,
    ch_op,
    ch_slot,
    ch_die,
    ch_block,
    ch_page,
    ch_play,
    ch_seq,
    slot_ack,
    rec_go,
    rec_pages
  } = voted_outputs;

  // checkpoint walk
  logic [2:0][9:0] recoveries;
  logic            recovery_evt;
  logic            recovery_clear;
  logic            walk_active;

  tmr_restore u_restore (
    .clk            (clk_core),
    .rst_n_copy     (copy_rst_n),
    .ckpt_req       (copy_ckpt_req),
    .state_word     (copy_state_word),
    .hold           (copy_hold),
    .state_sel      (copy_state_sel),
    .state_load     (copy_state_load),
    .load_word      (copy_load_word),
    .ckpt_clear     (copy_ckpt_clear),
    .recoveries     (recoveries),
    .recovery_evt   (recovery_evt),
    .recovery_clear (recovery_clear),
    .walk_active    (walk_active)
  );

  // tables
  logic [5:0]       table_men;
  logic [5:0]       table_wen;
  logic [5:0]       table_ren;
  logic [5:0][9:0]  table_addr;
  logic [5:0][63:0] table_din;
  logic [5:0][63:0] table_dout;

  logic        dbg_valid;
  logic [1:0]  dbg_op;
  logic [2:0]  dbg_macro;
  logic [9:0]  dbg_row;
  logic [56:0] dbg_wdata;
  logic [5:0]  dbg_bit;
  logic        dbg_done;
  logic [63:0] dbg_rdata;
  logic        dbg_corrected;
  logic        dbg_uncorr;
  logic        dbg_unformatted;
  logic        table_corrected_evt;
  logic        table_uncorr_evt;
  logic [12:0] table_uncorr_addr;
  logic        table_busy;

  table_engine u_tables (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .req_valid       (tbl_valid),
    .req_op          (tbl_op),
    .req_table       (tbl_table),
    .req_index       (tbl_index),
    .req_data        (tbl_data),
    .rsp_valid       (tbl_rsp_valid),
    .rsp_data        (tbl_rsp_data),
    .rsp_corrected   (tbl_rsp_corrected),
    .rsp_uncorr      (tbl_rsp_uncorr),
    .rsp_unformatted (tbl_rsp_unformatted),
    .dbg_valid       (dbg_valid),
    .dbg_op          (dbg_op),
    .dbg_macro       (dbg_macro),
    .dbg_row         (dbg_row),
    .dbg_wdata       (dbg_wdata),
    .dbg_bit         (dbg_bit),
    .dbg_done        (dbg_done),
    .dbg_rdata       (dbg_rdata),
    .dbg_corrected   (dbg_corrected),
    .dbg_uncorr      (dbg_uncorr),
    .dbg_unformatted (dbg_unformatted),
    .corrected_evt   (table_corrected_evt),
    .uncorr_evt      (table_uncorr_evt),
    .uncorr_addr     (table_uncorr_addr),
    .busy            (table_busy),
    .mem_men         (table_men),
    .mem_wen         (table_wen),
    .mem_ren         (table_ren),
    .mem_addr        (table_addr),
    .mem_din         (table_din),
    .mem_dout        (table_dout)
  );

  // voted lookups reach all three copies at E5
  // the vote is checked and not each copy, since a copy put out of step by an upset sees responses to
  // requests that it did not make until the next walk
  // verilator lint_off SYNCASYNCNET
  lookup_latency : assert property (@(posedge clk_core) disable iff (!core_rst_n || (|copy_ckpt_clear))
    $past(tbl_valid && tbl_op == ssr_pkg::TABLE_READ, 4) |-> tbl_rsp_valid == 3'b111);
  // verilator lint_on SYNCASYNCNET

  // memory BIST
  logic       mbist_start;
  logic       mbist_busy;
  logic       mbist_done_evt;
  logic [9:0] mbist_fail;
  logic       bist_on;
  logic       step_valid;
  logic       step_write;
  logic       step_data;
  logic [9:0] step_addr;
  logic       step_compare;
  logic       step_compare_upper;
  logic       step_expect;
  logic [9:0] collar_fail;

  logic [9:0]       bist_en;
  logic [9:0]       bist_men;
  logic [9:0]       bist_wen;
  logic [9:0]       bist_ren;
  logic [9:0][9:0]  bist_addr;
  logic [9:0][63:0] bist_din;
  logic [9:0][63:0] macro_dout;

  mbist_ctrl u_mbist (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode_core),
    .start              (mbist_start),
    .busy               (mbist_busy),
    .done_evt           (mbist_done_evt),
    .fail               (mbist_fail),
    .bist_on            (bist_on),
    .step_valid         (step_valid),
    .step_write         (step_write),
    .step_data          (step_data),
    .step_addr          (step_addr),
    .step_compare       (step_compare),
    .step_compare_upper (step_compare_upper),
    .step_expect        (step_expect),
    .collar_fail        (collar_fail)
  );

  // page buffer ports by slot
  logic [3:0]       pbuf_men;
  logic [3:0]       pbuf_wen;
  logic [3:0]       pbuf_ren;
  logic [3:0][8:0]  pbuf_addr;
  logic [3:0][63:0] pbuf_din;
  logic [3:0][63:0] pbuf_dout;

  // the six table macros: index 0..3 map, 4..5 state
  assign table_dout = macro_dout[5:0];

  mbist_collar #(.ADDR_BITS(10)) u_collar_map0 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bist_on            (bist_on),
    .step_valid         (step_valid),
    .step_write         (step_write),
    .step_data          (step_data),
    .step_addr          (step_addr),
    .step_compare       (step_compare),
    .step_compare_upper (step_compare_upper),
    .step_expect        (step_expect),
    .fail               (collar_fail[0]),
    .bist_en            (bist_en[0]),
    .bist_men           (bist_men[0]),
    .bist_wen           (bist_wen[0]),
    .bist_ren           (bist_ren[0]),
    .bist_addr          (bist_addr[0]),
    .bist_din           (bist_din[0]),
    .dout               (macro_dout[0])
  );

  sram_1024x64 u_map0 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (table_men[0]),
    .wen       (table_wen[0]),
    .ren       (table_ren[0]),
    .addr      (table_addr[0]),
    .din       (table_din[0]),
    .dout      (macro_dout[0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_addr (bist_addr[0]),
    .bist_din  (bist_din[0])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_map1 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bist_on            (bist_on),
    .step_valid         (step_valid),
    .step_write         (step_write),
    .step_data          (step_data),
    .step_addr          (step_addr),
    .step_compare       (step_compare),
    .step_compare_upper (step_compare_upper),
    .step_expect        (step_expect),
    .fail               (collar_fail[1]),
    .bist_en            (bist_en[1]),
    .bist_men           (bist_men[1]),
    .bist_wen           (bist_wen[1]),
    .bist_ren           (bist_ren[1]),
    .bist_addr          (bist_addr[1]),
    .bist_din           (bist_din[1]),
    .dout               (macro_dout[1])
  );

  sram_1024x64 u_map1 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (table_men[1]),
    .wen       (table_wen[1]),
    .ren       (table_ren[1]),
    .addr      (table_addr[1]),
    .din       (table_din[1]),
    .dout      (macro_dout[1]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr[1]),
    .bist_din  (bist_din[1])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_map2 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bist_on            (bist_on),
    .step_valid         (step_valid),
    .step_write         (step_write),
    .step_data          (step_data),
    .step_addr          (step_addr),
    .step_compare       (step_compare),
    .step_compare_upper (step_compare_upper),
    .step_expect        (step_expect),
    .fail               (collar_fail[2]),
    .bist_en            (bist_en[2]),
    .bist_men           (bist_men[2]),
    .bist_wen           (bist_wen[2]),
    .bist_ren           (bist_ren[2]),
    .bist_addr          (bist_addr[2]),
    .bist_din           (bist_din[2]),
    .dout               (macro_dout[2])
  );

  sram_1024x64 u_map2 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (table_men[2]),
    .wen       (table_wen[2]),
    .ren       (table_ren[2]),
    .addr      (table_addr[2]),
    .din       (table_din[2]),
    .dout      (macro_dout[2]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_ren  (bist_ren[2]),
    .bist_addr (bist_addr[2]),
    .bist_din  (bist_din[2])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_map3 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bist_on            (bist_on),
    .step_valid         (step_valid),
    .step_write         (step_write),
    .step_data          (step_data),
    .step_addr          (step_addr),
    .step_compare       (step_compare),
    .step_compare_upper (step_compare_upper),
    .step_expect        (step_expect),
    .fail               (collar_fail[3]),
    .bist_en            (bist_en[3]),
    .bist_men           (bist_men[3]),
    .bist_wen           (bist_wen[3]),
    .bist_ren           (bist_ren[3]),
    .bist_addr          (bist_addr[3]),
    .bist_din           (bist_din[3]),
    .dout               (macro_dout[3])
  );

  sram_1024x64 u_map3 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (table_men[3]),
    .wen       (table_wen[3]),
    .ren       (table_ren[3]),
    .addr      (table_addr[3]),
    .din       (table_din[3]),
    .dout      (macro_dout[3]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_ren  (bist_ren[3]),
    .bist_addr (bist_addr[3]),
    .bist_din  (bist_din[3])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_state0 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bist_on            (bist_on),
    .step_valid         (step_valid),
    .step_write         (step_write),
    .step_data          (step_data),
    .step_addr          (step_addr),
    .step_compare       (step_compare),
    .step_compare_upper (step_compare_upper),
    .step_expect        (step_expect),
    .fail               (collar_fail[4]),
    .bist_en            (bist_en[4]),
    .bist_men           (bist_men[4]),
    .bist_wen           (bist_wen[4]),
    .bist_ren           (bist_ren[4]),
    .bist_addr          (bist_addr[4]),
    .bist_din           (bist_din[4]),
    .dout               (macro_dout[4])
  );

  sram_1024x64 u_state0 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (table_men[4]),
    .wen       (table_wen[4]),
    .ren       (table_ren[4]),
    .addr      (table_addr[4]),
    .din       (table_din[4]),
    .dout      (macro_dout[4]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_ren  (bist_ren[4]),
    .bist_addr (bist_addr[4]),
    .bist_din  (bist_din[4])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_state1 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bist_on            (bist_on),
    .step_valid         (step_valid),
    .step_write         (step_write),
    .step_data          (step_data),
    .step_addr          (step_addr),
    .step_compare       (step_compare),
    .step_compare_upper (step_compare_upper),
    .step_expect        (step_expect),
    .fail               (collar_fail[5]),
    .bist_en            (bist_en[5]),
    .bist_men           (bist_men[5]),
    .bist_wen           (bist_wen[5]),
    .bist_ren           (bist_ren[5]),
    .bist_addr          (bist_addr[5]),
    .bist_din           (bist_din[5]),
    .dout               (macro_dout[5])
  );

  sram_1024x64 u_state1 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (table_men[5]),
    .wen       (table_wen[5]),
    .ren       (table_ren[5]),
    .addr      (table_addr[5]),
    .din       (table_din[5]),
    .dout      (macro_dout[5]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen[5]),
    .bist_ren  (bist_ren[5]),
    .bist_addr (bist_addr[5]),
    .bist_din  (bist_din[5])
  );

  mbist_collar #(.ADDR_BITS(9)) u_collar_pbuf0a (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bist_on            (bist_on),
    .step_valid         (step_valid),
    .step_write         (step_write),
    .step_data          (step_data),
    .step_addr          (step_addr),
    .step_compare       (step_compare),
    .step_compare_upper (step_compare_upper),
    .step_expect        (step_expect),
    .fail               (collar_fail[6]),
    .bist_en            (bist_en[6]),
    .bist_men           (bist_men[6]),
    .bist_wen           (bist_wen[6]),
    .bist_ren           (bist_ren[6]),
    .bist_addr          (bist_addr[6][8:0]),
    .bist_din           (bist_din[6]),
    .dout               (macro_dout[6])
  );

  sram_512x64 u_pbuf0a (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (pbuf_men[0]),
    .wen       (pbuf_wen[0]),
    .ren       (pbuf_ren[0]),
    .addr      (pbuf_addr[0]),
    .din       (pbuf_din[0]),
    .dout      (macro_dout[6]),
    .bist_en   (bist_en[6]),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen[6]),
    .bist_ren  (bist_ren[6]),
    .bist_addr (bist_addr[6][8:0]),
    .bist_din  (bist_din[6])
  );

  mbist_collar #(.ADDR_BITS(9)) u_collar_pbuf0b (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bist_on            (bist_on),
    .step_valid         (step_valid),
    .step_write         (step_write),
    .step_data          (step_data),
    .step_addr          (step_addr),
    .step_compare       (step_compare),
    .step_compare_upper (step_compare_upper),
    .step_expect        (step_expect),
    .fail               (collar_fail[7]),
    .bist_en            (bist_en[7]),
    .bist_men           (bist_men[7]),
    .bist_wen           (bist_wen[7]),
    .bist_ren           (bist_ren[7]),
    .bist_addr          (bist_addr[7][8:0]),
    .bist_din           (bist_din[7]),
    .dout               (macro_dout[7])
  );

  sram_512x64 u_pbuf0b (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (pbuf_men[2]),
    .wen       (pbuf_wen[2]),
    .ren       (pbuf_ren[2]),
    .addr      (pbuf_addr[2]),
    .din       (pbuf_din[2]),
    .dout      (macro_dout[7]),
    .bist_en   (bist_en[7]),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen[7]),
    .bist_ren  (bist_ren[7]),
    .bist_addr (bist_addr[7][8:0]),
    .bist_din  (bist_din[7])
  );

  mbist_collar #(.ADDR_BITS(9)) u_collar_pbuf1a (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bist_on            (bist_on),
    .step_valid         (step_valid),
    .step_write         (step_write),
    .step_data          (step_data),
    .step_addr          (step_addr),
    .step_compare       (step_compare),
    .step_compare_upper (step_compare_upper),
    .step_expect        (step_expect),
    .fail               (collar_fail[8]),
    .bist_en            (bist_en[8]),
    .bist_men           (bist_men[8]),
    .bist_wen           (bist_wen[8]),
    .bist_ren           (bist_ren[8]),
    .bist_addr          (bist_addr[8][8:0]),
    .bist_din           (bist_din[8]),
    .dout               (macro_dout[8])
  );

  sram_512x64 u_pbuf1a (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (pbuf_men[1]),
    .wen       (pbuf_wen[1]),
    .ren       (pbuf_ren[1]),
    .addr      (pbuf_addr[1]),
    .din       (pbuf_din[1]),
    .dout      (macro_dout[8]),
    .bist_en   (bist_en[8]),
    .bist_men  (bist_men[8]),
    .bist_wen  (bist_wen[8]),
    .bist_ren  (bist_ren[8]),
    .bist_addr (bist_addr[8][8:0]),
    .bist_din  (bist_din[8])
  );

  mbist_collar #(.ADDR_BITS(9)) u_collar_pbuf1b (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bist_on            (bist_on),
    .step_valid         (step_valid),
    .step_write         (step_write),
    .step_data          (step_data),
    .step_addr          (step_addr),
    .step_compare       (step_compare),
    .step_compare_upper (step_compare_upper),
    .step_expect        (step_expect),
    .fail               (collar_fail[9]),
    .bist_en            (bist_en[9]),
    .bist_men           (bist_men[9]),
    .bist_wen           (bist_wen[9]),
    .bist_ren           (bist_ren[9]),
    .bist_addr          (bist_addr[9][8:0]),
    .bist_din           (bist_din[9]),
    .dout               (macro_dout[9])
  );

  sram_512x64 u_pbuf1b (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (pbuf_men[3]),
    .wen       (pbuf_wen[3]),
    .ren       (pbuf_ren[3]),
    .addr      (pbuf_addr[3]),
    .din       (pbuf_din[3]),
    .dout      (macro_dout[9]),
    .bist_en   (bist_en[9]),
    .bist_men  (bist_men[9]),
    .bist_wen  (bist_wen[9]),
    .bist_ren  (bist_ren[9]),
    .bist_addr (bist_addr[9][8:0]),
    .bist_din  (bist_din[9])
  );

  for (genvar index = 6; index < 10; index++) begin : g_pbuf_bist_addr
    assign bist_addr[index][9] = 1'b0;
  end

  // page buffers by slot: 0 pbuf0a, 1 pbuf1a, 2 pbuf0b, 3 pbuf1b

  assign pbuf_dout[0] = macro_dout[6];
  assign pbuf_dout[1] = macro_dout[8];
  assign pbuf_dout[2] = macro_dout[7];
  assign pbuf_dout[3] = macro_dout[9];

  // channel sequencers
  logic [31:0]      timeout_cycles;
  logic [1:0]       evt_valid;
  logic [1:0]       evt_slot;
  logic [1:0][1:0]  evt_op;
  logic [1:0]       evt_fail;
  logic [1:0]       evt_timeout;
  logic [1:0]       evt_erased;
  logic [1:0]       tx_start;
  logic [1:0]       tx_slot;
  logic [1:0]       tx_valid;
  logic [1:0][7:0]  tx_byte;
  logic [1:0]       tx_take;
  logic [1:0]       rx_valid;
  logic [1:0][7:0]  rx_byte;
  logic [1:0]       rx_slot;
  logic [1:0]       rx_data;
  logic [1:0][11:0] rx_addr;
  logic [1:0]       rx_first;
  logic [1:0]       rx_last;
  logic [1:0][2:0]  rx_sector;
  logic [1:0]       enc_ready;
  logic [1:0]       enc_valid;
  logic [1:0]       enc_first;
  logic [1:0]       enc_shift;
  logic [1:0][7:0]  enc_byte;
  logic [7:0]       enc_parity;

  nand_seq u_seq0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .srst           (srst_ch[0]),
    .test_mode      (test_mode_core),
    .timeout_cycles (timeout_cycles),
    .cmd_valid      (ch_valid[0]),
    .cmd_op         (ch_op[1:0]),
    .cmd_slot       (ch_slot[0]),
    .cmd_die        (ch_die[0]),
    .cmd_block      (ch_block[10:0]),
    .cmd_page       (ch_page[5:0]),
    .cmd_play       (ch_play[0]),
    .cmd_seq        (ch_seq[0]),
    .evt_valid      (evt_valid[0]),
    .evt_slot       (evt_slot[0]),
    .evt_op         (evt_op[0]),
    .evt_fail       (evt_fail[0]),
    .evt_timeout    (evt_timeout[0]),
    .evt_erased     (evt_erased[0]),
    .tx_start       (tx_start[0]),
    .tx_slot        (tx_slot[0]),
    .tx_valid       (tx_valid[0]),
    .tx_byte        (tx_byte[0]),
    .tx_take        (tx_take[0]),
    .rx_valid       (rx_valid[0]),
    .rx_byte        (rx_byte[0]),
    .rx_slot        (rx_slot[0]),
    .rx_data        (rx_data[0]),
    .rx_addr        (rx_addr[0]),
    .rx_first       (rx_first[0]),
    .rx_last        (rx_last[0]),
    .rx_sector      (rx_sector[0]),
    .enc_ready      (enc_ready[0]),
    .enc_valid      (enc_valid[0]),
    .enc_first      (enc_first[0]),
    .enc_shift      (enc_shift[0]),
    .enc_byte       (enc_byte[0]),
    .enc_parity     (enc_parity),
    .we_n           (nand0_we_n_core),
    .re_n           (nand0_re_n_core),
    .cle            (nand0_cle_core),
    .ale            (nand0_ale_core),
    .wp_n           (nand0_wp_n_core),
    .ce_n           (nand0_ce_n_core),
    .dq_out         (nand0_dq_out_core),
    .dq_oe          (nand0_dq_oe_core),
    .dq_in          (nand0_dq_in_core),
    .rb_n           (nand0_rb_n_core)
  );

  nand_seq u_seq1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .srst           (srst_ch[1]),
    .test_mode      (test_mode_core),
    .timeout_cycles (timeout_cycles),
    .cmd_valid      (ch_valid[1]),
    .cmd_op         (ch_op[3:2]),
    .cmd_slot       (ch_slot[1]),
    .cmd_die        (ch_die[1]),
    .cmd_block      (ch_block[21:11]),
    .cmd_page       (ch_page[11:6]),
    .cmd_play       (ch_play[1]),
    .cmd_seq        (ch_seq[1]),
    .evt_valid      (evt_valid[1]),
    .evt_slot       (evt_slot[1]),
    .evt_op         (evt_op[1]),
    .evt_fail       (evt_fail[1]),
    .evt_timeout    (evt_timeout[1]),
    .evt_erased     (evt_erased[1]),
    .tx_start       (tx_start[1]),
    .tx_slot        (tx_slot[1]),
    .tx_valid       (tx_valid[1]),
    .tx_byte        (tx_byte[1]),
    .tx_take        (tx_take[1]),
    .rx_valid       (rx_valid[1]),
    .rx_byte        (rx_byte[1]),
    .rx_slot        (rx_slot[1]),
    .rx_data        (rx_data[1]),
    .rx_addr        (rx_addr[1]),
    .rx_first       (rx_first[1]),
    .rx_last        (rx_last[1]),
    .rx_sector      (rx_sector[1]),
    .enc_ready      (enc_ready[1]),
    .enc_valid      (enc_valid[1]),
    .enc_first      (enc_first[1]),
    .enc_shift      (enc_shift[1]),
    .enc_byte       (enc_byte[1]),
    .enc_parity     (enc_parity),
    .we_n           (nand1_we_n_core),
    .re_n           (nand1_re_n_core),
    .cle            (nand1_cle_core),
    .ale            (nand1_ale_core),
    .wp_n           (nand1_wp_n_core),
    .ce_n           (nand1_ce_n_core),
    .dq_out         (nand1_dq_out_core),
    .dq_oe          (nand1_dq_oe_core),
    .dq_in          (nand1_dq_in_core),
    .rb_n           (nand1_rb_n_core)
  );

  bch_enc u_enc (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .in_ready (enc_ready),
    .in_valid (enc_valid),
    .in_first (enc_first),
    .in_shift (enc_shift),
    .in_byte  (enc_byte),
    .parity   (enc_parity)
  );

  // decoder
  logic [1:0]            syn_valid;
  logic [1:0][7:0][12:0] syn;
  logic [1:0][3:0]       syn_tag;
  logic [1:0]            syn_ready;
  logic                  loc_valid;
  logic [8:0][12:0]      loc;
  logic [3:0]            loc_degree;
  logic                  loc_fail;
  logic [4:0]            loc_tag;
  logic                  loc_ready;
  logic                  res_valid;
  logic [4:0]            res_tag;
  logic                  res_fail;
  logic [3:0]            res_count;
  logic [7:0][12:0]      res_pos;
  logic                  res_ready;

  bch_syn u_syn0 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .srst      (srst_codec),
    .in_valid  (rx_valid[0]),
    .in_byte   (rx_byte[0]),
    .in_first  (rx_first[0]),
    .in_last   (rx_last[0]),
    .in_tag    ({rx_slot[0], rx_sector[0]}),
    .syn_valid (syn_valid[0]),
    .syn       (syn[0]),
    .syn_tag   (syn_tag[0]),
    .syn_ready (syn_ready[0])
  );

  bch_syn u_syn1 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .srst      (srst_codec),
    .in_valid  (rx_valid[1]),
    .in_byte   (rx_byte[1]),
    .in_first  (rx_first[1]),
    .in_last   (rx_last[1]),
    .in_tag    ({rx_slot[1], rx_sector[1]}),
    .syn_valid (syn_valid[1]),
    .syn       (syn[1]),
    .syn_tag   (syn_tag[1]),
    .syn_ready (syn_ready[1])
  );

  bch_kes u_kes (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .srst       (srst_codec),
    .syn_valid  (syn_valid),
    .syn        (syn),
    .syn_tag    (syn_tag),
    .syn_ready  (syn_ready),
    .loc_valid  (loc_valid),
    .loc        (loc),
    .loc_degree (loc_degree),
    .loc_fail   (loc_fail),
    .loc_tag    (loc_tag),
    .loc_ready  (loc_ready)
  );

  bch_chien #(.CHIEN_PAR(CHIEN_PAR)) u_chien (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .srst       (srst_codec),
    .loc_valid  (loc_valid),
    .loc        (loc),
    .loc_degree (loc_degree),
    .loc_fail   (loc_fail),
    .loc_tag    (loc_tag),
    .loc_ready  (loc_ready),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_fail   (res_fail),
    .res_count  (res_count),
    .res_pos    (res_pos),
    .res_ready  (res_ready)
  );

  // correction and page buffers
  logic        fix_valid;
  logic [1:0]  fix_slot;
  logic [8:0]  fix_word;
  logic [63:0] fix_mask;
  logic        fix_ready;
  logic        page_valid;
  logic [1:0]  page_slot;
  logic        page_uncorr;
  logic [3:0]  page_maxerr;
  logic        codec_corrected_evt;
  logic [3:0]  codec_corrected_bits;
  logic        codec_uncorr_evt;
  logic        codec_erased_evt;

  bch_fix u_fix (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .srst                 (srst_codec),
    .res_valid            (res_valid),
    .res_tag              (res_tag),
    .res_fail             (res_fail),
    .res_count            (res_count),
    .res_pos              (res_pos),
    .res_ready            (res_ready),
    .srst_ch              (srst_ch),
    .cmd_valid            (ch_valid),
    .cmd_slot             (ch_slot),
    .cmd_op               ({ch_op[3:2], ch_op[1:0]}),
    .evt_valid            (evt_valid),
    .evt_slot             (evt_slot),
    .evt_op               (evt_op),
    .evt_timeout          (evt_timeout),
    .evt_erased           (evt_erased),
    .fix_valid            (fix_valid),
    .fix_slot             (fix_slot),
    .fix_word             (fix_word),
    .fix_mask             (fix_mask),
    .fix_ready            (fix_ready),
    .page_valid           (page_valid),
    .page_slot            (page_slot),
    .page_uncorr          (page_uncorr),
    .page_maxerr          (page_maxerr),
    .corrected_evt        (codec_corrected_evt),
    .corrected_bits       (codec_corrected_bits),
    .uncorr_evt           (codec_uncorr_evt),
    .erased_evt           (codec_erased_evt)
  );

  logic       fifo_valid;
  logic [7:0] fifo_byte;
  logic       fifo_take;
  logic       fifo_overrun_evt;
  logic       rec_open;
  logic       rec_overrun_evt;
  logic       play_valid;
  logic [7:0] play_byte;
  logic       play_last;
  logic       play_take;

  pbuf_ctrl u_pbuf (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .srst_rec        (srst_rec),
    .srst_pb         (srst_pb),
    .srst_ch         (srst_ch),
    .srst_codec      (srst_codec),
    .fifo_valid      (fifo_valid),
    .fifo_byte       (fifo_byte),
    .fifo_take       (fifo_take),
    .rec_go          (rec_go),
    .rec_pages       (rec_pages),
    .busy            (ftl_busy),
    .rec_open        (rec_open),
    .rec_overrun_evt (rec_overrun_evt),
    .tx_start        (tx_start),
    .tx_slot         (tx_slot),
    .tx_valid        (tx_valid),
    .tx_byte         (tx_byte),
    .tx_take         (tx_take),
    .rx_valid        (rx_valid),
    .rx_slot         (rx_slot),
    .rx_data         (rx_data),
    .rx_byte         (rx_byte),
    .rx_addr         (rx_addr),
    .evt_valid       (evt_valid),
    .evt_slot        (evt_slot),
    .evt_fail        (evt_fail),
    .evt_timeout     (evt_timeout),
    .evt_abort       (2'b00),
    .evt_erased      (evt_erased),
    .evt_op          (evt_op),
    .cmd_valid       (ch_valid),
    .cmd_slot        (ch_slot),
    .cmd_play        (ch_play),
    .cmd_op          ({ch_op[3:2], ch_op[1:0]}),
    .fix_valid       (fix_valid),
    .fix_slot        (fix_slot),
    .fix_word        (fix_word),
    .fix_mask        (fix_mask),
    .fix_ready       (fix_ready),
    .page_valid      (page_valid),
    .page_slot       (page_slot),
    .page_uncorr     (page_uncorr),
    .page_maxerr     (page_maxerr),
    .pb_valid        (play_valid),
    .pb_byte         (play_byte),
    .pb_last         (play_last),
    .pb_take         (play_take),
    .slot_done       (slot_done),
    .slot_fail       (slot_fail),
    .slot_timeout    (slot_timeout),
    .slot_uncorr     (slot_uncorr),
    .slot_erased     (slot_erased),
    .slot_abort      (slot_abort),
    .slot_full       (slot_full),
    .slot_maxerr     (slot_maxerr),
    .slot_ack        (slot_ack),
    .mem_men         (pbuf_men),
    .mem_wen         (pbuf_wen),
    .mem_ren         (pbuf_ren),
    .mem_addr        (pbuf_addr),
    .mem_din         (pbuf_din),
    .mem_dout        (pbuf_dout)
  );

  // record and playback ports
  rec_port u_rec (
    .rec_clk          (rec_clock),
    .rec_rst_n        (rec_rst_n),
    .rec_valid        (rec_valid_core),
    .rec_data         (rec_data_core),
    .rec_ready        (rec_ready_core),
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .srst_rec         (srst_rec),
    .rec_open         (rec_open),
    .fifo_valid       (fifo_valid),
    .fifo_byte        (fifo_byte),
    .fifo_take        (fifo_take),
    .fifo_overrun_evt (fifo_overrun_evt)
  );

  pb_port u_pb (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .srst_pb     (srst_pb),
    .pb_valid_in (play_valid),
    .pb_byte     (play_byte),
    .pb_last_in  (play_last),
    .pb_take     (play_take),
    .pb_clk      (pb_clk_core),
    .pb_valid    (pb_valid_core),
    .pb_last     (pb_last_core),
    .pb_data     (pb_data_core)
  );

  // host interface
  logic        reg_wr;
  logic        reg_rd;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  spi_slave u_spi (
    .spi_sck   (spi_clock),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .clk       (clk_core),
    .rst_n_clk (core_rst_n),
    .reg_wr    (reg_wr),
    .reg_rd    (reg_rd),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  regs u_regs (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .reg_wr               (reg_wr),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .srst_rec             (srst_rec),
    .srst_pb              (srst_pb),
    .srst_ch              (srst_ch),
    .srst_codec           (srst_codec),
    .timeout_cycles       (timeout_cycles),
    .host_valid           (host_valid),
    .host_op              (host_op),
    .host_lblock          (host_lblock),
    .host_count           (host_count),
    .ftl_busy             (ftl_busy),
    .ftl_idle             (ftl_idle),
    .ftl_cmd_done         (ftl_cmd_done),
    .ftl_result           (ftl_result),
    .ftl_pages_done       (ftl_pages_done),
    .ftl_fail_lblock      (ftl_fail_lblock),
    .ftl_worst_errors     (ftl_worst_errors),
    .ftl_worst_lblock     (ftl_worst_lblock),
    .ftl_erase_base       (ftl_erase_base),
    .dbg_valid            (dbg_valid),
    .dbg_op               (dbg_op),
    .dbg_macro            (dbg_macro),
    .dbg_row              (dbg_row),
    .dbg_wdata            (dbg_wdata),
    .dbg_bit              (dbg_bit),
    .dbg_done             (dbg_done),
    .dbg_rdata            (dbg_rdata),
    .dbg_corrected        (dbg_corrected),
    .dbg_uncorr           (dbg_uncorr),
    .dbg_unformatted      (dbg_unformatted),
    .table_busy           (table_busy),
    .table_corrected_evt  (table_corrected_evt),
    .table_uncorr_evt     (table_uncorr_evt),
    .table_uncorr_addr    (table_uncorr_addr),
    .inj_valid            (inj_valid),
    .inj_word             (inj_word),
    .inj_bit              (inj_bit),
    .walk_active          (walk_active),
    .recoveries           (recoveries),
    .recovery_evt         (recovery_evt),
    .recovery_clear       (recovery_clear),
    .vote_disagree        (vote_disagree),
    .codec_corrected_evt  (codec_corrected_evt),
    .codec_corrected_bits (codec_corrected_bits),
    .codec_uncorr_evt     (codec_uncorr_evt),
    .codec_erased_evt     (codec_erased_evt),
    .seq_timeout_evt      (evt_valid & evt_timeout),
    .rec_overrun_evt      (rec_overrun_evt | fifo_overrun_evt),
    .rec_open             (rec_open),
    .mbist_start          (mbist_start),
    .mbist_busy           (mbist_busy),
    .mbist_done_evt       (mbist_done_evt),
    .mbist_fail           (mbist_fail),
    .irq                  (irq_core)
  );

  // scan outputs stay low outside test mode
  test_and u_scan_out_gate_0 (
    .a (scan_tail[0]),
    .b (test_mode_core),
    .y (scan_out_core[0])
  );

  test_and u_scan_out_gate_1 (
    .a (scan_tail[1]),
    .b (test_mode_core),
    .y (scan_out_core[1])
  );

  test_and u_scan_out_gate_2 (
    .a (scan_tail[2]),
    .b (test_mode_core),
    .y (scan_out_core[2])
  );

  // south pads
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss_0 ();

  sg13g2_IOPadIn u_pad_nand0_rb_n (
    .pad (nand0_rb_n),
    .p2c (nand0_rb_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_nand0_re_n (
    .pad (nand0_re_n),
    .c2p (nand0_re_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_nand0_ce_n_0 (
    .pad (nand0_ce_n[0]),
    .c2p (nand0_ce_n_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_nand0_ce_n_1 (
    .pad (nand0_ce_n[1]),
    .c2p (nand0_ce_n_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_nand0_cle (
    .pad (nand0_cle),
    .c2p (nand0_cle_core)
  );

  sg13g2_IOPadOut16mA u_pad_nand0_ale (
    .pad (nand0_ale),
    .c2p (nand0_ale_core)
  );

  sg13g2_IOPadOut16mA u_pad_nand0_we_n (
    .pad (nand0_we_n),
    .c2p (nand0_we_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_nand0_wp_n (
    .pad (nand0_wp_n),
    .c2p (nand0_wp_n_core)
  );

  sg13g2_IOPadInOut16mA u_pad_nand0_dq_0 (
    .pad    (nand0_dq[0]),
    .c2p    (nand0_dq_out_core[0]),
    .c2p_en (nand0_dq_oe_core[0]),
    .p2c    (nand0_dq_in_core[0])
  );

  sg13g2_IOPadInOut16mA u_pad_nand0_dq_1 (
    .pad    (nand0_dq[1]),
    .c2p    (nand0_dq_out_core[1]),
    .c2p_en (nand0_dq_oe_core[1]),
    .p2c    (nand0_dq_in_core[1])
  );

  sg13g2_IOPadInOut16mA u_pad_nand0_dq_2 (
    .pad    (nand0_dq[2]),
    .c2p    (nand0_dq_out_core[2]),
    .c2p_en (nand0_dq_oe_core[2]),
    .p2c    (nand0_dq_in_core[2])
  );

  sg13g2_IOPadInOut16mA u_pad_nand0_dq_3 (
    .pad    (nand0_dq[3]),
    .c2p    (nand0_dq_out_core[3]),
    .c2p_en (nand0_dq_oe_core[3]),
    .p2c    (nand0_dq_in_core[3])
  );

  sg13g2_IOPadInOut16mA u_pad_nand0_dq_4 (
    .pad    (nand0_dq[4]),
    .c2p    (nand0_dq_out_core[4]),
    .c2p_en (nand0_dq_oe_core[4]),
    .p2c    (nand0_dq_in_core[4])
  );

  sg13g2_IOPadInOut16mA u_pad_nand0_dq_5 (
    .pad    (nand0_dq[5]),
    .c2p    (nand0_dq_out_core[5]),
    .c2p_en (nand0_dq_oe_core[5]),
    .p2c    (nand0_dq_in_core[5])
  );

  sg13g2_IOPadInOut16mA u_pad_nand0_dq_6 (
    .pad    (nand0_dq[6]),
    .c2p    (nand0_dq_out_core[6]),
    .c2p_en (nand0_dq_oe_core[6]),
    .p2c    (nand0_dq_in_core[6])
  );

  sg13g2_IOPadInOut16mA u_pad_nand0_dq_7 (
    .pad    (nand0_dq[7]),
    .c2p    (nand0_dq_out_core[7]),
    .c2p_en (nand0_dq_oe_core[7]),
    .p2c    (nand0_dq_in_core[7])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss_1 ();

  sg13g2_IOPadIn u_pad_nand1_rb_n (
    .pad (nand1_rb_n),
    .p2c (nand1_rb_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_nand1_re_n (
    .pad (nand1_re_n),
    .c2p (nand1_re_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_nand1_ce_n_0 (
    .pad (nand1_ce_n[0]),
    .c2p (nand1_ce_n_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_nand1_ce_n_1 (
    .pad (nand1_ce_n[1]),
    .c2p (nand1_ce_n_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_nand1_cle (
    .pad (nand1_cle),
    .c2p (nand1_cle_core)
  );

  sg13g2_IOPadOut16mA u_pad_nand1_ale (
    .pad (nand1_ale),
    .c2p (nand1_ale_core)
  );

  sg13g2_IOPadOut16mA u_pad_nand1_we_n (
    .pad (nand1_we_n),
    .c2p (nand1_we_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_nand1_wp_n (
    .pad (nand1_wp_n),
    .c2p (nand1_wp_n_core)
  );

  sg13g2_IOPadInOut16mA u_pad_nand1_dq_0 (
    .pad    (nand1_dq[0]),
    .c2p    (nand1_dq_out_core[0]),
    .c2p_en (nand1_dq_oe_core[0]),
    .p2c    (nand1_dq_in_core[0])
  );

  sg13g2_IOPadInOut16mA u_pad_nand1_dq_1 (
    .pad    (nand1_dq[1]),
    .c2p    (nand1_dq_out_core[1]),
    .c2p_en (nand1_dq_oe_core[1]),
    .p2c    (nand1_dq_in_core[1])
  );

  sg13g2_IOPadInOut16mA u_pad_nand1_dq_2 (
    .pad    (nand1_dq[2]),
    .c2p    (nand1_dq_out_core[2]),
    .c2p_en (nand1_dq_oe_core[2]),
    .p2c    (nand1_dq_in_core[2])
  );

  sg13g2_IOPadInOut16mA u_pad_nand1_dq_3 (
    .pad    (nand1_dq[3]),
    .c2p    (nand1_dq_out_core[3]),
    .c2p_en (nand1_dq_oe_core[3]),
    .p2c    (nand1_dq_in_core[3])
  );

  sg13g2_IOPadInOut16mA u_pad_nand1_dq_4 (
    .pad    (nand1_dq[4]),
    .c2p    (nand1_dq_out_core[4]),
    .c2p_en (nand1_dq_oe_core[4]),
    .p2c    (nand1_dq_in_core[4])
  );

  sg13g2_IOPadInOut16mA u_pad_nand1_dq_5 (
    .pad    (nand1_dq[5]),
    .c2p    (nand1_dq_out_core[5]),
    .c2p_en (nand1_dq_oe_core[5]),
    .p2c    (nand1_dq_in_core[5])
  );

  sg13g2_IOPadInOut16mA u_pad_nand1_dq_6 (
    .pad    (nand1_dq[6]),
    .c2p    (nand1_dq_out_core[6]),
    .c2p_en (nand1_dq_oe_core[6]),
    .p2c    (nand1_dq_in_core[6])
  );

  sg13g2_IOPadInOut16mA u_pad_nand1_dq_7 (
    .pad    (nand1_dq[7]),
    .c2p    (nand1_dq_out_core[7]),
    .c2p_en (nand1_dq_oe_core[7]),
    .p2c    (nand1_dq_in_core[7])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss_0 ();

  // north pads
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss_0 ();

  sg13g2_IOPadIn u_pad_rec_clk (
    .pad (rec_clk),
    .p2c (rec_clk_core)
  );

  sg13g2_IOPadIn u_pad_rec_valid (
    .pad (rec_valid),
    .p2c (rec_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_rec_ready (
    .pad (rec_ready),
    .c2p (rec_ready_core)
  );

  sg13g2_IOPadIn u_pad_rec_data_7 (
    .pad (rec_data[7]),
    .p2c (rec_data_core[7])
  );

  sg13g2_IOPadIn u_pad_rec_data_6 (
    .pad (rec_data[6]),
    .p2c (rec_data_core[6])
  );

  sg13g2_IOPadIn u_pad_rec_data_5 (
    .pad (rec_data[5]),
    .p2c (rec_data_core[5])
  );

  sg13g2_IOPadIn u_pad_rec_data_4 (
    .pad (rec_data[4]),
    .p2c (rec_data_core[4])
  );

  sg13g2_IOPadIn u_pad_rec_data_3 (
    .pad (rec_data[3]),
    .p2c (rec_data_core[3])
  );

  sg13g2_IOPadIn u_pad_rec_data_2 (
    .pad (rec_data[2]),
    .p2c (rec_data_core[2])
  );

  sg13g2_IOPadIn u_pad_rec_data_1 (
    .pad (rec_data[1]),
    .p2c (rec_data_core[1])
  );

  sg13g2_IOPadIn u_pad_rec_data_0 (
    .pad (rec_data[0]),
    .p2c (rec_data_core[0])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd_0 ();

  sg13g2_IOPadOut16mA u_pad_pb_data_7 (
    .pad (pb_data[7]),
    .c2p (pb_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_pb_data_6 (
    .pad (pb_data[6]),
    .c2p (pb_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_pb_data_5 (
    .pad (pb_data[5]),
    .c2p (pb_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_pb_data_4 (
    .pad (pb_data[4]),
    .c2p (pb_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_pb_data_3 (
    .pad (pb_data[3]),
    .c2p (pb_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_pb_data_2 (
    .pad (pb_data[2]),
    .c2p (pb_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_pb_data_1 (
    .pad (pb_data[1]),
    .c2p (pb_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_pb_data_0 (
    .pad (pb_data[0]),
    .c2p (pb_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_pb_last (
    .pad (pb_last),
    .c2p (pb_last_core)
  );

  sg13g2_IOPadOut16mA u_pad_pb_valid (
    .pad (pb_valid),
    .c2p (pb_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_pb_clk (
    .pad (pb_clk),
    .c2p (pb_clk_core)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss_0 ();

  // west pads
  (* keep *)
  sg13g2_IOPadIOVss u_pad_west_iovss_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss_0 ();

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd_0 ();

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_west_iovdd_0 ();

  // east pads
  (* keep *)
  sg13g2_IOPadIOVss u_pad_east_iovss_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss_0 ();

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_out_core[2])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_east_iovdd_0 ();

endmodule
