rtl/ssr_pkg.sv
rtl/pbuf_stream.sv
rtl/pbuf_ctrl.sv
rtl/bch_fix.sv
rtl/pb_port.sv
rtl/sram_512x64.sv
tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tests/unit/tb_pbuf.sv
