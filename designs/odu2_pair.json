{
  "top": "odu2_pair",
  "files": [
    "rtl/desync_pkg.sv",
    "rtl/byte_crc8.sv",
    "rtl/sram_128x64.sv",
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
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/odu2_pair_func.sdc"
    ]
  }
}
