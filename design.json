{
  "top": "fc_port",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_2p_512x32.v",
    "rtl/rx_frame.v",
    "rtl/ingress_buf.v",
    "rtl/policer.v",
    "rtl/fabric_out.v",
    "rtl/fabric_in.v",
    "rtl/buf_mgr.v",
    "rtl/tx_feed.v",
    "rtl/out_queue.v",
    "rtl/queue_select.v",
    "rtl/sched_walk.v",
    "rtl/tx_frame.v",
    "rtl/time_base.v",
    "rtl/rst_ctrl.v",
    "rtl/cfg_unit.v",
    "rtl/fc_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "rx_clk",
      "period_ns": 9.41,
      "target_ns": 9.41
    },
    {
      "port": "tx_clk",
      "period_ns": 9.41,
      "target_ns": 9.41
    },
    {
      "port": "time_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fc_port_tb",
    "files": [
      "tb/fc_port_model.sv",
      "tb/fc_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=policing",
      "+test=schedule",
      "+test=delimiters",
      "+test=config",
      "+test=resets",
      "+test=errors",
      "+test=sync",
      "+test=random +seed=1",
      "+test=random +seed=2 +ppm=1",
      "+test=buffers",
      "+test=stop_restart +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fc_port_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fc_port_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
