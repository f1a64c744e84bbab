rtl/ssr_pkg.sv
rtl/sync_bit.sv
rtl/bch_enc.sv
rtl/nand_seq.sv
tests/unit/nand_responder.sv
tests/unit/tb_nand_seq.sv
