module spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n_clk,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [5:0] HEADER_DONE = 6'd7;
  localparam logic [5:0] TURNAROUND_DONE = 6'd15;
  localparam logic [5:0] WRITE_DONE = 6'd39;
  localparam logic [5:0] FRAME_END = 6'd48;

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic        frame_write;
  logic [31:0] shift;
  logic        read_window;

  logic [6:0]  held_addr;
  logic [31:0] held_wdata;
  logic        wr_toggle;
  logic        rd_toggle;

  logic        wr_sync;
  logic        rd_sync;
  logic        wr_seen;
  logic        rd_seen;
  logic        wr_event;
  logic        rd_event;
  logic [31:0] rdata_hold;

  // frame logic
  // spi_sck runs only inside a frame, so the frame registers clear asynchronously and need no synchronizer.
  // in test mode only rst_n clears them, so that scan shifts through them whatever spi_cs_n holds
  assign frame_rst_n = rst_n & (~spi_cs_n | test_mode);

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      frame_write <= 1'b0;
    end else begin
      if (bit_count != FRAME_END) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == HEADER_DONE) begin
        frame_write <= shift[6];
      end
    end
  end

  always_ff @(posedge spi_sck) begin
    if (bit_count == TURNAROUND_DONE && !frame_write) begin
      shift <= rdata_hold;
    end else begin
      shift <= {shift[30:0], spi_mosi};
    end
  end

  // held toward clk
  // these survive spi_cs_n so that the clk side can take them after a short frame end
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle <= 1'b0;
      rd_toggle <= 1'b0;
    end else begin
      if (bit_count == HEADER_DONE && !shift[6]) begin
        rd_toggle <= ~rd_toggle;
      end
      if (bit_count == WRITE_DONE && frame_write) begin
        wr_toggle <= ~wr_toggle;
      end
    end
  end

  always_ff @(posedge spi_sck) begin
    if (bit_count == HEADER_DONE) begin
      held_addr <= {shift[5:0], spi_mosi};
    end
    if (bit_count == WRITE_DONE && frame_write) begin
      held_wdata <= {shift[30:0], spi_mosi};
    end
  end

  // miso
  assign read_window = ~frame_write & (bit_count[5] ^ bit_count[4]);

  always_ff @(negedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= read_window & shift[31];
    end
  end

  // clk side
  sync_bit u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n_clk),
    .d     (wr_toggle),
    .q     (wr_sync)
  );

  sync_bit u_rd_sync (
    .clk   (clk),
    .rst_n (rst_n_clk),
    .d     (rd_toggle),
    .q     (rd_sync)
  );

  assign wr_event = wr_sync ^ wr_seen;
  assign rd_event = rd_sync ^ rd_seen;

  always_ff @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      wr_seen <= 1'b0;
      rd_seen <= 1'b0;
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
      reg_addr <= 7'd0;
      reg_wdata <= 32'd0;
      rdata_hold <= 32'd0;
    end else begin
      wr_seen <= wr_sync;
      rd_seen <= rd_sync;
      reg_wr <= wr_event;
      reg_rd <= rd_event;
      if (wr_event || rd_event) begin
        reg_addr <= held_addr;
      end
      if (wr_event) begin
        reg_wdata <= held_wdata;
      end
      if (reg_rd) begin
        rdata_hold <= reg_rdata;
      end
    end
  end

endmodule
