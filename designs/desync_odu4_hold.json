{
  "top": "desync_odu4",
  "files": [
    "build/desync_odu4_hold/src/rtl/desync_pkg.sv",
    "build/desync_odu4_hold/src/rtl/sync_2ff.sv",
    "build/desync_odu4_hold/src/rtl/reset_sync.sv",
    "build/desync_odu4_hold/src/rtl/clock_gate.sv",
    "build/desync_odu4_hold/src/rtl/sram_128x64.sv",
    "build/desync_odu4_hold/src/rtl/clock_gen.sv",
    "build/desync_odu4_hold/src/rtl/apb_regs.sv",
    "build/desync_odu4_hold/src/rtl/byte_crc8.sv",
    "build/desync_odu4_hold/src/rtl/odu4_front.sv",
    "build/desync_odu4_hold/src/rtl/odu4_tributary.sv",
    "build/desync_odu4_hold/src/rtl/byte_aligner.sv",
    "build/desync_odu4_hold/src/rtl/pair_engine.sv",
    "build/desync_odu4_hold/src/rtl/loop_engine.sv",
    "build/desync_odu4_hold/src/rtl/lane.sv",
    "build/desync_odu4_hold/src/rtl/freq_mux.sv",
    "build/desync_odu4_hold/src/rtl/odu2_pair.sv",
    "build/desync_odu4_hold/src/rtl/desync_odu4.sv"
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
      "build/desync_odu4_hold/src/tb/desync_tb.sv"
    ],
    "inc": [],
    "defines": [
      "DESYNC_TOP=desync_odu4",
      "DESYNC_GROUPS=10"
    ],
    "data": [
      "build/desync_odu4_hold/src/tests/cases/loop_trace.txt",
      "build/desync_odu4_hold/src/tests/cases/loop_trace_settings.txt"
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
  "model": "build/desync_odu4_hold/src/model/loop_model.py",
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
