{
  "top": "hst_top",
  "files": [
    "rtl/hst_pkg.sv",
    "rtl/hst_clock_gate.sv",
    "rtl/hst_clock_mux.sv",
    "rtl/hst_reset_sync.sv",
    "rtl/hst_sync.sv",
    "rtl/hst_ring_segment.sv",
    "rtl/hst_sram_2p512x32.sv",
    "rtl/hst_sram_1p512x64.sv",
    "rtl/hst_sram_1p256x64.sv",
    "rtl/hst_lane_input.sv",
    "rtl/hst_bank_ctrl.sv",
    "rtl/hst_tracker.sv",
    "rtl/hst_sweep_ctrl.sv",
    "rtl/hst_matched_filter.sv",
    "rtl/hst_peak_finder.sv",
    "rtl/hst_centroid.sv",
    "rtl/hst_return_port.sv",
    "rtl/hst_lane.sv",
    "rtl/hst_lane_hop.sv",
    "rtl/hst_threshold_product.sv",
    "rtl/hst_dwell.sv",
    "rtl/hst_region_map.sv",
    "rtl/hst_point_path.sv",
    "rtl/hst_point_queue.sv",
    "rtl/hst_top.sv"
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
    "top": "hst_tb",
    "files": [
      "tb/hst_point_depths_pkg.sv",
      "tb/hst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=same_bin",
      "+test=dwell",
      "+test=points",
      "+test=ring",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_ring",
      "+test=release",
      "+test=lowlight",
      "+test=limits",
      "+test=restart +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hst_model.py",
  "macros": [
    "hst_lane",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hst_top/config.mk",
    "sdc": [
      "constraints/hst_top.func.sdc"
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