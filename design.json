{
  "top": "fracture_engine",
  "files": [
    "rtl/sram_256x48.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/register_fifo.sv",
    "rtl/even_divider.sv",
    "rtl/vertex_loader.sv",
    "rtl/edge_sorter.sv",
    "rtl/active_edge_updater.sv",
    "rtl/trapezoid_former.sv",
    "rtl/lane_queue.sv",
    "rtl/cutter_lane.sv",
    "rtl/shot_output.sv",
    "rtl/register_port.sv",
    "rtl/control_registers.sv",
    "rtl/fracture_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_reg",
      "period_ns": 30.303,
      "target_ns": 30.303
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fracture_engine_tb",
    "files": [
      "tb/fracture_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=random",
      "+test=random_large",
      "+test=backpressure",
      "+test=registers",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=review",
      "+test=write_queue"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fracture.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shots_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
