module mbist_collar #(
  parameter int ADDR_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_on,
  input  logic                 step_valid,
  input  logic                 step_write,
  input  logic                 step_data,
  input  logic [9:0]           step_addr,
  input  logic                 step_compare,
  input  logic                 step_compare_upper,
  input  logic                 step_expect,
  output logic                 fail,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [63:0]          bist_din,
  input  logic [63:0]          dout
);

  logic bist_ready;
  logic data_bit;
  logic compare;
  logic expect_bit;
  logic in_range;
  logic compare_in_range;
  logic mismatch;

  // a 512-word macro sits out the upper half of every element
  assign in_range = (ADDR_BITS > 9) | ~step_addr[9];
  assign compare_in_range = (ADDR_BITS > 9) | ~step_compare_upper;

  // bist port registers
  // bist_men stays low until bist_en has been high for two edges, and the controller idles two cycles before bist_on falls.
  // The registers on the macro's pins clear on a clock edge, as in the wrappers, so a reset never moves a pin inside
  // the macro's setup or hold window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_en <= bist_on;
      bist_men <= step_valid & bist_on & bist_ready & in_range;
      bist_wen <= step_write;
      bist_ren <= ~step_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ready <= 1'b0;
      compare <= 1'b0;
    end else begin
      bist_ready <= bist_on & bist_en;
      compare <= step_compare & compare_in_range;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= step_addr[ADDR_BITS-1:0];
    data_bit <= step_data;
    expect_bit <= step_expect;
  end

  assign bist_din = {64{data_bit}};

  // sticky compare
  assign mismatch = |(dout ^ {64{expect_bit}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_on && !bist_en) begin
      fail <= 1'b0;
    end else if (compare && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
