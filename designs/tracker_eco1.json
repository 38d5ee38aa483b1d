{
  "top": "tracker",
  "files": [
    "build/eco1/src/rtl/tracker_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/context_queue.sv",
    "build/eco1/src/rtl/core_regs.sv",
    "build/eco1/src/rtl/corr_lane.sv",
    "build/eco1/src/rtl/corr_tile_control.sv",
    "build/eco1/src/rtl/corr_window.sv",
    "build/eco1/src/rtl/correlator.sv",
    "build/eco1/src/rtl/drift_integrator.sv",
    "build/eco1/src/rtl/fit_engine.sv",
    "build/eco1/src/rtl/frame_ratio.sv",
    "build/eco1/src/rtl/node_context.sv",
    "build/eco1/src/rtl/node_sequencer.sv",
    "build/eco1/src/rtl/parabola_divider.sv",
    "build/eco1/src/rtl/peak_fitter.sv",
    "build/eco1/src/rtl/reference_broadcast.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/result_buffer.sv",
    "build/eco1/src/rtl/ring_node.sv",
    "build/eco1/src/rtl/ring_target.sv",
    "build/eco1/src/rtl/rsqrt_table.sv",
    "build/eco1/src/rtl/score_normalizer.sv",
    "build/eco1/src/rtl/search_engine.sv",
    "build/eco1/src/rtl/sram_256x16.sv",
    "build/eco1/src/rtl/sram_256x48.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/sync_bit.sv",
    "build/eco1/src/rtl/tile_loader.sv",
    "build/eco1/src/rtl/tracker.sv",
    "build/eco1/src/rtl/unload_collector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tracker_tb",
    "files": [
      "build/eco1/src/tb/tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=eco1_backpressure +vectors=backpressure",
      "+test=eco1_confidence",
      "+test=eco1_confidence_edge",
      "+test=eco1_confidence_reset +verilator+rand+reset+2 +verilator+seed+9",
      "+test=eco1_coordinates +vectors=coordinates",
      "+test=eco1_drift +vectors=drift",
      "+test=eco1_flat +vectors=flat",
      "+test=eco1_registers +vectors=registers",
      "+test=eco1_reset_both +vectors=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=eco1_reset_core +vectors=reset_core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=eco1_reset_ring +vectors=reset_ring +verilator+rand+reset+2 +verilator+seed+5",
      "+test=eco1_workload +vectors=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/tracker_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "correlator"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
