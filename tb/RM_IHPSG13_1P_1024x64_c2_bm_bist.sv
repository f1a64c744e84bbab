`timescale 1ns/1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam int ROWS = 1024;

  logic [63:0] array [0:ROWS-1];
  logic [63:0] read_data;
  int          sessions = 0;
  bit          faulty = 0;
  int          fault_row = 5;
  int          fault_bit = 0;
  int          fault_value = 1;
  int          fault_from = 1;

  wire         clock  = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire         enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire         write  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire         read   = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0]   row    = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0]  data   = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0]  mask   = A_BIST_EN ? A_BIST_BM : A_BM;

  assign A_DOUT = read_data;

  // stuck cell named by a plusarg, from the given MBIST session on; the name may end a path component
  // without starting it, since a flattened netlist can prefix its instance names (u_u_state1.u_macro)
  function automatic bit named(string path, string name);
    int width;
    width = name.len();
    if (width == 0)
      return 0;
    for (int start = 0; start + width <= path.len(); start++) begin
      if (path.substr(start, start + width - 1) == name) begin
        if (start + width == path.len() || !is_word(path[start+width]))
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit is_word(byte character);
    return (character >= "a" && character <= "z") || (character >= "A" && character <= "Z") ||
           (character >= "0" && character <= "9") || character == "_";
  endfunction

  initial begin
    string name;
    if ($value$plusargs("macro_fault=%s", name))
      faulty = named($sformatf("%m"), name);
    void'($value$plusargs("macro_fault_row=%d", fault_row));
    void'($value$plusargs("macro_fault_bit=%d", fault_bit));
    void'($value$plusargs("macro_fault_value=%d", fault_value));
    void'($value$plusargs("macro_fault_from=%d", fault_from));
    if (faulty)
      $display("%m: row %0d bit %0d stuck at %0d from MBIST session %0d", fault_row, fault_bit, fault_value, fault_from);
  end

  // a session starts when A_BIST_EN rises after a microsecond low; edges
  // in the first microsecond come from the random start, before reset
  realtime bist_fall = -1.0e9;

  always @(negedge A_BIST_EN) bist_fall = $realtime;

  always @(posedge A_BIST_EN) begin
    if ($realtime > 1000.0 && $realtime - bist_fall >= 1000.0)
      sessions++;
  end

  function automatic logic [63:0] cell_fault(logic [9:0] address, logic [63:0] value);
    if (faulty && sessions >= fault_from && int'(address) == fault_row)
      value[fault_bit] = fault_value[0];
    return value;
  endfunction

  always @(posedge clock) begin
    logic [63:0] next;
    if (enable && write) begin
      next = cell_fault(row, (array[row] & ~mask) | (data & mask));
      array[row] <= next;
      if (read)
        read_data <= next;
    end else if (enable && read) begin
      read_data <= cell_fault(row, array[row]);
    end
  end

endmodule
