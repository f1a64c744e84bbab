# clock domain crossings
# The record FIFO crosses by Gray pointers and the SPI by a toggle handshake with held data, so each
# crossing is bounded by one core period and has no hold check.
foreach outside {rec_clk spi_sck} {
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $outside] -to [get_clocks clk]
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks $outside]
  set_false_path -hold -from [get_clocks $outside] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks $outside]
}
