# scan ports
# The tester's budget is 40 % of the core period at the pads, counted from the clock at its pin, so the
# scan inputs get their hold margin from the chip's own delay.
set scan_clock [get_clocks clk]
set_input_delay -clock $scan_clock -max [expr {0.4 * $core_period}] [get_ports scan_in*]
set_input_delay -clock $scan_clock -min 0.0 [get_ports scan_in*]
set_output_delay -clock $scan_clock -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay -clock $scan_clock -min 0.0 [get_ports scan_out*]
