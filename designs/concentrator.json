{
  "top": "concentrator",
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
    "rtl/superlayer/superlayer.sv",
    "rtl/concentrator/register_station.sv",
    "rtl/concentrator/evt_station.sv",
    "rtl/concentrator/sync_fifo.sv",
    "rtl/concentrator/crc16_word.sv",
    "rtl/concentrator/trigger_admission.sv",
    "rtl/concentrator/dl_decoder.sv",
    "rtl/concentrator/bx_timer.sv",
    "rtl/concentrator/time_fanout.sv",
    "rtl/concentrator/cfg_master.sv",
    "rtl/concentrator/event_builder.sv",
    "rtl/concentrator/event_buffer.sv",
    "rtl/concentrator/ul_tx.sv",
    "rtl/concentrator/concentrator.sv"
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
    "top": "concentrator_tb",
    "files": [
      "tb/concentrator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1_r2_directed",
      "+test=r3_window_edges",
      "+test=r4_empty_buffer",
      "+test=r5_resets",
      "+test=r6_uplink_stall",
      "+test=r7_bcr_offset",
      "+test=window_close",
      "+test=bx_reset_flush",
      "+test=late_hold",
      "+test=track_rate",
      "+test=r48_r51_directed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/concentrator_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "superlayer"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/concentrator/config.mk",
    "sdc": [
      "constraints/concentrator/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
