{
  "top": "tracker",
  "files": [
    "rtl/tracker_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/context_queue.sv",
    "rtl/core_regs.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_tile_control.sv",
    "rtl/corr_window.sv",
    "rtl/correlator.sv",
    "rtl/drift_integrator.sv",
    "rtl/fit_engine.sv",
    "rtl/frame_ratio.sv",
    "rtl/node_context.sv",
    "rtl/node_sequencer.sv",
    "rtl/parabola_divider.sv",
    "rtl/peak_fitter.sv",
    "rtl/reference_broadcast.sv",
    "rtl/reset_sync.sv",
    "rtl/result_buffer.sv",
    "rtl/ring_node.sv",
    "rtl/ring_target.sv",
    "rtl/rsqrt_table.sv",
    "rtl/score_normalizer.sv",
    "rtl/search_engine.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv",
    "rtl/tile_loader.sv",
    "rtl/tracker.sv",
    "rtl/unload_collector.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tracker_tb",
    "files": ["tb/tracker_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=backpressure",
      "+test=confidence",
      "+test=confidence_edge +watchdog_us=8000",
      "+test=confidence_reset +verilator+rand+reset+2 +verilator+seed+9",
      "+test=coordinates",
      "+test=drift",
      "+test=flat",
      "+test=registers",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+3 +watchdog_us=8000",
      "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+5",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tracker_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "correlator"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/tracker_func.sdc"]
  },
  "goal": {"figure": "bench_node_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
