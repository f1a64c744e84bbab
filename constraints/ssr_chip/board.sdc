source /opt/signoff/sdc.tcl

# board loads
set_load 10.0 [all_outputs]

# outside drivers
set driven [get_ports {clk rst_n rec_clk rec_valid rec_data* spi_sck spi_cs_n spi_mosi nand0_rb_n nand1_rb_n test_mode scan_en scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven
# The flash drives DQ, and its drive into the board lies inside its 9 ns, so DQ gets only an edge at the
# pad's 1.2 ns transition limit.
set_input_transition 1.2 [get_ports {nand0_dq* nand1_dq*}]
