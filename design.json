{
  "top": "rma_engine",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "half_clk",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "half_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rma_engine_tb",
    "files": [
      "tb/rma_tb_pkg.sv",
      "tb/rma_tb_board.sv",
      "tb/rma_tb_link.sv",
      "tb/rma_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=3",
      "+test=errors +seed=5",
      "+test=resets +seed=6",
      "+test=registers +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "put_gbps_at_64_tags",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
