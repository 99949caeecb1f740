{
  "top": "dmc_lane",
  "files": [
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_sram_512x64.sv",
    "rtl/dmc_sram_64x64.sv",
    "rtl/dmc_lane.sv",
    "rtl/dmc_lane_banks.sv",
    "rtl/dmc_lane_control.sv",
    "rtl/dmc_lane_queue.sv",
    "rtl/dmc_pass_sequencer.sv",
    "rtl/dmc_operand_build.sv",
    "rtl/dmc_mult_array.sv",
    "rtl/dmc_mult_slice.sv",
    "rtl/dmc_accumulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iringa_dmc_tb",
    "files": [
      "rtl/dmc_ahb_slave.sv",
      "rtl/dmc_beat_buffer.sv",
      "rtl/dmc_collector.sv",
      "rtl/dmc_command_queue.sv",
      "rtl/dmc_core_registers.sv",
      "rtl/dmc_crossing_core.sv",
      "rtl/dmc_crossing_host.sv",
      "rtl/dmc_dispatcher.sv",
      "rtl/dmc_flop_fifo.sv",
      "rtl/dmc_job_scheduler.sv",
      "rtl/dmc_macroblock_assembler.sv",
      "rtl/dmc_ref_router.sv",
      "rtl/dmc_register_crossing.sv",
      "rtl/dmc_reset_sync.sv",
      "rtl/dmc_residual_buffer.sv",
      "rtl/dmc_sram_2p_512x32.sv",
      "rtl/dmc_sync.sv",
      "rtl/dmc_term_generator.sv",
      "rtl/iringa_dmc.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "instance": "dut.u_lane0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dmc_lane/config.mk",
    "sdc": [
      "constraints/dmc_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
