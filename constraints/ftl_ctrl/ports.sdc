source /opt/signoff/sdc.tcl

# boundary loads
# a port sees the top's first repeater and about 300 um of wire before it
set_load 0.06 [all_outputs]

# port budgets
# Every port faces a top register or voter across up to 2 mm of wire, which costs about 1.2 ns at the
# slow corner once buffered. 40 % of the period each way holds that, the top register's clock to output
# and the voter, and leaves 60 % inside.
set outside_share 0.4
set outside [at_mean_arrival clk]
set boundary_inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max [expr {$outside_share * $clock_period}] $boundary_inputs
set_input_delay {*}$outside -min 0.0 $boundary_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $clock_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# state port
# state_word enters a register of the restore walk at the top with no logic before it, so its 2 mm of
# wire and that register's setup take 20 % (1.2 ns and 0.2 ns, with margin). state_load leaves the
# restore walk after the 32-bit vote of the held words, the comparison with this copy's word and the load
# vote, then crosses up to 2 mm. The placed top gives it 4.2 ns at the far copy, so it gets 50 %. The
# state_sel and injection feed-through into state_word then has 40 % of the period, and state_load 30 %.
set_input_delay {*}$outside -max [expr {0.5 * $clock_period}] [get_ports state_load]
set_output_delay {*}$outside -max [expr {0.2 * $clock_period}] [get_ports state_word*]
