{
  "top": "dtu_tx",
  "files": [
    "rtl/dtu_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/cdc_fifo.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/skid_buffer.sv",
    "rtl/ingress.sv",
    "rtl/dtu_framer.sv",
    "rtl/staging.sv",
    "rtl/sym_mapper.sv",
    "rtl/ack_window.sv",
    "rtl/ack_decode.sv",
    "rtl/rtx_sched.sv",
    "rtl/store_writer.sv",
    "rtl/store_reader.sv",
    "rtl/axi_master.sv",
    "rtl/payload_store.sv",
    "rtl/sym_timer.sv",
    "rtl/apb_regs.sv",
    "rtl/line_region.sv",
    "rtl/dtu_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 9.435,
      "target_ns": 9.435
    },
    {
      "port": "clk_pkt",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_mem",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_sym_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtu_tx_tb",
    "files": [
      "tb/dtu_ref_pkg.sv",
      "tb/pkt_source.sv",
      "tb/south_driver.sv",
      "tb/lane_monitor.sv",
      "tb/axi_slave.sv",
      "tb/apb_master.sv",
      "tb/dtu_tx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=oversubscribed",
      "+test=gates",
      "+test=full_rate",
      "+test=replay_request",
      "+test=common_loss",
      "+test=single_packet",
      "+test=short_dtus",
      "+test=reset_pkt",
      "+test=reset_sym",
      "+test=reset_mem",
      "+test=reset_apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dtu_tx.sdc",
      "constraints/dtu_tx_scan.sdc"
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
