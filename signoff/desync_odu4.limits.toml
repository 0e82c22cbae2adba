kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own 17,000 at ten groups; the five odu2_pair copies are hardened apart

[limits]
ir_drop_pct = 1.5                  # the top's share of 3% per rail, from its feed points to the partition pins

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.5

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.02127]

[[timing.clock]]
name = ["clk_d2"]
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.04254]

[[timing.clock]]
name = ["clk_d4", "vclk_d4"]
modes = ["func"]
period_ns = 2.836
uncertainty_ns = [0.008, 0.08508]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# FUNCTIONAL PORTS
[[timing.port]]
name = ["odu4_*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["lane_*", "freq_*"]
modes = ["func"]
output_ns = [0.0, 1.28]
load_ff = 10.0

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# SCAN SHIFT PORTS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_lane_gbps"         # lowest of the ten lanes' delivered rates; eight ODU0 at 1,244.16 Mb/s need 9.953 Gb/s
min = 9.95

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 3:2 core at 63% of both levels' cells and macros frozen at RTL freeze (27,277 um2), with the pin ring
max = 45150
