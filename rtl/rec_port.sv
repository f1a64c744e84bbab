module rec_port (
  input  logic       rec_clk,
  input  logic       rec_rst_n,
  input  logic       rec_valid,
  input  logic [7:0] rec_data,
  output logic       rec_ready,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       srst_rec,
  input  logic       rec_open,
  output logic       fifo_valid,
  output logic [7:0] fifo_byte,
  input  logic       fifo_take,
  output logic       fifo_overrun_evt
);

  logic       capture_valid;
  logic [7:0] capture_data;
  logic [15:0][7:0] entry;
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] write_bin_next;
  logic [4:0] read_gray_sync;
  logic [4:0] read_bin_sync;
  logic [4:0] used;
  logic       full;
  logic       write_enable;
  logic       open_sync;
  logic       overrun_toggle;

  logic [4:0] read_bin;
  logic [4:0] read_gray;
  logic [4:0] read_bin_next;
  logic [4:0] write_gray_sync;
  logic [2:0] flush;
  logic       flushing;
  logic       overrun_sync;
  logic       overrun_seen;
  logic       fifo_empty;

  // pad capture
  always_ff @(posedge rec_clk or negedge rec_rst_n) begin
    if (!rec_rst_n) begin
      capture_valid <= 1'b0;
      capture_data <= 8'd0;
    end else begin
      capture_valid <= rec_valid;
      capture_data <= rec_data;
    end
  end

  // write side
  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (rec_clk),
      .rst_n (rec_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  sync_bit u_open_sync (
    .clk   (rec_clk),
    .rst_n (rec_rst_n),
    .d     (rec_open),
    .q     (open_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_read_bin
    assign read_bin_sync[i] = ^read_gray_sync[4:i];
  end

  assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign write_enable = capture_valid && !full;
  assign write_bin_next = write_bin + 5'd1;
  assign used = write_bin - read_bin_sync;

  always_ff @(posedge rec_clk or negedge rec_rst_n) begin
    if (!rec_rst_n) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
      rec_ready <= 1'b0;
      overrun_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_bin <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
      rec_ready <= open_sync && used <= 5'd8;
      if (capture_valid && full) begin
        overrun_toggle <= !overrun_toggle;
      end
    end
  end

  always_ff @(posedge rec_clk or negedge rec_rst_n) begin
    if (!rec_rst_n) begin
      entry <= '0;
    end else if (write_enable) begin
      entry[write_bin[3:0]] <= capture_data;
    end
  end

  // read side
  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  sync_bit u_overrun_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overrun_toggle),
    .q     (overrun_sync)
  );

  // the write side is cleared through its own reset, so the read side waits three cycles for its pointers to arrive
  assign flushing = srst_rec || flush != 3'd0;
  assign fifo_empty = read_gray == write_gray_sync;
  assign fifo_valid = !fifo_empty && !flushing;
  assign fifo_byte = entry[read_bin[3:0]];
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
      flush <= 3'd0;
      overrun_seen <= 1'b0;
      fifo_overrun_evt <= 1'b0;
    end else begin
      flush <= {flush[1:0], srst_rec};
      overrun_seen <= overrun_sync;
      fifo_overrun_evt <= (overrun_sync ^ overrun_seen) && !flushing;
      if (srst_rec) begin
        read_bin <= 5'd0;
        read_gray <= 5'd0;
      end else if (fifo_valid && fifo_take) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

endmodule
