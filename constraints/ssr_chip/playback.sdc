# playback port
set_output_delay -clock pb_clk -max 8.0 [get_ports {pb_valid pb_last pb_data*}]
set_output_delay -clock pb_clk -min 0.0 [get_ports {pb_valid pb_last pb_data*}]
# pb_port changes its outputs only on the clk edge that lowers pb_clk (assertion
# outputs_change_only_as_pb_clk_falls), so hold is checked from the clk edge after the rise
set_multicycle_path 1 -hold -start -to [get_ports {pb_valid pb_last pb_data*}]
