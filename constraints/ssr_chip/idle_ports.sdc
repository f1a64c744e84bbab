# functional ports while shifting
# With test_mode high the NAND strobes, enables and DQ drivers are held, and the record, playback and SPI
# logic runs on the core clock, so these ports get the 40 % budget against the clock at its pin, like the
# scan ports.
set outside [list -clock [get_clocks clk]]
set idle_inputs [get_ports {rec_clk rec_valid rec_data* spi_sck spi_cs_n spi_mosi nand0_dq* nand1_dq*}]
set idle_outputs [get_ports {rec_ready pb_* nand0_re_n nand0_we_n nand0_ce_n* nand0_cle nand0_ale nand0_wp_n nand0_dq* nand1_re_n nand1_we_n nand1_ce_n* nand1_cle nand1_ale nand1_wp_n nand1_dq*}]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $idle_inputs
set_input_delay {*}$outside -min 0.0 $idle_inputs
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $idle_outputs
set_output_delay {*}$outside -min 0.0 $idle_outputs

# MISO changes on the falling edge here too, so its budget counts from the falling edge
set_output_delay {*}$outside -clock_fall -max [expr {0.4 * $core_period}] [get_ports spi_miso]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports spi_miso]
