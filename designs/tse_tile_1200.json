{
  "top": "tse_tile",
  "files": [
    "rtl/tse_clock_gate.sv",
    "rtl/tse_check_arm.sv",
    "rtl/tse_sram_256x64.sv",
    "rtl/tse_mac_array.sv",
    "rtl/tse_tile_buf.sv",
    "rtl/tse_march.sv",
    "rtl/tse_tile_mbist.sv",
    "rtl/tse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tse_top_tb",
    "files": [
      "rtl/tse_sync.sv",
      "rtl/tse_reset_sync.sv",
      "rtl/tse_sram_256x128.sv",
      "rtl/tse_axis_rx.sv",
      "rtl/tse_axis_tx.sv",
      "rtl/tse_pkt_decode.sv",
      "rtl/tse_sequencer.sv",
      "rtl/tse_weight_bank.sv",
      "rtl/tse_requant.sv",
      "rtl/tse_out_bank.sv",
      "rtl/tse_tap.sv",
      "rtl/tse_mbist.sv",
      "rtl/grade1200/tse_top.sv",
      "tb/tse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=conv1x1",
      "+test=shift",
      "+test=notify_stall,backpressure",
      "+test=core_reset,notify_core_reset",
      "+test=stream_reset,notify_stream_reset",
      "+test=both_resets,notify_reset_access",
      "+test=bist,notify_bist",
      "+test=illegal,notify_order",
      "+test=reset_idle_packet,packet_order",
      "+test=trst_parked,bist_abort,trst_release,tap",
      "+test=bist_fault +fault_site=u_buf.g_macro[2].u_sram.u_macro +fault=pattern +fault_bit=21"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tse_tile_1200/config.mk",
    "sdc": [
      "constraints/tse_tile_1200.sdc"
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
