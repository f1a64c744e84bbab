# the playback strobe's toggle register loses its reset value
/if (!rst_n) begin/,/end else/{
  /pb_clk <= 1'b0;/d
}
