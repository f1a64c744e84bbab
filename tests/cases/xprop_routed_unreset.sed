# the routed pb_clk toggle register with its reset pin tied off
/^ sg13g2_sdf[a-z0-9_]* \\u_pb\.pb_clk\$/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
