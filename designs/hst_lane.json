{
  "top": "hst_lane",
  "files": [
    "rtl/hst_pkg.sv",
    "rtl/hst_clock_gate.sv",
    "rtl/hst_clock_mux.sv",
    "rtl/hst_reset_sync.sv",
    "rtl/hst_sync.sv",
    "rtl/hst_ring_segment.sv",
    "rtl/hst_sram_2p512x32.sv",
    "rtl/hst_lane_input.sv",
    "rtl/hst_bank_ctrl.sv",
    "rtl/hst_tracker.sv",
    "rtl/hst_sweep_ctrl.sv",
    "rtl/hst_matched_filter.sv",
    "rtl/hst_peak_finder.sv",
    "rtl/hst_centroid.sv",
    "rtl/hst_return_port.sv",
    "rtl/hst_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "hst_lane_tb",
    "files": [
      "tb/hst_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=sequence +seed=1",
      "+test=sequence +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_core",
      "+test=reset_core +seed=3 +ring_ns=100",
      "+test=reset_ring",
      "+test=shots"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hst_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hst_lane/config.mk",
    "sdc": [
      "constraints/hst_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}