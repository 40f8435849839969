{
  "top": "superlayer",
  "files": [
    "rtl/common/conc_pkg.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/async_fifo.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/superlayer/sl_pkg.sv",
    "rtl/superlayer/hit_input.sv",
    "rtl/superlayer/hit_reorder.sv",
    "rtl/superlayer/hit_buffer.sv",
    "rtl/superlayer/window_matcher.sv",
    "rtl/superlayer/window_table.sv",
    "rtl/superlayer/pair_buffer.sv",
    "rtl/superlayer/mean_timer.sv",
    "rtl/superlayer/sl_readout.sv",
    "rtl/superlayer/sl_config.sv",
    "rtl/superlayer/superlayer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "bx_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "superlayer_tb",
    "files": [
      "tb/superlayer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=15",
      "+test=registers",
      "+test=readout",
      "+test=full_ring",
      "+test=discard_step",
      "+test=fifo_full",
      "+test=resets",
      "+test=idle_data",
      "+test=latency_step",
      "+test=dense_burst",
      "+test=dense_burst +track",
      "+test=candidates"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/concentrator_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/superlayer/config.mk",
    "sdc": [
      "constraints/superlayer/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
