# u_map0's read enable register takes the read from the engine's first stage register, one edge late
/\\u_map0\.ren_q\$_DFF/,/;/s/\.D([^)]*)/.D(\\u_tables.stage[0] )/
