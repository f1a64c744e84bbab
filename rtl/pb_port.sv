module pb_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       srst_pb,
  input  logic       pb_valid_in,
  input  logic [7:0] pb_byte,
  input  logic       pb_last_in,
  output logic       pb_take,
  output logic       pb_clk,
  output logic       pb_valid,
  output logic       pb_last,
  output logic [7:0] pb_data
);

  // the pads change together with the falling pb_clk, so a byte is taken while pb_clk is high
  assign pb_take = pb_clk && pb_valid_in && !srst_pb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_clk <= 1'b0;
      pb_valid <= 1'b0;
      pb_last <= 1'b0;
      pb_data <= 8'd0;
    end else if (srst_pb) begin
      pb_clk <= 1'b0;
      pb_valid <= 1'b0;
      pb_last <= 1'b0;
      pb_data <= 8'd0;
    end else begin
      pb_clk <= !pb_clk;
      if (pb_clk) begin
        pb_valid <= pb_valid_in;
        pb_last <= pb_valid_in && pb_last_in;
        if (pb_valid_in) begin
          pb_data <= pb_byte;
        end
      end
    end
  end

  // the playback outputs' hold check counts from the clk edge after pb_clk rises, which holds because they change
  // only with the edge that lowers pb_clk
  outputs_change_only_as_pb_clk_falls: assert property (
    @(posedge clk) disable iff (!rst_n || srst_pb)
    !$stable({pb_valid, pb_last, pb_data}) |-> !pb_clk && $past(pb_clk)
  );

endmodule
