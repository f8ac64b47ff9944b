{
  "top": "fhlt_port",
  "files": [
    "build/stats_pair/src/rtl/hist_ram.sv",
    "build/stats_pair/src/rtl/clock_gate.sv",
    "build/stats_pair/src/rtl/sync_2ff.sv",
    "build/stats_pair/src/rtl/reset_sync.sv",
    "build/stats_pair/src/rtl/frame_tracker.sv",
    "build/stats_pair/src/rtl/signature_crc.sv",
    "build/stats_pair/src/rtl/tx_scheduler.sv",
    "build/stats_pair/src/rtl/tx_crossbar.sv",
    "build/stats_pair/src/rtl/tx_path.sv",
    "build/stats_pair/src/rtl/rx_extractor.sv",
    "build/stats_pair/src/rtl/rx_checker.sv",
    "build/stats_pair/src/rtl/seq_tracker.sv",
    "build/stats_pair/src/rtl/stream_stats.sv",
    "build/stats_pair/src/rtl/hist_lat_bin.sv",
    "build/stats_pair/src/rtl/hist_dv_bin.sv",
    "build/stats_pair/src/rtl/hist_bank.sv",
    "build/stats_pair/src/rtl/rx_stats.sv",
    "build/stats_pair/src/rtl/passthrough_station.sv",
    "build/stats_pair/src/rtl/port_regs.sv",
    "build/stats_pair/src/rtl/fhlt_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fhlt_tb",
    "files": [
      "build/stats_pair/src/rtl/reset_control.sv",
      "build/stats_pair/src/rtl/time_of_day.sv",
      "build/stats_pair/src/rtl/pps_capture.sv",
      "build/stats_pair/src/rtl/axi_lite_slave.sv",
      "build/stats_pair/src/rtl/axi_bridge_clk.sv",
      "build/stats_pair/src/rtl/top_regs.sv",
      "build/stats_pair/src/rtl/reg_fabric.sv",
      "build/stats_pair/src/rtl/port_link.sv",
      "build/stats_pair/src/rtl/fhlt_core.sv",
      "build/stats_pair/src/model/fhlt_model.sv",
      "build/stats_pair/src/tb/fhlt_tb.sv"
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
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "model/fhlt_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fhlt_port/config.mk",
    "sdc": [
      "constraints/fhlt_port_func.sdc"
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
