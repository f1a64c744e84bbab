module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       start,
  output logic       busy,
  output logic       done_evt,
  output logic [9:0] fail,
  output logic       bist_on,
  output logic       step_valid,
  output logic       step_write,
  output logic       step_data,
  output logic [9:0] step_addr,
  output logic       step_compare,
  output logic       step_compare_upper,
  output logic       step_expect,
  input  logic [9:0] collar_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } phase_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] SETTLE_CYCLES = 3'd3;
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  logic       gclk;
  phase_t     phase;
  logic [2:0] element;
  logic       second_op;
  logic [9:0] address;
  logic [2:0] wait_count;
  logic       compare_first;
  logic       expect_first;
  logic       upper_first;

  // element table
  logic       element_down;
  logic       element_pair;
  logic       first_data;
  logic       first_read;
  logic       op_read;
  logic       op_data;
  logic       element_end;
  logic [9:0] next_address;

  // the clock runs from the start pulse until the cycle after done_evt
  clk_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | done_evt),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // march c- elements
  always_comb begin
    element_down = 1'b0;
    element_pair = 1'b1;
    first_data = 1'b0;
    first_read = 1'b1;
    case (element)
      3'd0: begin
        element_pair = 1'b0;
        first_read = 1'b0;
      end
      3'd2: first_data = 1'b1;
      3'd3: element_down = 1'b1;
      3'd4: begin
        element_down = 1'b1;
        first_data = 1'b1;
      end
      3'd5: element_pair = 1'b0;
      default: ;
    endcase
  end

  assign op_read = first_read & ~second_op;
  assign op_data = first_data ^ second_op;
  assign element_end = (element_pair == second_op) & (address == (element_down ? 10'd0 : 10'd1023));
  assign next_address = element_down ? address - 10'd1 : address + 10'd1;

  // sequencer
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 10'd0;
      wait_count <= 3'd0;
      busy <= 1'b0;
      done_evt <= 1'b0;
      bist_on <= 1'b0;
      step_valid <= 1'b0;
      step_write <= 1'b0;
      step_data <= 1'b0;
      step_addr <= 10'd0;
      fail <= 10'd0;
    end else begin
      done_evt <= 1'b0;
      step_valid <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
            busy <= 1'b1;
            bist_on <= 1'b1;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 10'd0;
            wait_count <= SETTLE_CYCLES;
            fail <= 10'd0;
          end
        end

        ENTER: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            phase <= MARCH;
          end
        end

        MARCH: begin
          step_valid <= 1'b1;
          step_write <= ~op_read;
          step_data <= op_data;
          step_addr <= address;
          if (element_pair && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            address <= next_address;
          end
          if (element_end) begin
            if (element == LAST_ELEMENT) begin
              phase <= DRAIN;
              wait_count <= DRAIN_CYCLES;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
            end
          end
        end

        // the collars compare three cycles after the last read, then their fail flags settle
        DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            phase <= LEAVE;
            bist_on <= 1'b0;
            fail <= collar_fail;
            wait_count <= SETTLE_CYCLES;
          end
        end

        LEAVE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            phase <= IDLE;
            busy <= 1'b0;
            done_evt <= 1'b1;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // compare pipeline
  // the compare leaves two cycles after its read, so that each collar's own bus register lines it up with the wrapper's output register
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      compare_first <= 1'b0;
      step_compare <= 1'b0;
    end else begin
      compare_first <= step_valid & ~step_write;
      step_compare <= compare_first;
    end
  end

  always_ff @(posedge gclk) begin
    expect_first <= step_data;
    step_expect <= expect_first;
    upper_first <= step_addr[9];
    step_compare_upper <= upper_first;
  end

endmodule
