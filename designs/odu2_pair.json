{
  "top": "odu2_pair",
  "files": [
    "rtl/desync_pkg.sv",
    "rtl/sram_128x64.sv",
    "rtl/byte_crc8.sv",
    "rtl/odu4_tributary.sv",
    "rtl/byte_aligner.sv",
    "rtl/pair_engine.sv",
    "rtl/lane.sv",
    "rtl/odu2_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_d2",
      "period_ns": 1.418,
      "target_ns": 1.418
    },
    {
      "port": "clk_d4",
      "period_ns": 2.836,
      "target_ns": 2.836
    }
  ],
  "reset": {
    "port": "rst_clk",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_d2",
      "active": "high",
      "sync": true
    },
    {
      "port": "rst_d4",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "desync_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_gen.sv",
      "rtl/apb_regs.sv",
      "rtl/odu4_front.sv",
      "rtl/loop_engine.sv",
      "rtl/freq_mux.sv",
      "rtl/desync_odu4.sv",
      "tb/desync_tb.sv"
    ],
    "inc": [],
    "defines": [
      "DESYNC_TOP=desync_odu4",
      "DESYNC_GROUPS=10"
    ],
    "instance": "dut.g_pair[0].u_odu2_pair",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/odu2_pair_func.sdc"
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
