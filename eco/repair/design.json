{
  "top": "fhlt_core",
  "files": [
    "build/repair/src/rtl/hist_ram.sv",
    "build/repair/src/rtl/clock_gate.sv",
    "build/repair/src/rtl/sync_2ff.sv",
    "build/repair/src/rtl/reset_sync.sv",
    "build/repair/src/rtl/frame_tracker.sv",
    "build/repair/src/rtl/signature_crc.sv",
    "build/repair/src/rtl/tx_scheduler.sv",
    "build/repair/src/rtl/tx_crossbar.sv",
    "build/repair/src/rtl/tx_path.sv",
    "build/repair/src/rtl/rx_extractor.sv",
    "build/repair/src/rtl/rx_checker.sv",
    "build/repair/src/rtl/seq_tracker.sv",
    "build/repair/src/rtl/stream_stats.sv",
    "build/repair/src/rtl/hist_lat_bin.sv",
    "build/repair/src/rtl/hist_dv_bin.sv",
    "build/repair/src/rtl/hist_bank.sv",
    "build/repair/src/rtl/rx_stats.sv",
    "build/repair/src/rtl/passthrough_station.sv",
    "build/repair/src/rtl/port_regs.sv",
    "build/repair/src/rtl/fhlt_port.sv",
    "build/repair/src/rtl/reset_control.sv",
    "build/repair/src/rtl/time_of_day.sv",
    "build/repair/src/rtl/pps_capture.sv",
    "build/repair/src/rtl/axi_lite_slave.sv",
    "build/repair/src/rtl/axi_bridge_clk.sv",
    "build/repair/src/rtl/top_regs.sv",
    "build/repair/src/rtl/reg_fabric.sv",
    "build/repair/src/rtl/port_link.sv",
    "build/repair/src/rtl/fhlt_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhlt_tb",
    "files": [
      "build/repair/src/model/fhlt_model.sv",
      "build/repair/src/tb/fhlt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=errors",
      "+test=time",
      "+test=hist",
      "+test=regs",
      "+test=passthrough",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=pair",
      "+test=pair_off"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fhlt_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "fhlt_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fhlt_core/config.mk",
    "sdc": [
      "constraints/fhlt_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_signatures_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
