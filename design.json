{
  "top": "sandfish",
  "files": [
    "rtl/sandfish_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/gray_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_inv.sv",
    "rtl/scan_end.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_dp_512x32.sv",
    "rtl/sram_dp_512x16.sv",
    "rtl/capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/tracker_threshold.sv",
    "rtl/tracker_compare.sv",
    "rtl/tracker_average.sv",
    "rtl/tracker.sv",
    "rtl/segment.sv",
    "rtl/segment_queue.sv",
    "rtl/merge_combine.sv",
    "rtl/merge.sv",
    "rtl/classify_shorten.sv",
    "rtl/classify.sv",
    "rtl/defect_fifo.sv",
    "rtl/output_unit.sv",
    "rtl/ring.sv",
    "rtl/settings.sv",
    "rtl/sandfish_core.sv",
    "rtl/sandfish.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sandfish_tb",
    "files": [
      "model/sandfish_model_pkg.sv",
      "tb/sandfish_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=wrap",
      "+test=merge",
      "+test=labels",
      "+test=background",
      "+test=output",
      "+test=ring",
      "+test=overflow",
      "+test=resets_core +verilator+rand+reset+2",
      "+test=resets_adc +verilator+rand+reset+2",
      "+test=resets_ring +verilator+rand+reset+2",
      "+test=resets_all +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sandfish_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sandfish_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
