{
  "top": "ssr_chip",
  "files": [
    "rtl/ssr_pkg.sv",
    "rtl/gf13_pkg.sv",
    "rtl/bch_chien.sv",
    "rtl/bch_enc.sv",
    "rtl/bch_fix.sv",
    "rtl/bch_kes.sv",
    "rtl/bch_syn.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/ftl_ctrl.sv",
    "rtl/gf13_mul.sv",
    "rtl/gf13_mul_const.sv",
    "rtl/gf13_square.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/metal_tie.sv",
    "rtl/nand_seq.sv",
    "rtl/pb_port.sv",
    "rtl/pbuf_ctrl.sv",
    "rtl/pbuf_stream.sv",
    "rtl/rec_port.sv",
    "rtl/regs.sv",
    "rtl/rst_sync.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/ssr_chip.sv",
    "rtl/sync_bit.sv",
    "rtl/table_engine.sv",
    "rtl/test_and.sv",
    "rtl/tmr_restore.sv",
    "rtl/tmr_vote.sv",
    "rtl/vote3.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rec_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ssr_chip_tb",
    "files": [
      "tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv",
      "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "tb/nand_flash.sv",
      "tb/playback_sink.sv",
      "tb/record_source.sv",
      "tb/spi_host.sv",
      "tb/ssr_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload +seed=1",
      "+test=mbist +macro_fault=u_state1 +macro_fault_row=700 +macro_fault_bit=37 +macro_fault_from=2",
      "+test=mbist +macro_fault=u_pbuf1a +macro_fault_row=300 +macro_fault_bit=5 +macro_fault_value=0 +macro_fault_from=2",
      "+test=tmr +seed=1",
      "+test=upset +seed=3",
      "+test=tables",
      "+test=resets +seed=2",
      "+test=errors +seed=3",
      "+test=program_timeout",
      "+test=late_failure"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ssr_ref.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ftl_ctrl"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ssr_chip/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
