module ftl_ctrl
  import ssr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // scan, stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  input  logic               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               scan_out,

  // host command
  input  logic               host_valid,
  input  logic [2:0]         host_op,
  input  logic [12:0]        host_lblock,
  input  logic [15:0]        host_count,

  // status
  output logic               busy,
  output logic               idle,
  output logic               cmd_done,
  output logic [3:0]         result,
  output logic [15:0]        pages_done,
  output logic [12:0]        fail_lblock,
  output logic [3:0]         worst_errors,
  output logic [12:0]        worst_lblock,
  output logic [7:0]         erase_base,

  // table request and response
  output logic               tbl_valid,
  output logic [1:0]         tbl_op,
  output logic               tbl_table,
  output logic [12:0]        tbl_index,
  output logic [27:0]        tbl_data,
  input  logic               tbl_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]        tbl_rsp_data,
  input  logic               tbl_rsp_corrected,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               tbl_rsp_uncorr,
  input  logic               tbl_rsp_unformatted,

  // channel commands
  output logic [1:0]         ch_valid,
  output logic [1:0][1:0]    ch_op,
  output logic [1:0]         ch_slot,
  output logic [1:0]         ch_die,
  output logic [1:0][10:0]   ch_block,
  output logic [1:0][5:0]    ch_page,
  output logic [1:0]         ch_play,
  output logic [1:0]         ch_seq,

  // slot completion
  input  logic [3:0]         slot_done,
  input  logic [3:0]         slot_fail,
  input  logic [3:0]         slot_timeout,
  input  logic [3:0]         slot_uncorr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         slot_erased,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]         slot_abort,
  input  logic [3:0]         slot_full,
  input  logic [3:0][3:0]    slot_maxerr,
  output logic [3:0]         slot_ack,

  // record window
  output logic               rec_go,
  output logic [15:0]        rec_pages,

  // checkpoint and state port
  //
  // word  bits    field
  // 0     31:16   next_page       next page (block for erase) to issue
  // 0     15:0    pages_done
  // 1     31:24   erase_base
  // 1     23:20   outcome         result of the running command so far
  // 1     19:16   result
  // 1     15:0    count           pages or blocks of the command
  // 2     31      running         arguments accepted, command in progress
  // 2     30      idle
  // 2     29      busy
  // 2     28:26   op              host opcode
  // 2     25:13   fail_lblock
  // 2     12:0    lblock          first logical block L
  // 3     31      zero
  // 3     30:29   alloc_slot      slot the allocation serves
  // 3     28      alloc_found
  // 3     27      alloc_active
  // 3     26      rebase_pending
  // 3     25      ending          no further pages, wait for outstanding slots
  // 3     24:17   slot_state      two bits a slot, slot 3 highest
  // 3     16:13   worst_errors
  // 3     12:0    worst_lblock
  // 4     31:28   zero
  // 4     27:24   slot_lost       slots whose page of their block was not confirmed written
  // 4     23:12   block of slot 1 {die, block}
  // 4     11:0    block of slot 0
  // 5     31:24   zero
  // 5     23:12   block of slot 3
  // 5     11:0    block of slot 2
  // 6     31:24   zero
  // 6     23:12   alloc_best      lowest-count free block so far
  // 6     11:0    alloc_index     next entry to look up, also the rebase word
  // 7     31:12   zero
  // 7     11:0    alloc_count     erase count of alloc_best
  output logic               ckpt_req,
  input  logic               hold,
  input  logic [2:0]         state_sel,
  output logic [31:0]        state_word,
  input  logic               state_load,
  input  logic [31:0]        load_word,
  input  logic               ckpt_clear,

  // state upset for tests
  input  logic               inj_valid,
  input  logic [2:0]         inj_word,
  input  logic [4:0]         inj_bit
);

  localparam logic [1:0] SLOT_IDLE  = 2'd0;
  localparam logic [1:0] SLOT_FLASH = 2'd1;
  localparam logic [1:0] SLOT_ERASE = 2'd2;
  localparam logic [1:0] SLOT_ALLOC = 2'd3;

  localparam logic [3:0] STEP_DISPATCH    = 4'd0;
  localparam logic [3:0] STEP_PAGE        = 4'd1;
  localparam logic [3:0] STEP_LBLOCK      = 4'd2;
  localparam logic [3:0] STEP_MAP_READ    = 4'd3;
  localparam logic [3:0] STEP_STATE_READ  = 4'd4;
  localparam logic [3:0] STEP_STATE_WRITE = 4'd5;
  localparam logic [3:0] STEP_MAP_WRITE   = 4'd6;
  localparam logic [3:0] STEP_ALLOC       = 4'd7;
  localparam logic [3:0] STEP_FORMAT      = 4'd8;
  localparam logic [3:0] STEP_REBASE      = 4'd9;

  localparam logic [2:0] JOB_ISSUE       = 3'd0;
  localparam logic [2:0] JOB_COMPLETE    = 3'd1;
  localparam logic [2:0] JOB_ERASE_OK    = 3'd2;
  localparam logic [2:0] JOB_ERASE_BAD   = 3'd3;
  localparam logic [2:0] JOB_PROGRAM_OK  = 3'd4;
  localparam logic [2:0] JOB_PROGRAM_BAD = 3'd5;

  // a good block at this count triggers a rebase after the command
  localparam logic [5:0] REBASE_MARK = 6'h3f;

  typedef struct packed {
    logic [19:0]      zero7;
    logic [11:0]      alloc_count;
    logic [7:0]       zero6;
    logic [11:0]      alloc_best;
    logic [11:0]      alloc_index;
    logic [7:0]       zero5;
    logic [1:0][11:0] block_high;
    logic [3:0]       zero4;
    logic [3:0]       slot_lost;
    logic [1:0][11:0] block_low;
    logic             zero3;
    logic [1:0]       alloc_slot;
    logic             alloc_found;
    logic             alloc_active;
    logic             rebase_pending;
    logic             ending;
    logic [3:0][1:0]  slot_state;
    logic [3:0]       worst_errors;
    logic [12:0]      worst_lblock;
    logic             running;
    logic             idle;
    logic             busy;
    logic [2:0]       op;
    logic [12:0]      fail_lblock;
    logic [12:0]      lblock;
    logic [7:0]       erase_base;
    logic [3:0]       outcome;
    logic [3:0]       result;
    logic [15:0]      count;
    logic [15:0]      next_page;
    logic [15:0]      pages_done;
  } state_t;

  localparam state_t STATE_RESET = '{idle: 1'b1, default: '0};

  function automatic logic [1:0] lowest(input logic [2:0] low_bits);
    if (low_bits[0]) return 2'd0;
    if (low_bits[1]) return 2'd1;
    if (low_bits[2]) return 2'd2;
    return 2'd3;
  endfunction

  state_t          state_q;
  state_t          next;
  state_t          state_d;
  logic [7:0][31:0] state_words;
  logic [2:0]      port_sel;
  logic [31:0]     port_word;
  logic [31:0]     write_word;
  logic [3:0][11:0] blocks;
  logic [3:0][11:0] blocks_next;

  // intermediate registers, cleared at the end of a walk
  logic [3:0]      step_q;
  logic [3:0]      step_d;
  logic [2:0]      job_q;
  logic [2:0]      job_d;
  logic [1:0]      job_slot_q;
  logic [1:0]      job_slot_d;
  logic [15:0]     work_page_q;
  logic [15:0]     work_page_d;
  logic [12:0]     work_lblock_q;
  logic [12:0]     work_lblock_d;
  logic [12:0]     work_pblock_q;
  logic [12:0]     work_pblock_d;
  logic            more_pages_q;
  logic            more_pages_d;
  logic            ckpt_q;
  logic            ckpt_set;

  // entry registers (E5 and slot status)
  logic            rsp_valid_q;
  logic [7:0]      rsp_high_q;
  logic [13:0]     rsp_low_q;
  logic            rsp_uncorr_q;
  logic            rsp_unformatted_q;
  logic [3:0]      done_q;
  logic [3:0]      fail_q;
  logic [3:0]      timeout_q;
  logic [3:0]      uncorr_q;
  logic [3:0]      abort_q;
  logic [3:0]      full_q;
  logic [3:0][3:0] maxerr_q;

  // response fields
  logic            rsp_mapped;
  logic [6:0]      rsp_pages;
  logic [12:0]     rsp_pblock;
  logic [1:0]      rsp_state;
  logic [11:0]     rsp_count;
  logic [11:0]     count_up;
  logic            table_fault;
  logic [3:0]      fault_code;
  logic            table_step;
  logic            completion_job;

  // slot summary
  logic [3:0]      in_flight;
  logic [3:0]      waiting_alloc;
  logic [1:0]      done_pick;
  logic [1:0]      alloc_pick;
  logic [1:0]      issue_slot;
  logic [1:0]      partner_slot;
  logic [1:0]      partner_slot_done;
  logic [5:0]      issue_lpage;
  logic            issue_ready;
  logic            pages_left;
  logic            end_ready;

  // page arithmetic
  logic [1:0]      slot_lag;
  logic [15:0]     minuend;
  logic [15:0]     subtrahend;
  logic [15:0]     difference;
  logic [12:0]     offset;
  logic [13:0]     lblock_sum;
  logic            argument_bad;
  logic [5:0]      work_lpage;
  logic [6:0]      work_lpage_up;
  logic [15:0]     next_page_up;
  logic [15:0]     pages_done_up;
  logic [11:0]     alloc_index_up;

  // allocation compare
  logic            alloc_better;
  logic            alloc_last;
  logic [11:0]     alloc_winner;

  // decisions of this cycle
  logic            stop;
  logic [3:0]      stop_code;
  logic            finish;
  logic [1:0]      finish_state;
  logic            finish_command;
  logic [3:0]      finish_code;
  logic            request;
  logic [1:0]      request_op;
  logic            request_table;
  logic [12:0]     request_index;
  logic [27:0]     request_data;
  logic            command;
  logic [1:0]      command_slot;
  logic [1:0]      command_op;
  logic [11:0]     command_block;
  logic [5:0]      command_page;
  logic            command_play;
  logic            command_seq;
  logic [3:0]      ack_d;
  logic            done_d;
  logic            rec_go_d;

  assign state_words = state_q;
  assign blocks = {state_q.block_high, state_q.block_low};

  assign rsp_mapped = rsp_high_q[7];
  assign rsp_pages = rsp_high_q[6:0];
  assign rsp_pblock = rsp_low_q[12:0];
  assign rsp_state = rsp_low_q[13:12];
  assign rsp_count = rsp_low_q[11:0];
  assign count_up = rsp_count + 12'd1;
  assign table_fault = rsp_uncorr_q | rsp_unformatted_q;
  assign fault_code = rsp_uncorr_q ? RESULT_TABLE_ERROR : RESULT_UNFORMATTED;
  assign table_step = (step_q >= STEP_MAP_READ) && (step_q <= STEP_ALLOC);
  assign completion_job = (job_q >= JOB_ERASE_OK);

  // slot summary
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      in_flight[s] = (state_q.slot_state[s] == SLOT_FLASH) || (state_q.slot_state[s] == SLOT_ERASE);
      waiting_alloc[s] = (state_q.slot_state[s] == SLOT_ALLOC);
    end
  end

  assign done_pick = lowest(done_q[2:0]);
  assign alloc_pick = lowest(waiting_alloc[2:0]);
  assign issue_slot = state_q.next_page[1:0];
  assign partner_slot = issue_slot ^ 2'd2;
  assign partner_slot_done = job_slot_q ^ 2'd2;
  assign issue_lpage = state_q.next_page[6:1];
  assign pages_left = (state_q.next_page != state_q.count);
  assign end_ready = !(|in_flight) && (state_q.ending || (!pages_left && !(|waiting_alloc)));

  // a record page on an open block follows its channel's previous page, whose slot holds the block
  always_comb begin
    case (state_q.op)
      HOST_RECORD: begin
        issue_ready = (state_q.slot_state[issue_slot] == SLOT_IDLE) && full_q[issue_slot];
        if (issue_lpage != 6'd0 && !abort_q[issue_slot] && state_q.slot_state[partner_slot][1]) begin
          issue_ready = 1'b0;
        end
      end
      HOST_PLAYBACK, HOST_SCRUB: begin
        issue_ready = (state_q.slot_state[issue_slot] == SLOT_IDLE);
      end
      default: begin
        issue_ready = 1'b1;
      end
    endcase
  end

  // a completed slot holds the latest issued page with its number
  assign slot_lag = state_q.next_page[1:0] - job_slot_q;

  always_comb begin
    minuend = state_q.next_page;
    subtrahend = 16'd0;
    if (step_q == STEP_LBLOCK) begin
      minuend = state_q.count;
      subtrahend = state_q.next_page;
    end else if (!state_q.running) begin
      minuend = state_q.count;
      subtrahend = 16'd1;
    end else if (job_q == JOB_COMPLETE) begin
      subtrahend = {13'd0, slot_lag == 2'd0, slot_lag};
    end
  end

  assign difference = minuend - subtrahend;

  // logical block L + 2 * (p / 128) + p mod 2, or L + i for erase
  assign offset = (state_q.op == HOST_ERASE) ? work_page_q[12:0] : {3'd0, work_page_q[15:7], work_page_q[0]};
  assign lblock_sum = {1'b0, state_q.lblock} + {1'b0, offset};

  always_comb begin
    argument_bad = (state_q.count == 16'd0) || lblock_sum[13];
    if (state_q.op == HOST_ERASE) begin
      argument_bad = argument_bad || (work_page_q[15:13] != 3'd0);
    end else begin
      argument_bad = argument_bad || state_q.lblock[0];
    end
  end

  assign work_lpage = work_page_q[6:1];
  assign work_lpage_up = {1'b0, work_lpage} + 7'd1;
  assign next_page_up = state_q.next_page + 16'd1;
  assign pages_done_up = state_q.pages_done + 16'd1;
  assign alloc_index_up = state_q.alloc_index + 12'd1;

  // lowest count wins, the lower block number on a tie
  assign alloc_better = (rsp_state == BLOCK_FREE) && (!state_q.alloc_found || (rsp_count < state_q.alloc_count));
  assign alloc_last = (state_q.alloc_index == 12'hfff);
  assign alloc_winner = alloc_better ? state_q.alloc_index : state_q.alloc_best;

  always_comb begin
    next = state_q;
    blocks_next = blocks;
    step_d = step_q;
    job_d = job_q;
    job_slot_d = job_slot_q;
    work_page_d = work_page_q;
    work_lblock_d = work_lblock_q;
    work_pblock_d = work_pblock_q;
    more_pages_d = more_pages_q;
    ckpt_set = 1'b0;
    ack_d = 4'd0;
    done_d = 1'b0;
    rec_go_d = 1'b0;
    stop = 1'b0;
    stop_code = RESULT_OK;
    finish = 1'b0;
    finish_state = SLOT_IDLE;
    finish_command = 1'b0;
    finish_code = RESULT_OK;
    request = 1'b0;
    request_op = TABLE_READ;
    request_table = TABLE_MAP;
    request_index = 13'd0;
    request_data = 28'd0;
    command = 1'b0;
    command_slot = 2'd0;
    command_op = CHANNEL_READ;
    command_block = 12'd0;
    command_page = 6'd0;
    command_play = 1'b0;
    command_seq = 1'b0;

    // held by the walk, or waiting for it
    if (!hold && !ckpt_q) begin
      if (table_step && rsp_valid_q && table_fault) begin
        stop = 1'b1;
        stop_code = fault_code;
        step_d = STEP_DISPATCH;
        if (step_q == STEP_ALLOC) begin
          next.alloc_active = 1'b0;
        end else begin
          finish = completion_job;
        end
      end else begin
        case (step_q)

          STEP_DISPATCH: begin
            if (|done_q) begin
              if (state_q.running && in_flight[done_pick]) begin
                job_d = JOB_COMPLETE;
                job_slot_d = done_pick;
                step_d = STEP_PAGE;
              end else begin
                // nothing outstanding on that slot, so acknowledge and drop it
                stop = state_q.running && abort_q[done_pick];
                stop_code = RESULT_ABORTED;
                ack_d[done_pick] = 1'b1;
                ckpt_set = 1'b1;
              end
            end else if (state_q.rebase_pending && !state_q.running) begin
              request = 1'b1;
              request_op = TABLE_REBASE;
              request_table = TABLE_STATE;
              request_index = {state_q.alloc_index[10:0], 2'd0};
              step_d = STEP_REBASE;
            end else if (state_q.busy && !state_q.running) begin
              case (state_q.op)
                HOST_FORMAT: begin
                  request = 1'b1;
                  request_op = TABLE_FORMAT;
                  step_d = STEP_FORMAT;
                end
                HOST_RECORD, HOST_PLAYBACK, HOST_SCRUB, HOST_ERASE: begin
                  step_d = STEP_PAGE;
                end
                default: begin
                  finish_command = 1'b1;
                  finish_code = RESULT_BAD_ARGUMENT;
                end
              endcase
            end else if (state_q.running) begin
              if (end_ready) begin
                finish_command = 1'b1;
                finish_code = state_q.outcome;
              end else if (!state_q.ending && pages_left && issue_ready) begin
                job_d = JOB_ISSUE;
                job_slot_d = issue_slot;
                if (state_q.op == HOST_RECORD && abort_q[issue_slot]) begin
                  stop = 1'b1;
                  stop_code = RESULT_ABORTED;
                  ack_d[issue_slot] = 1'b1;
                  ckpt_set = 1'b1;
                end else if (state_q.op == HOST_RECORD && issue_lpage != 6'd0) begin
                  command = 1'b1;
                  command_slot = issue_slot;
                  command_op = CHANNEL_PROGRAM;
                  command_block = blocks[partner_slot];
                  command_page = issue_lpage;
                  next.slot_state[issue_slot] = SLOT_FLASH;
                  blocks_next[issue_slot] = blocks[partner_slot];
                  next.next_page = next_page_up;
                end else begin
                  step_d = STEP_PAGE;
                end
              end else if (!state_q.ending && (state_q.alloc_active || (|waiting_alloc))) begin
                if (!state_q.alloc_active) begin
                  next.alloc_active = 1'b1;
                  next.alloc_slot = alloc_pick;
                end else begin
                  request = 1'b1;
                  request_table = TABLE_STATE;
                  request_index = {state_q.alloc_slot[0], state_q.alloc_index};
                  step_d = STEP_ALLOC;
                end
              end
            end
          end

          STEP_PAGE: begin
            work_page_d = difference;
            step_d = STEP_LBLOCK;
          end

          STEP_LBLOCK: begin
            work_lblock_d = lblock_sum[12:0];
            more_pages_d = (difference[15:2] != 14'd0) || (difference[1:0] == 2'd3);
            step_d = STEP_DISPATCH;
            if (!state_q.running) begin
              if (argument_bad) begin
                finish_command = 1'b1;
                finish_code = RESULT_BAD_ARGUMENT;
              end else begin
                next.running = 1'b1;
                rec_go_d = (state_q.op == HOST_RECORD);
              end
            end else if (job_q == JOB_COMPLETE) begin
              work_pblock_d = {job_slot_q[0], blocks[job_slot_q]};
              if (abort_q[job_slot_q]) begin
                stop = 1'b1;
                stop_code = RESULT_ABORTED;
                next.slot_lost[job_slot_q] = 1'b1;
                finish = 1'b1;
              end else if (timeout_q[job_slot_q]) begin
                stop = 1'b1;
                stop_code = RESULT_TIMEOUT;
                next.fail_lblock = lblock_sum[12:0];
                next.slot_lost[job_slot_q] = 1'b1;
                finish = 1'b1;
              end else if (state_q.op != HOST_RECORD) begin
                if (uncorr_q[job_slot_q] && state_q.outcome == RESULT_OK) begin
                  next.outcome = RESULT_UNCORRECTABLE;
                end
                if (maxerr_q[job_slot_q] > state_q.worst_errors) begin
                  next.worst_errors = maxerr_q[job_slot_q];
                  next.worst_lblock = lblock_sum[12:0];
                end
                next.pages_done = pages_done_up;
                finish = 1'b1;
              end else if (state_q.slot_state[job_slot_q] == SLOT_ERASE) begin
                if (!fail_q[job_slot_q] && state_q.ending) begin
                  finish = 1'b1;
                end else begin
                  job_d = fail_q[job_slot_q] ? JOB_ERASE_BAD : JOB_ERASE_OK;
                  request = 1'b1;
                  request_table = TABLE_STATE;
                  request_index = {job_slot_q[0], blocks[job_slot_q]};
                  step_d = STEP_STATE_READ;
                end
              end else if (fail_q[job_slot_q]) begin
                job_d = JOB_PROGRAM_BAD;
                next.slot_lost[job_slot_q] = 1'b1;
                request = 1'b1;
                request_table = TABLE_STATE;
                request_index = {job_slot_q[0], blocks[job_slot_q]};
                step_d = STEP_STATE_READ;
              end else if (state_q.slot_lost[partner_slot_done] && blocks[partner_slot_done] == blocks[job_slot_q]) begin
                // a later page of a block whose earlier page failed, timed out or was aborted leaves the map entry as it is
                finish = 1'b1;
              end else begin
                job_d = JOB_PROGRAM_OK;
                request = 1'b1;
                request_op = TABLE_WRITE;
                request_index = lblock_sum[12:0];
                request_data = {1'b1, work_lpage_up, 7'd0, job_slot_q[0], blocks[job_slot_q]};
                step_d = STEP_MAP_WRITE;
              end
            end else begin
              request = 1'b1;
              request_index = lblock_sum[12:0];
              step_d = STEP_MAP_READ;
            end
          end

          STEP_MAP_READ: begin
            if (rsp_valid_q) begin
              step_d = STEP_DISPATCH;
              if (state_q.op == HOST_PLAYBACK || state_q.op == HOST_SCRUB) begin
                if (!rsp_mapped || ({1'b0, work_lpage} >= rsp_pages)) begin
                  stop = 1'b1;
                  stop_code = RESULT_NOT_MAPPED;
                end else begin
                  command = 1'b1;
                  command_slot = job_slot_q;
                  command_op = CHANNEL_READ;
                  command_block = rsp_pblock[11:0];
                  command_page = work_lpage;
                  command_play = (state_q.op == HOST_PLAYBACK);
                  command_seq = more_pages_q && (work_lpage != 6'd63) && (work_lpage_up < rsp_pages);
                  next.slot_state[job_slot_q] = SLOT_FLASH;
                  next.next_page = next_page_up;
                end
              end else if (rsp_mapped) begin
                work_pblock_d = rsp_pblock;
                request = 1'b1;
                request_table = TABLE_STATE;
                request_index = rsp_pblock;
                step_d = STEP_STATE_READ;
              end else begin
                next.next_page = next_page_up;
                if (state_q.op == HOST_RECORD) begin
                  next.slot_state[job_slot_q] = SLOT_ALLOC;
                end
              end
            end
          end

          STEP_STATE_READ: begin
            if (rsp_valid_q) begin
              request = 1'b1;
              request_op = TABLE_WRITE;
              request_table = TABLE_STATE;
              request_index = work_pblock_q;
              if (job_q == JOB_ISSUE) begin
                request_data = {14'd0, BLOCK_FREE, rsp_count};
              end else if (job_q == JOB_ERASE_OK) begin
                request_data = {14'd0, BLOCK_USED, count_up};
                if (count_up[11:6] == REBASE_MARK) begin
                  next.rebase_pending = 1'b1;
                end
              end else begin
                request_data = {14'd0, BLOCK_BAD, rsp_count};
              end
              step_d = STEP_STATE_WRITE;
            end
          end

          STEP_STATE_WRITE: begin
            if (rsp_valid_q) begin
              if (job_q == JOB_ERASE_BAD) begin
                finish = 1'b1;
                finish_state = state_q.ending ? SLOT_IDLE : SLOT_ALLOC;
              end else begin
                request = 1'b1;
                request_op = TABLE_WRITE;
                request_index = work_lblock_q;
                if (job_q == JOB_ERASE_OK) begin
                  request_data = {1'b1, 14'd0, work_pblock_q};
                end
                step_d = STEP_MAP_WRITE;
              end
            end
          end

          STEP_MAP_WRITE: begin
            if (rsp_valid_q) begin
              step_d = STEP_DISPATCH;
              case (job_q)
                JOB_ISSUE: begin
                  next.next_page = next_page_up;
                  if (state_q.op == HOST_RECORD) begin
                    next.slot_state[job_slot_q] = SLOT_ALLOC;
                  end
                end
                JOB_PROGRAM_BAD: begin
                  stop = 1'b1;
                  stop_code = RESULT_PROGRAM_FAIL;
                  next.fail_lblock = work_lblock_q;
                  finish = 1'b1;
                end
                JOB_ERASE_OK: begin
                  command = 1'b1;
                  command_slot = job_slot_q;
                  command_op = CHANNEL_PROGRAM;
                  command_block = work_pblock_q[11:0];
                  finish = 1'b1;
                  finish_state = SLOT_FLASH;
                end
                default: begin
                  next.pages_done = pages_done_up;
                  finish = 1'b1;
                end
              endcase
            end
          end

          STEP_ALLOC: begin
            if (rsp_valid_q) begin
              next.alloc_index = alloc_index_up;
              if (alloc_better) begin
                next.alloc_best = state_q.alloc_index;
                next.alloc_count = rsp_count;
                next.alloc_found = 1'b1;
              end
              if (alloc_last) begin
                step_d = STEP_DISPATCH;
                next.alloc_active = 1'b0;
                next.alloc_found = 1'b0;
                if (state_q.alloc_found || alloc_better) begin
                  command = 1'b1;
                  command_slot = state_q.alloc_slot;
                  command_op = CHANNEL_ERASE;
                  command_block = alloc_winner;
                  next.slot_state[state_q.alloc_slot] = SLOT_ERASE;
                  blocks_next[state_q.alloc_slot] = alloc_winner;
                end else begin
                  stop = 1'b1;
                  stop_code = RESULT_NO_FREE;
                  next.slot_state[state_q.alloc_slot] = SLOT_IDLE;
                end
              end else if ((|done_q) || (pages_left && issue_ready)) begin
                step_d = STEP_DISPATCH;
              end else begin
                request = 1'b1;
                request_table = TABLE_STATE;
                request_index = {state_q.alloc_slot[0], alloc_index_up};
              end
            end
          end

          STEP_FORMAT: begin
            if (rsp_valid_q) begin
              next.erase_base = 8'd0;
              next.rebase_pending = 1'b0;
              finish_command = 1'b1;
              finish_code = RESULT_OK;
            end
          end

          STEP_REBASE: begin
            if (rsp_valid_q) begin
              step_d = STEP_DISPATCH;
              next.alloc_index = alloc_index_up;
              if (state_q.alloc_index[10:0] == 11'h7ff) begin
                next.alloc_index = 12'd0;
                next.erase_base = state_q.erase_base + 8'd1;
                next.rebase_pending = 1'b0;
                next.idle = !state_q.busy;
              end
            end
          end

          default: begin
            step_d = STEP_DISPATCH;
          end

        endcase
      end

      // the first stopping cause sets the result
      if (stop && !state_q.ending) begin
        next.outcome = stop_code;
        next.ending = 1'b1;
      end

      // slot completion consumed
      if (finish) begin
        next.slot_state[job_slot_q] = finish_state;
        ack_d[job_slot_q] = 1'b1;
        ckpt_set = 1'b1;
        step_d = STEP_DISPATCH;
      end

      // command end
      if (finish_command) begin
        next.busy = 1'b0;
        next.running = 1'b0;
        next.ending = 1'b0;
        next.result = finish_code;
        next.slot_state = '0;
        next.slot_lost = '0;
        next.alloc_active = 1'b0;
        next.alloc_found = 1'b0;
        next.alloc_index = 12'd0;
        next.idle = !next.rebase_pending;
        done_d = 1'b1;
        step_d = STEP_DISPATCH;
      end
    end

    next.block_low = blocks_next[1:0];
    next.block_high = blocks_next[3:2];

    // accepted under hold too, since every copy takes it alike and the host sees no refusal
    if (host_valid && !state_q.busy) begin
      next.busy = 1'b1;
      next.idle = 1'b0;
      next.op = host_op;
      next.lblock = host_lblock;
      next.count = host_count;
      next.outcome = RESULT_OK;
      next.pages_done = 16'd0;
      next.next_page = 16'd0;
      if (host_op == HOST_SCRUB) begin
        next.worst_errors = 4'd0;
        next.worst_lblock = 13'd0;
      end
    end
  end

  // state port writes, a load before an upset
  // an upset shares the port's read mux to save a flip gate on every state bit, so for that cycle
  // state_word shows word inj_word and the machine's own change to that word is dropped
  assign port_sel = (inj_valid && !state_load) ? inj_word : state_sel;
  assign port_word = state_words[port_sel];
  assign write_word = state_load ? load_word : (port_word ^ (32'd1 << inj_bit));
  assign state_word = port_word;

  // a word select per word, since a variable part-select on the whole state read differently in one tool
  always_comb begin
    logic [7:0][31:0] words;
    words = next;
    for (int word = 0; word < STATE_WORDS; word++) begin
      if ((state_load || inj_valid) && port_sel == 3'(word)) begin
        words[word] = write_word;
      end
    end
    state_d = words;
    state_d.zero7 = '0;
    state_d.zero6 = '0;
    state_d.zero5 = '0;
    state_d.zero4 = '0;
    state_d.zero3 = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_RESET;
    end else begin
      state_q <= state_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= STEP_DISPATCH;
      job_q <= JOB_ISSUE;
      job_slot_q <= 2'd0;
      work_page_q <= 16'd0;
      work_lblock_q <= 13'd0;
      work_pblock_q <= 13'd0;
      more_pages_q <= 1'b0;
      ckpt_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_high_q <= 8'd0;
      rsp_low_q <= 14'd0;
      rsp_uncorr_q <= 1'b0;
      rsp_unformatted_q <= 1'b0;
    end else if (ckpt_clear) begin
      step_q <= STEP_DISPATCH;
      job_q <= JOB_ISSUE;
      job_slot_q <= 2'd0;
      work_page_q <= 16'd0;
      work_lblock_q <= 13'd0;
      work_pblock_q <= 13'd0;
      more_pages_q <= 1'b0;
      ckpt_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_high_q <= 8'd0;
      rsp_low_q <= 14'd0;
      rsp_uncorr_q <= 1'b0;
      rsp_unformatted_q <= 1'b0;
    end else begin
      step_q <= step_d;
      job_q <= job_d;
      job_slot_q <= job_slot_d;
      work_page_q <= work_page_d;
      work_lblock_q <= work_lblock_d;
      work_pblock_q <= work_pblock_d;
      more_pages_q <= more_pages_d;
      ckpt_q <= ckpt_q || ckpt_set;
      rsp_valid_q <= tbl_rsp_valid;
      rsp_high_q <= tbl_rsp_data[27:20];
      rsp_low_q <= tbl_rsp_data[13:0];
      rsp_uncorr_q <= tbl_rsp_uncorr;
      rsp_unformatted_q <= tbl_rsp_unformatted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 4'd0;
      fail_q <= 4'd0;
      timeout_q <= 4'd0;
      uncorr_q <= 4'd0;
      abort_q <= 4'd0;
      full_q <= 4'd0;
      maxerr_q <= '0;
    end else begin
      done_q <= slot_done;
      fail_q <= slot_fail;
      timeout_q <= slot_timeout;
      uncorr_q <= slot_uncorr;
      abort_q <= slot_abort;
      full_q <= slot_full;
      maxerr_q <= slot_maxerr;
    end
  end

  // pulse outputs, zero between pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_valid <= 1'b0;
      tbl_op <= 2'd0;
      tbl_table <= 1'b0;
      tbl_index <= 13'd0;
      tbl_data <= 28'd0;
      ch_valid <= 2'd0;
      ch_op <= '0;
      ch_slot <= 2'd0;
      ch_die <= 2'd0;
      ch_block <= '0;
      ch_page <= '0;
      ch_play <= 2'd0;
      ch_seq <= 2'd0;
      slot_ack <= 4'd0;
      cmd_done <= 1'b0;
      rec_go <= 1'b0;
    end else begin
      tbl_valid <= request;
      tbl_op <= request_op;
      tbl_table <= request_table;
      tbl_index <= request_index;
      tbl_data <= request_data;
      for (int c = 0; c < 2; c++) begin
        ch_valid[c] <= command && (command_slot[0] == c[0]);
        ch_op[c] <= (command_slot[0] == c[0]) ? command_op : 2'd0;
        ch_slot[c] <= command && (command_slot[0] == c[0]) && command_slot[1];
        ch_die[c] <= (command_slot[0] == c[0]) && command_block[11];
        ch_block[c] <= (command_slot[0] == c[0]) ? command_block[10:0] : 11'd0;
        ch_page[c] <= (command_slot[0] == c[0]) ? command_page : 6'd0;
        ch_play[c] <= (command_slot[0] == c[0]) && command_play;
        ch_seq[c] <= (command_slot[0] == c[0]) && command_seq;
      end
      slot_ack <= ack_d;
      cmd_done <= done_d;
      rec_go <= rec_go_d;
    end
  end

  assign ckpt_req = ckpt_q;

  // status straight from the state registers
  assign busy = state_q.busy;
  assign idle = state_q.idle;
  assign result = state_q.result;
  assign pages_done = state_q.pages_done;
  assign fail_lblock = state_q.fail_lblock;
  assign worst_errors = state_q.worst_errors;
  assign worst_lblock = state_q.worst_lblock;
  assign erase_base = state_q.erase_base;
  assign rec_pages = state_q.count;

  assign scan_out = 1'b0;

  // a table step asks again only after its response
  // the lookup latency is asserted at the top on the voted request, since an upset copy can fall out of step
  /* verilator lint_off SYNCASYNCNET */
  single_request : assert property (@(posedge clk) disable iff (!rst_n)
    request |-> (step_q < STEP_MAP_READ) || rsp_valid_q);
  /* verilator lint_on SYNCASYNCNET */

endmodule
