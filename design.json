{
  "top": "fcrx",
  "files": [
    "rtl/fcrx_pkg.sv",
    "rtl/fcrx.sv",
    "rtl/fcrx_apb.sv",
    "rtl/fcrx_apb_core.sv",
    "rtl/fcrx_apb_slave.sv",
    "rtl/fcrx_bufmgr.sv",
    "rtl/fcrx_clock_gate.sv",
    "rtl/fcrx_crc32.sv",
    "rtl/fcrx_dstore.sv",
    "rtl/fcrx_host.sv",
    "rtl/fcrx_host_owner.sv",
    "rtl/fcrx_host_sender.sv",
    "rtl/fcrx_line_fifo.sv",
    "rtl/fcrx_port.sv",
    "rtl/fcrx_port_credit.sv",
    "rtl/fcrx_port_decode.sv",
    "rtl/fcrx_port_frame.sv",
    "rtl/fcrx_reset_sync.sv",
    "rtl/fcrx_seq.sv",
    "rtl/fcrx_sram_context.sv",
    "rtl/fcrx_sram_dstore.sv",
    "rtl/fcrx_sram_links.sv",
    "rtl/fcrx_store.sv",
    "rtl/fcrx_sync.sv",
    "rtl/fcrx_xchg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.368,
      "target_ns": 8.368
    },
    {
      "port": "line_clk",
      "period_ns": 9.411,
      "target_ns": 9.411
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcrx_tb",
    "files": [
      "tb/fcrx_tb_pkg.sv",
      "tb/fcrx_ref.sv",
      "tb/fcrx_tb_sender.sv",
      "tb/fcrx_tb_host.sv",
      "tb/fcrx_tb_apb.sv",
      "tb/fcrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long_sequence",
      "+test=dsc_stall",
      "+test=errors",
      "+test=table",
      "+test=segment",
      "+test=skew",
      "+test=credits",
      "+test=reset_line",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fcrx_ref.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fcrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
