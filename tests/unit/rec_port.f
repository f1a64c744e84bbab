rtl/sync_bit.sv
rtl/rec_port.sv
tests/unit/tb_rec_port.sv
