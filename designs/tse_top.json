{
  "top": "tse_top",
  "files": [
    "rtl/tse_clock_gate.sv",
    "rtl/tse_sync.sv",
    "rtl/tse_reset_sync.sv",
    "rtl/tse_check_arm.sv",
    "rtl/tse_sram_256x64.sv",
    "rtl/tse_sram_256x128.sv",
    "rtl/tse_mac_array.sv",
    "rtl/tse_tile_buf.sv",
    "rtl/tse_march.sv",
    "rtl/tse_tile_mbist.sv",
    "rtl/tse_tile.sv",
    "rtl/tse_axis_rx.sv",
    "rtl/tse_axis_tx.sv",
    "rtl/tse_pkt_decode.sv",
    "rtl/tse_sequencer.sv",
    "rtl/tse_weight_bank.sv",
    "rtl/tse_requant.sv",
    "rtl/tse_out_bank.sv",
    "rtl/tse_tap.sv",
    "rtl/tse_mbist.sv",
    "rtl/tse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axis_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "jtag_tck",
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
      "port": "axis_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tse_top_tb",
    "files": [
      "tb/tse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conv1x1,shift",
      "+test=notify_stall,backpressure",
      "+test=core_reset,notify_core_reset",
      "+test=stream_reset,notify_stream_reset,stream_reset_word",
      "+test=both_resets,notify_reset_access",
      "+test=bist,notify_bist",
      "+test=illegal,notify_order",
      "+test=reset_idle_packet,packet_order",
      "+test=trst_parked,bist_abort,trst_release,tap",
      "+test=error_report,stream_recovery",
      "+test=bist_fault,bist_capture +fault_site=u_buf.g_macro[2].u_sram.u_macro +fault=pattern +fault_bit=21"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "tse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tse_top/config.mk",
    "sdc": [
      "constraints/tse_top.sdc"
    ]
  },
  "goal": {
    "figure": "pixel_cycles_at_8_rows",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
