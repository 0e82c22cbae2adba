{
  "top": "desync_odu4",
  "files": [
    "rtl/desync_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gen.sv",
    "rtl/apb_regs.sv",
    "rtl/byte_crc8.sv",
    "rtl/odu4_front.sv",
    "rtl/odu4_tributary.sv",
    "rtl/byte_aligner.sv",
    "rtl/pair_engine.sv",
    "rtl/loop_engine.sv",
    "rtl/lane.sv",
    "rtl/freq_mux.sv",
    "rtl/odu2_pair.sv",
    "rtl/desync_odu4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "desync_tb",
    "files": [
      "tb/desync_tb.sv"
    ],
    "inc": [],
    "defines": [
      "DESYNC_TOP=desync_odu4",
      "DESYNC_GROUPS=10"
    ],
    "data": [
      "tests/cases/loop_trace.txt",
      "tests/cases/loop_trace_settings.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apb",
      "+test=reset_line",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=loop_trace",
      "+test=errors",
      "+test=enables",
      "+test=residue",
      "+test=offsets",
      "+test=drain",
      "+test=burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/loop_model.py",
  "macros": [
    "fakeregfile_128x64",
    "odu2_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/desync_odu4_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
