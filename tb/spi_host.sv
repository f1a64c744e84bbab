`timescale 1ns/1ps

module spi_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  real half_period = 50.0;
  real gap         = 200.0;
  int  miso_errors = 0;
  int  frames      = 0;

  // select rises just after the chip's reset falls, so that the frame logic's asynchronous clear sees an edge from
  // a random start state, as silicon clears it by level
  initial begin
    sck  = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
    #(2);
    cs_n = 1'b1;
  end

  // one frame of up to 48 bits, cut after length bits
  task automatic frame(input logic [47:0] bits, input int length, input int total, output logic [31:0] received);
    received = '0;
    cs_n = 1'b0;
    for (int index = 0; index < length; index++) begin
      mosi = bits[total - 1 - index];
      #(half_period);
      sck = 1'b1;
      if (total == 48 && index >= 16)
        received = {received[30:0], miso};
      else if (miso !== 1'b0)
        miso_errors++;
      #(half_period);
      sck = 1'b0;
    end
    #(half_period);
    cs_n = 1'b1;
    mosi = 1'b0;
    frames++;
    #(gap);
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    frame({8'h00, 1'b1, address, data}, 40, 40, ignored);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    frame({1'b0, address, 8'h00, 32'h0}, 48, 48, data);
  endtask

  task automatic cut_write(input logic [6:0] address, input logic [31:0] data, input int length);
    logic [31:0] ignored;
    frame({8'h00, 1'b1, address, data}, length, 40, ignored);
  endtask

  task automatic cut_read(input logic [6:0] address, input int length);
    logic [31:0] ignored;
    frame({1'b0, address, 8'h00, 32'h0}, length, 48, ignored);
  endtask

endmodule
