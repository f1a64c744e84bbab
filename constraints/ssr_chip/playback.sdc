# playback port
set_output_delay -clock pb_clk -max 8.0 [get_ports {pb_valid pb_last pb_data*}]
set_output_delay -clock pb_clk -min 0.0 [get_ports {pb_valid pb_last pb_data*}]
