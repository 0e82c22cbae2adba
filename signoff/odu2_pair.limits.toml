kind = "block"
kit = "asap7"
cells = 52000                      # twice the 26,000 of two tributary slices, one pair engine and two lanes

[limits]
ir_drop_pct = 1.5                  # the partition's share of 3% per rail, from its supply pins to its cells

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
name = ["clk_d4"]
modes = ["func"]
period_ns = 2.836
uncertainty_ns = [0.008, 0.08508]

[[timing.clock]]
name = ["pclk"]                    # virtual, if the status read is timed against the APB clock
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
optional = true

[[timing.clock]]
name = ["vclk_d4"]                 # virtual, if the lane outputs are timed against the east phase
modes = ["func"]
period_ns = 2.836
uncertainty_ns = [0.008, 0.08508]
optional = true

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
