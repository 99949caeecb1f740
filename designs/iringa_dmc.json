{
  "top": "iringa_dmc",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iringa_dmc_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=resets +verilator+rand+reset+2",
      "+test=sweep",
      "+test=table",
      "+test=backpressure",
      "+test=review",
      "+test=resets +verilator+rand+reset+2 +test_mode=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dmc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "dmc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/iringa_dmc/config.mk",
    "sdc": [
      "constraints/iringa_dmc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mblocks_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
