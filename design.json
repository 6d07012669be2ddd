{
  "top": "vertex_selector",
  "files": [
    "rtl/vs_pkg.sv",
    "rtl/vertex_selector.sv",
    "rtl/vs_ahb_regs.sv",
    "rtl/vs_candidate_queue.sv",
    "rtl/vs_clock_gate.sv",
    "rtl/vs_cluster_ingest.sv",
    "rtl/vs_config_core.sv",
    "rtl/vs_counters.sv",
    "rtl/vs_decision.sv",
    "rtl/vs_frame_control.sv",
    "rtl/vs_front_end.sv",
    "rtl/vs_lane_sqrt_step.sv",
    "rtl/vs_neutral_list.sv",
    "rtl/vs_pair_generator.sv",
    "rtl/vs_queue_bank.sv",
    "rtl/vs_reset_sync.sv",
    "rtl/vs_solver_lane.sv",
    "rtl/vs_sram_256x64.sv",
    "rtl/vs_sram_512x32.sv",
    "rtl/vs_sram_512x64.sv",
    "rtl/vs_sync.sv",
    "rtl/vs_track_file.sv",
    "rtl/vs_track_ingest.sv",
    "rtl/vs_veto.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.317,
      "target_ns": 8.317
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vertex_selector_tb",
    "files": [
      "tb/vs_tb_pkg.sv",
      "tb/vs_stream_driver.sv",
      "tb/vs_merger_driver.sv",
      "tb/vs_ahb_master.sv",
      "tb/vs_scoreboard.sv",
      "tb/vertex_selector_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=cases",
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=config",
      "+test=queue",
      "+test=errors",
      "+test=outage",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vertex_selector_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vertex_selector.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
