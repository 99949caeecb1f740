{
  "top": "dmc_lane",
  "files": ["rtl/dmc_clock_gate.sv", "rtl/dmc_sram_512x64.sv", "rtl/dmc_sram_64x64.sv", "rtl/dmc_lane*.sv", "rtl/dmc_operand*.sv", "rtl/dmc_mult*.sv", "rtl/dmc_accumulator.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "iringa_dmc_tb", "files": ["rtl/*.sv", "tb/*.sv"], "inc": [], "data": ["tests/cases/*"],
            "instance": "dut.u_lane0", "seconds": 40, "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/dmc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/dmc_lane/config.mk", "sdc": ["constraints/dmc_lane_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
