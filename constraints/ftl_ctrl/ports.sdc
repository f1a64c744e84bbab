source /opt/signoff/sdc.tcl

# boundary loads
# a port sees the top's first repeater and about 300 um of wire before it
set_load 0.06 [all_outputs]

# port budgets
# Every port faces a top register or voter across up to 2 mm of wire, which costs about 1.2 ns at the
# slow corner once buffered. 40 % of the period each way holds that, the top register's clock to output
# and the voter, and leaves 60 % inside, 20 % for the state_sel to state_word feed-through.
set outside_share 0.4
set outside [at_mean_arrival clk]
set boundary_inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max [expr {$outside_share * $clock_period}] $boundary_inputs
set_input_delay {*}$outside -min 0.0 $boundary_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $clock_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
