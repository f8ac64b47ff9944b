{
  "top": "fhlt_port",
  "files": [
    "rtl/hist_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/frame_tracker.sv",
    "rtl/signature_crc.sv",
    "rtl/tx_scheduler.sv",
    "rtl/tx_crossbar.sv",
    "rtl/tx_path.sv",
    "rtl/rx_extractor.sv",
    "rtl/rx_checker.sv",
    "rtl/seq_tracker.sv",
    "rtl/stream_stats.sv",
    "rtl/hist_lat_bin.sv",
    "rtl/hist_dv_bin.sv",
    "rtl/hist_bank.sv",
    "rtl/rx_stats.sv",
    "rtl/passthrough_station.sv",
    "rtl/port_regs.sv",
    "rtl/fhlt_port.sv"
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
      "rtl/reset_control.sv",
      "rtl/time_of_day.sv",
      "rtl/pps_capture.sv",
      "rtl/axi_lite_slave.sv",
      "rtl/axi_bridge_clk.sv",
      "rtl/top_regs.sv",
      "rtl/reg_fabric.sv",
      "rtl/port_link.sv",
      "rtl/fhlt_core.sv",
      "model/fhlt_model.sv",
      "tb/fhlt_tb.sv"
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
      "+test=reset_both"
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