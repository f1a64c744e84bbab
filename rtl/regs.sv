module regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_wr,
  input  logic [6:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  output logic             srst_rec,
  output logic             srst_pb,
  output logic [1:0]       srst_ch,
  output logic             srst_codec,
  output logic [31:0]      timeout_cycles,

  output logic [2:0]       host_valid,
  output logic [2:0][2:0]  host_op,
  output logic [2:0][12:0] host_lblock,
  output logic [2:0][15:0] host_count,
  input  logic             ftl_busy,
  input  logic             ftl_idle,
  input  logic             ftl_cmd_done,
  input  logic [3:0]       ftl_result,
  input  logic [15:0]      ftl_pages_done,
  input  logic [12:0]      ftl_fail_lblock,
  input  logic [3:0]       ftl_worst_errors,
  input  logic [12:0]      ftl_worst_lblock,
  input  logic [7:0]       ftl_erase_base,

  output logic             dbg_valid,
  output logic [1:0]       dbg_op,
  output logic [2:0]       dbg_macro,
  output logic [9:0]       dbg_row,
  output logic [56:0]      dbg_wdata,
  output logic [5:0]       dbg_bit,
  input  logic             dbg_done,
  input  logic [63:0]      dbg_rdata,
  input  logic             dbg_corrected,
  input  logic             dbg_uncorr,
  input  logic             dbg_unformatted,
  input  logic             table_busy,
  input  logic             table_corrected_evt,
  input  logic             table_uncorr_evt,
  input  logic [12:0]      table_uncorr_addr,

  output logic [2:0]       inj_valid,
  output logic [2:0]       inj_word,
  output logic [4:0]       inj_bit,
  input  logic             walk_active,
  input  logic [2:0][9:0]  recoveries,
  input  logic             recovery_evt,
  output logic             recovery_clear,
  input  logic [2:0]       vote_disagree,

  input  logic             codec_corrected_evt,
  input  logic [3:0]       codec_corrected_bits,
  input  logic             codec_uncorr_evt,
  input  logic             codec_erased_evt,
  input  logic [1:0]       seq_timeout_evt,
  input  logic             rec_overrun_evt,
  input  logic             rec_open,

  output logic             mbist_start,
  input  logic             mbist_busy,
  input  logic             mbist_done_evt,
  input  logic [9:0]       mbist_fail,

  output logic             irq
);

  localparam logic [6:0] ADDR_ID              = 7'h00;
  localparam logic [6:0] ADDR_CONTROL         = 7'h01;
  localparam logic [6:0] ADDR_STATUS          = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS      = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE      = 7'h04;
  localparam logic [6:0] ADDR_TIMEOUT         = 7'h05;
  localparam logic [6:0] ADDR_COMMAND         = 7'h08;
  localparam logic [6:0] ADDR_COMMAND_BLOCK   = 7'h09;
  localparam logic [6:0] ADDR_COMMAND_COUNT   = 7'h0A;
  localparam logic [6:0] ADDR_FAIL_BLOCK      = 7'h0C;
  localparam logic [6:0] ADDR_SCRUB_WORST     = 7'h0D;
  localparam logic [6:0] ADDR_ERASE_BASE      = 7'h0E;
  localparam logic [6:0] ADDR_TABLE_ADDR      = 7'h10;
  localparam logic [6:0] ADDR_TABLE_DATA_LO   = 7'h11;
  localparam logic [6:0] ADDR_TABLE_DATA_HI   = 7'h12;
  localparam logic [6:0] ADDR_TABLE_CONTROL   = 7'h13;
  localparam logic [6:0] ADDR_TABLE_STATUS    = 7'h14;
  localparam logic [6:0] ADDR_TABLE_ERROR     = 7'h15;
  localparam logic [6:0] ADDR_TABLE_COUNTS    = 7'h16;
  localparam logic [6:0] ADDR_INJECT_STATE    = 7'h18;
  localparam logic [6:0] ADDR_RECOVERY_COUNTS = 7'h19;
  localparam logic [6:0] ADDR_VOTE_FLAGS      = 7'h1A;
  localparam logic [6:0] ADDR_CODEC_BITS      = 7'h20;
  localparam logic [6:0] ADDR_CODEC_FAILS     = 7'h21;
  localparam logic [6:0] ADDR_MBIST_CONTROL   = 7'h28;
  localparam logic [6:0] ADDR_MBIST_STATUS    = 7'h29;
  localparam logic [6:0] ADDR_RECORD_STATUS   = 7'h2A;

  // ID: device code, base-layer revision, metal revision
  localparam logic [23:0] DEVICE_CODE = 24'h53_5352;
  localparam logic [3:0] BASE_REVISION = 4'h3;
  localparam logic [3:0] METAL_REVISION = 4'h0;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0020_0000;
  localparam int IRQ_BITS = 10;

  logic [4:0]          control;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_events;
  logic [IRQ_BITS-1:0] irq_clear;

  logic [2:0]          command_op;
  logic [12:0]         command_lblock;
  logic [15:0]         command_count;

  logic [12:0]         table_addr;
  logic [31:0]         table_data_lo;
  logic [31:0]         table_data_hi;
  logic                table_active;
  logic                table_done;
  logic                table_refused;
  logic                table_corrected;
  logic                table_uncorr;
  logic                table_unformatted;
  logic                table_error_valid;
  logic [12:0]         table_error_addr;
  logic [15:0]         table_corrected_count;
  logic [15:0]         table_uncorr_count;

  logic [2:0]          vote_flags;
  logic [15:0]         codec_bits_count;
  logic [15:0]         codec_sector_count;
  logic [15:0]         codec_uncorr_count;
  logic [15:0]         codec_erased_count;
  logic                mbist_done;
  logic                mbist_refused;
  logic                overrun_seen;

  // write decode
  logic write_control;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_timeout;
  logic write_command;
  logic write_command_block;
  logic write_command_count;
  logic write_table_addr;
  logic write_table_data_lo;
  logic write_table_data_hi;
  logic write_table_control;
  logic write_table_error;
  logic write_table_counts;
  logic write_inject;
  logic       defer_armed;
  logic [1:0] defer_copy;
  logic [2:0] defer_word;
  logic [4:0] defer_bit;
  logic [1:0] walk_cycle;
  logic       defer_fire;
  logic write_recovery;
  logic write_vote_flags;
  logic write_codec_bits;
  logic write_codec_fails;
  logic write_mbist;
  logic write_record;

  assign write_control = reg_wr & (reg_addr == ADDR_CONTROL);
  assign write_irq_status = reg_wr & (reg_addr == ADDR_IRQ_STATUS);
  assign write_irq_enable = reg_wr & (reg_addr == ADDR_IRQ_ENABLE);
  assign write_timeout = reg_wr & (reg_addr == ADDR_TIMEOUT);
  assign write_command = reg_wr & (reg_addr == ADDR_COMMAND);
  assign write_command_block = reg_wr & (reg_addr == ADDR_COMMAND_BLOCK);
  assign write_command_count = reg_wr & (reg_addr == ADDR_COMMAND_COUNT);
  assign write_table_addr = reg_wr & (reg_addr == ADDR_TABLE_ADDR);
  assign write_table_data_lo = reg_wr & (reg_addr == ADDR_TABLE_DATA_LO);
  assign write_table_data_hi = reg_wr & (reg_addr == ADDR_TABLE_DATA_HI);
  assign write_table_control = reg_wr & (reg_addr == ADDR_TABLE_CONTROL);
  assign write_table_error = reg_wr & (reg_addr == ADDR_TABLE_ERROR);
  assign write_table_counts = reg_wr & (reg_addr == ADDR_TABLE_COUNTS);
  assign write_inject = reg_wr & (reg_addr == ADDR_INJECT_STATE);
  assign write_recovery = reg_wr & (reg_addr == ADDR_RECOVERY_COUNTS);
  assign write_vote_flags = reg_wr & (reg_addr == ADDR_VOTE_FLAGS);
  assign write_codec_bits = reg_wr & (reg_addr == ADDR_CODEC_BITS);
  assign write_codec_fails = reg_wr & (reg_addr == ADDR_CODEC_FAILS);
  assign write_mbist = reg_wr & (reg_addr == ADDR_MBIST_CONTROL) & reg_wdata[0];
  assign write_record = reg_wr & (reg_addr == ADDR_RECORD_STATUS);

  // admission
  logic command_refused;
  logic table_admit;
  logic mbist_admit;
  logic any_refused;

  assign command_refused = ftl_busy | mbist_busy;
  assign table_admit = ftl_idle & ~mbist_busy & ~table_busy & ~table_active;
  assign mbist_admit = (control == 5'b11111) & ftl_idle & ~mbist_busy & ~table_busy & ~table_active;
  assign any_refused = (write_command & command_refused) | (write_table_control & ~table_admit) | (write_mbist & ~mbist_admit);

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 5'd0;
      irq_enable <= '0;
      timeout_cycles <= TIMEOUT_RESET;
    end else begin
      if (write_control) begin
        control <= reg_wdata[4:0];
      end
      if (write_irq_enable) begin
        irq_enable <= reg_wdata[IRQ_BITS-1:0];
      end
      if (write_timeout) begin
        timeout_cycles <= reg_wdata;
      end
    end
  end

  assign srst_rec = control[0];
  assign srst_pb = control[1];
  assign srst_ch = control[3:2];
  assign srst_codec = control[4];

  // host command, one register set per controller copy
  for (genvar k = 0; k < 3; k++) begin : g_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        host_valid[k] <= 1'b0;
        host_op[k] <= 3'd0;
        host_lblock[k] <= 13'd0;
        host_count[k] <= 16'd0;
      end else begin
        host_valid[k] <= write_command & ~command_refused;
        if (write_command && !command_refused) begin
          host_op[k] <= reg_wdata[2:0];
        end
        if (write_command_block) begin
          host_lblock[k] <= reg_wdata[12:0];
        end
        if (write_command_count) begin
          host_count[k] <= reg_wdata[15:0];
        end
      end
    end
  end

  vote3 #(.WIDTH(32)) u_command_vote (
    .in0   ({host_op[0], host_lblock[0], host_count[0]}),
    .in1   ({host_op[1], host_lblock[1], host_count[1]}),
    .in2   ({host_op[2], host_lblock[2], host_count[2]}),
    .voted ({command_op, command_lblock, command_count})
  );

  // table debug access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= 13'd0;
      table_data_lo <= 32'd0;
      table_data_hi <= 32'd0;
      dbg_valid <= 1'b0;
      dbg_op <= 2'd0;
      dbg_bit <= 6'd0;
      table_active <= 1'b0;
      table_done <= 1'b0;
      table_refused <= 1'b0;
      table_corrected <= 1'b0;
      table_uncorr <= 1'b0;
      table_unformatted <= 1'b0;
    end else begin
      dbg_valid <= write_table_control & table_admit;
      if (write_table_addr) begin
        table_addr <= reg_wdata[12:0];
      end
      if (write_table_control) begin
        table_refused <= ~table_admit;
      end
      if (write_table_control && table_admit) begin
        dbg_op <= reg_wdata[1:0];
        dbg_bit <= reg_wdata[13:8];
        table_active <= 1'b1;
        table_done <= 1'b0;
      end
      if (dbg_done) begin
        table_active <= 1'b0;
        table_done <= 1'b1;
        table_corrected <= dbg_corrected;
        table_uncorr <= dbg_uncorr;
        table_unformatted <= dbg_unformatted;
      end
      if (dbg_done && dbg_op == 2'd0) begin
        table_data_lo <= dbg_rdata[31:0];
        table_data_hi <= dbg_rdata[63:32];
      end else begin
        if (write_table_data_lo) begin
          table_data_lo <= reg_wdata;
        end
        if (write_table_data_hi) begin
          table_data_hi <= reg_wdata;
        end
      end
    end
  end

  assign dbg_macro = table_addr[12:10];
  assign dbg_row = table_addr[9:0];
  assign dbg_wdata = {table_data_hi[24:0], table_data_lo};

  // table error log
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_error_valid <= 1'b0;
      table_error_addr <= 13'd0;
      table_corrected_count <= 16'd0;
      table_uncorr_count <= 16'd0;
    end else begin
      if (table_uncorr_evt) begin
        table_error_valid <= 1'b1;
        table_error_addr <= table_uncorr_addr;
      end else if (write_table_error) begin
        table_error_valid <= 1'b0;
        table_error_addr <= 13'd0;
      end
      if (write_table_counts) begin
        table_corrected_count <= 16'd0;
        table_uncorr_count <= 16'd0;
      end else begin
        if (table_corrected_evt && table_corrected_count != 16'hFFFF) begin
          table_corrected_count <= table_corrected_count + 16'd1;
        end
        if (table_uncorr_evt && table_uncorr_count != 16'hFFFF) begin
          table_uncorr_count <= table_uncorr_count + 16'd1;
        end
      end
    end
  end

  // state injection and recovery
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_cycle <= 2'd0;
    end else if (!walk_active) begin
      walk_cycle <= 2'd0;
    end else if (walk_cycle != 2'd3) begin
      walk_cycle <= walk_cycle + 2'd1;
    end
  end

  assign defer_fire = defer_armed & walk_active & (walk_cycle == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_valid <= 3'd0;
      inj_word <= 3'd0;
      inj_bit <= 5'd0;
      defer_armed <= 1'b0;
      defer_copy <= 2'd0;
      defer_word <= 3'd0;
      defer_bit <= 5'd0;
      recovery_clear <= 1'b0;
      vote_flags <= 3'd0;
    end else begin
      inj_valid <= 3'd0;
      if (write_inject && !reg_wdata[10]) begin
        inj_valid[0] <= (reg_wdata[1:0] == 2'd0);
        inj_valid[1] <= (reg_wdata[1:0] == 2'd1);
        inj_valid[2] <= (reg_wdata[1:0] == 2'd2);
        inj_word <= reg_wdata[4:2];
        inj_bit <= reg_wdata[9:5];
      end else if (defer_fire) begin
        inj_valid[0] <= (defer_copy == 2'd0);
        inj_valid[1] <= (defer_copy == 2'd1);
        inj_valid[2] <= (defer_copy == 2'd2);
        inj_word <= defer_word;
        inj_bit <= defer_bit;
      end

      // deferred upset: held until the next checkpoint walk
      if (write_inject && reg_wdata[10]) begin
        defer_armed <= 1'b1;
        defer_copy <= reg_wdata[1:0];
        defer_word <= reg_wdata[4:2];
        defer_bit <= reg_wdata[9:5];
      end else if (defer_fire) begin
        defer_armed <= 1'b0;
      end
      recovery_clear <= write_recovery;
      if (write_vote_flags) begin
        vote_flags <= vote_disagree;
      end else begin
        vote_flags <= vote_flags | vote_disagree;
      end
    end
  end

  // codec counters
  logic [16:0] codec_bits_sum;

  assign codec_bits_sum = {1'b0, codec_bits_count} + {13'd0, codec_corrected_bits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codec_bits_count <= 16'd0;
      codec_sector_count <= 16'd0;
      codec_uncorr_count <= 16'd0;
      codec_erased_count <= 16'd0;
    end else begin
      if (write_codec_bits) begin
        codec_bits_count <= 16'd0;
        codec_sector_count <= 16'd0;
      end else if (codec_corrected_evt) begin
        codec_bits_count <= codec_bits_sum[16] ? 16'hFFFF : codec_bits_sum[15:0];
        if (codec_sector_count != 16'hFFFF) begin
          codec_sector_count <= codec_sector_count + 16'd1;
        end
      end
      if (write_codec_fails) begin
        codec_uncorr_count <= 16'd0;
        codec_erased_count <= 16'd0;
      end else begin
        if (codec_uncorr_evt && codec_uncorr_count != 16'hFFFF) begin
          codec_uncorr_count <= codec_uncorr_count + 16'd1;
        end
        if (codec_erased_evt && codec_erased_count != 16'hFFFF) begin
          codec_erased_count <= codec_erased_count + 16'd1;
        end
      end
    end
  end

  // mbist and record status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
      mbist_done <= 1'b0;
      mbist_refused <= 1'b0;
      overrun_seen <= 1'b0;
    end else begin
      mbist_start <= write_mbist & mbist_admit;
      if (write_mbist) begin
        mbist_refused <= ~mbist_admit;
      end
      if (mbist_done_evt) begin
        mbist_done <= 1'b1;
      end else if (write_mbist && mbist_admit) begin
        mbist_done <= 1'b0;
      end
      if (rec_overrun_evt) begin
        overrun_seen <= 1'b1;
      end else if (write_record) begin
        overrun_seen <= 1'b0;
      end
    end
  end

  // interrupts
  // an event in the same cycle as its write-one-to-clear wins, so that no event is lost
  assign irq_events = {|vote_disagree, |seq_timeout_evt, any_refused, rec_overrun_evt, table_uncorr_evt,
                       codec_uncorr_evt, recovery_evt, dbg_done, mbist_done_evt, ftl_cmd_done};
  assign irq_clear = write_irq_status ? reg_wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // metal revision, one tie cell a bit
  logic [3:0] metal_revision;

  for (genvar k = 0; k < 4; k++) begin : g_metal_revision
    metal_tie #(
      .VALUE (METAL_REVISION[k])
    ) u_tie (
      .y (metal_revision[k])
    );
  end

  // read mux
  always_comb begin
    case (reg_addr)
      ADDR_ID:              reg_rdata = {DEVICE_CODE, BASE_REVISION, metal_revision};
      ADDR_CONTROL:         reg_rdata = {27'd0, control};
      ADDR_STATUS:          reg_rdata = {ftl_pages_done, 8'd0, ftl_result, table_busy, mbist_busy, ftl_idle, ftl_busy};
      ADDR_IRQ_STATUS:      reg_rdata = {22'd0, irq_status};
      ADDR_IRQ_ENABLE:      reg_rdata = {22'd0, irq_enable};
      ADDR_TIMEOUT:         reg_rdata = timeout_cycles;
      ADDR_COMMAND:         reg_rdata = {29'd0, command_op};
      ADDR_COMMAND_BLOCK:   reg_rdata = {19'd0, command_lblock};
      ADDR_COMMAND_COUNT:   reg_rdata = {16'd0, command_count};
      ADDR_FAIL_BLOCK:      reg_rdata = {19'd0, ftl_fail_lblock};
      ADDR_SCRUB_WORST:     reg_rdata = {3'd0, ftl_worst_lblock, 12'd0, ftl_worst_errors};
      ADDR_ERASE_BASE:      reg_rdata = {24'd0, ftl_erase_base};
      ADDR_TABLE_ADDR:      reg_rdata = {19'd0, table_addr};
      ADDR_TABLE_DATA_LO:   reg_rdata = table_data_lo;
      ADDR_TABLE_DATA_HI:   reg_rdata = table_data_hi;
      ADDR_TABLE_STATUS:    reg_rdata = {26'd0, table_unformatted, table_uncorr, table_corrected, table_refused, table_done, table_active};
      ADDR_TABLE_ERROR:     reg_rdata = {table_error_valid, 18'd0, table_error_addr};
      ADDR_TABLE_COUNTS:    reg_rdata = {table_uncorr_count, table_corrected_count};
      ADDR_RECOVERY_COUNTS: reg_rdata = {2'd0, recoveries[2], recoveries[1], recoveries[0]};
      ADDR_VOTE_FLAGS:      reg_rdata = {29'd0, vote_flags};
      ADDR_CODEC_BITS:      reg_rdata = {codec_sector_count, codec_bits_count};
      ADDR_CODEC_FAILS:     reg_rdata = {codec_erased_count, codec_uncorr_count};
      ADDR_MBIST_STATUS:    reg_rdata = {19'd0, mbist_fail, mbist_refused, mbist_done, mbist_busy};
      ADDR_RECORD_STATUS:   reg_rdata = {30'd0, rec_open, overrun_seen};
      default:              reg_rdata = 32'd0;
    endcase
  end

endmodule
