# scan ports
# 40 % of the core period, counted from the registers' mean clock arrival
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
