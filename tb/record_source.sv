`timescale 1ns/1ps

module record_source (
  input  logic       active,
  output logic       rec_clk,
  output logic       rec_valid,
  output logic [7:0] rec_data,
  input  logic       rec_ready
);

  real half_period = 10.0;
  real phase       = 3.3;
  real launch      = 3.0;

  // stream control
  bit          ignore_ready = 0;
  bit          hold_valid   = 0;
  int          idle_percent = 0;
  int unsigned seed         = 7;

  logic [7:0]  queue [$];
  int          sent          = 0;
  int          sent_unready  = 0;
  int          late_limit    = 0;
  int          late_count    = 0;
  bit          ready_seen    = 0;

  initial begin
    rec_clk   = 1'b0;
    rec_valid = 1'b0;
    rec_data  = 8'h00;
    #(phase);
    forever begin
      #(half_period) rec_clk = 1'b1;
      #(half_period) rec_clk = 1'b0;
    end
  end

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic void push(logic [7:0] value);
    queue.push_back(value);
  endfunction

  function automatic void flush();
    queue.delete();
  endfunction

  // a byte goes out on each edge where the source is allowed to send; it
  // keeps sending for a random 0 to 4 cycles after it sees rec_ready low
  always @(posedge rec_clk) begin
    bit send;
    if (rec_valid) begin
      sent++;
      if (!rec_ready)
        sent_unready++;
    end
    if (rec_ready) begin
      ready_seen = 1;
      late_count = 0;
    end else if (ready_seen) begin
      if (late_count == 0)
        late_limit = int'(next_random() % 5);
      late_count++;
      if (late_count > late_limit)
        ready_seen = 0;
    end
    send = active && queue.size() > 0 && (ready_seen || ignore_ready);
    if (send && idle_percent > 0 && int'(next_random() % 100) < idle_percent)
      send = 0;

    // an idle edge would change no pin, so it waits for no launch and adds no time step
    if (send || hold_valid || rec_valid) begin
      #(launch);
      if (send) begin
        rec_valid = 1'b1;
        rec_data  = queue.pop_front();
      end else begin
        rec_valid = hold_valid;
        rec_data  = hold_valid ? 8'(next_random()) : rec_data;
      end
    end
  end

endmodule
