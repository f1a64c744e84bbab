# record port
set_input_delay -clock rec_clk -max 9.0 [get_ports {rec_valid rec_data*}]
set_input_delay -clock rec_clk -min 0.0 [get_ports {rec_valid rec_data*}]
set_output_delay -clock rec_clk -max 8.0 [get_ports rec_ready]
set_output_delay -clock rec_clk -min 0.0 [get_ports rec_ready]
