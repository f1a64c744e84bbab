{
  "top": "ftl_ctrl",
  "files": [
    "rtl/ssr_pkg.sv",
    "rtl/ftl_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "partition_tb",
    "files": [
      "rtl/ssr_pkg.sv",
      "tb/partition/table_responder.sv",
      "tb/partition/partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload +seed=1",
      "+test=record +seed=2",
      "+test=faults +seed=3",
      "+test=rebase +seed=4",
      "+test=state +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ftl_ctrl/func.sdc"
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
