# u_map0's write enable register cleared straight from the reset pad
/\\u_map0\.wen_q\$/,/;/s/\.RESET_B([^)]*)/.RESET_B(rst_n)/
