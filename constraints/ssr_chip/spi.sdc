# spi port
# 40 % of the SPI period each way; MISO changes on the falling edge and the host samples on the rising one
set_input_delay -clock spi_sck -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
