# record clock
create_clock -name rec_clk -period 20.0 [get_ports rec_clk]
set_clock_uncertainty -setup 0.6 [get_clocks rec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rec_clk]

# spi clock
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.6 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]
