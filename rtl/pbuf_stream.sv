module pbuf_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [63:0] word_in,
  input  logic        take,
  output logic        valid,
  output logic [7:0]  byte_out,
  output logic        last,
  output logic        fetch,
  output logic [8:0]  fetch_addr,
  output logic        load
);

  logic        priming;
  logic [1:0]  prime_count;
  logic        rearm;
  logic [11:0] byte_count;
  logic [11:0] next_count;
  logic [7:0]  spare;
  logic [7:0]  lane;
  logic        accept;

  assign accept = valid && take;
  assign load = accept || (priming && prime_count == 2'd0);
  assign next_count = byte_count + 12'd1;
  assign lane = word_in[8 * next_count[2:0] +: 8];
  assign fetch_addr = priming ? 9'd0 : byte_count[11:3] + 9'd1;

  // the buffer's output register holds the current word until the next read of that buffer; the next word
  // is read once byte 6 is out, so byte 7 is kept aside, and a byte is taken at most every second cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priming <= 1'b0;
      prime_count <= 2'd0;
      valid <= 1'b0;
      rearm <= 1'b0;
      last <= 1'b0;
      fetch <= 1'b0;
      byte_count <= 12'd0;
      byte_out <= 8'd0;
      spare <= 8'd0;
    end else if (clear) begin
      priming <= 1'b0;
      valid <= 1'b0;
      rearm <= 1'b0;
      last <= 1'b0;
      fetch <= 1'b0;
    end else begin
      fetch <= 1'b0;
      rearm <= 1'b0;

      // first word
      if (start) begin
        priming <= 1'b1;
        prime_count <= 2'd3;
        valid <= 1'b0;
        last <= 1'b0;
        fetch <= 1'b1;
        byte_count <= 12'd0;
      end else if (priming) begin
        prime_count <= prime_count - 2'd1;
        if (prime_count == 2'd0) begin
          priming <= 1'b0;
          valid <= 1'b1;
          byte_out <= word_in[7:0];
        end
      end

      // byte out
      if (rearm && !start) begin
        valid <= 1'b1;
      end
      if (accept && !start) begin
        valid <= 1'b0;
        byte_count <= next_count;
        last <= next_count == 12'd4095;
        rearm <= byte_count != 12'd4095;
        byte_out <= next_count[2:0] == 3'd7 ? spare : lane;
        if (next_count[2:0] == 3'd6) begin
          spare <= word_in[63:56];
          fetch <= next_count[11:3] != 9'd511;
        end
      end
    end
  end

endmodule
