{
  "top": "rotuma_crf",
  "files": [
    "rtl/crf_sync.sv",
    "rtl/crf_reset_sync.sv",
    "rtl/crf_clock_gate.sv",
    "rtl/crf_sram_64x256.sv",
    "rtl/crf_sram_256x64.sv",
    "rtl/crf_round_robin16.sv",
    "rtl/crf_stream_queue.sv",
    "rtl/crf_crc32c.sv",
    "rtl/crf_order.sv",
    "rtl/crf_ingress.sv",
    "rtl/crf_records.sv",
    "rtl/crf_ackpath.sv",
    "rtl/crf_line_buffer.sv",
    "rtl/crf_fbuf.sv",
    "rtl/crf_pbuf.sv",
    "rtl/crf_apb.sv",
    "rtl/crf_regs.sv",
    "rtl/crf_reset_ctrl.sv",
    "rtl/rotuma_crf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rotuma_crf_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "models/fakeram_256x64.sv",
      "tb/rotuma_crf_tb_pkg.sv",
      "tb/rotuma_crf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths,boundary",
      "+test=stalls",
      "+test=responses",
      "+test=core_reset",
      "+test=errors,early_idle",
      "+test=apb",
      "+test=idle,load25",
      "+test=ordering",
      "+test=relay",
      "+test=discard_stall,room,expected_race",
      "+test=drain_count,stale_edge,epoch_reset,epoch_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rotuma_crf_tb.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rotuma_crf.sdc"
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
