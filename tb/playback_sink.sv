`timescale 1ns/1ps

module playback_sink (
  input  logic       active,
  input  logic       pb_clk,
  input  logic       pb_valid,
  input  logic       pb_last,
  input  logic [7:0] pb_data
);

  localparam int PAGE_BYTES = 4096;

  logic [7:0] expected [$];
  int         received    = 0;
  int         pages       = 0;
  int         mismatches  = 0;
  int         last_errors = 0;
  int         unexpected  = 0;
  int         in_page     = 0;
  int         reported    = 0;
  bit         discard     = 0;
  bit         capture     = 0;
  logic [7:0] captured [$];

  function automatic void expect_byte(logic [7:0] value);
    expected.push_back(value);
  endfunction

  function automatic void clear();
    expected.delete();
    in_page = 0;
  endfunction

  function automatic void complain(string text);
    if (reported < 10)
      $error("%m: %s at %0t", text, $realtime);
    reported++;
  endfunction

  always @(posedge pb_clk) begin
    logic [7:0] want;
    if (active && pb_valid) begin
      received++;
      in_page++;
      if (discard) begin
        if (in_page == PAGE_BYTES || pb_last)
          in_page = 0;
      end else if (capture) begin
        captured.push_back(pb_data);
        if (pb_last !== (in_page == PAGE_BYTES)) begin
          last_errors++;
          complain($sformatf("pb_last %0d at page %0d byte %0d", pb_last, pages, in_page - 1));
        end
        if (in_page == PAGE_BYTES) begin
          in_page = 0;
          pages++;
        end
      end else if (expected.size() == 0) begin
        unexpected++;
        complain($sformatf("byte %02h with nothing expected", pb_data));
      end else begin
        want = expected.pop_front();
        if (pb_data !== want) begin
          mismatches++;
          complain($sformatf("page %0d byte %0d is %02h, expected %02h", pages, in_page - 1, pb_data, want));
        end
        if (pb_last !== (in_page == PAGE_BYTES)) begin
          last_errors++;
          complain($sformatf("pb_last %0d at page %0d byte %0d", pb_last, pages, in_page - 1));
        end
        if (in_page == PAGE_BYTES) begin
          in_page = 0;
          pages++;
        end
      end
    end
  end

endmodule
