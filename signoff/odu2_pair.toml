include = "signoff/odu2_pair.limits.toml"
design = "designs/odu2_pair.json"

# CLOCK RELATIONS
# The top drives the three clock pins from its clock gates on one clk root,
# so clk_d2 and clk_d4 rise with clk and every path among them is timed.
related_clocks = [["clk", "clk_d2"], ["clk", "clk_d4"], ["clk_d2", "clk_d4"]]

[files]
synth = "build/odu2_pair/synth/odu2_pair.v"
def = "build/odu2_pair/final/odu2_pair.def"
gds = "build/odu2_pair/final/odu2_pair.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/odu2_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/odu2_pair_shift.sdc"]

# PORT BUDGETS
# Each budget is what the top spends outside the partition, counted from
# the mean clock arrival at the partition's registers. Registers of the top
# stand at the pins of the clk ports, the resets and the counts and
# residues, the clk_d4 inputs come from across the top, the lanes go on to
# the top's east ports, and the status read is a pclk path through the
# partition.
[[timing.port]]
name = ["opu4_*", "rst_clk", "rst_d2", "rst_d4"]
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["resid_r2", "count_cm", "count_chan", "count_toggle"]
modes = ["func"]
output_ns = [0.0, 0.15]

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["cfg_*", "stat_capture", "stat_bank"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
output_ns = [0.0, 2.2]
load_ff = 10.0

[[timing.port]]
name = ["stat_addr"]
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["stat_data"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "clk_d2", "clk_d4"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# CROSSINGS
# All run among clk, clk_d2 and clk_d4, which share one root and one phase
# in the top. Each is a register to register path with at most a 2:1
# select, timed by the constraints in one clk period (709 ps), so no
# synchronizer belongs there. The search takes clk_d2 with clk, so the ODU2
# words from the tributaries into the pair engine are left to timing, and
# lists the crossings into clk_d4 below. The status read (snapshot to
# stat_data) is an output bounded by the constraints, not a crossing here.
[[crossing]]
scheme = "other"
from = ["u_pair_engine.odu0_toggle", "u_pair_engine.odu0_chan", "u_pair_engine.odu0_word"]
reason = "ODU0 words from clk_d2 into the lanes' input registers in clk_d4, each held two clk_d2 cycles so one clk_d4 edge takes it, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["g_tributary[*].u_tributary.crc_count", "g_tributary[*].u_tributary.range_count", "g_tributary[*].u_tributary.r2", "u_pair_engine.cm_last", "u_pair_engine.cm_seen", "u_pair_engine.crc_count", "u_pair_engine.status_frame_lock", "u_pair_engine.lof_count", "u_pair_engine.mframe_lock", "u_pair_engine.range_count"]
to = ["bank"]
reason = "status from clk and clk_d2 captured straight into the clk_d4 snapshot banks under the capture strobe, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["u_pair_engine.count_toggle", "u_pair_engine.count_chan", "u_pair_engine.count_cm"]
to = ["count_toggle", "count_chan", "count_cm"]
reason = "ODU0 counts from clk_d2 to the top's holding registers in clk_d4 at these pins, held until the next count and taken on the toggle, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["g_tributary[*].u_tributary.r2"]
to = ["resid_r2"]
reason = "ODU2 residues from clk to the top's residue registers in clk_d4 at these pins, changed once per OPU4 multiframe and captured every clk_d4 cycle, timed in one clk period"

# LONG COUNTERS
# The loss-of-frame and JC error counts of groups 0 and 1 take thousands of
# frames, beyond the main bench's budget, so the long bench of the top
# carries them for the partition too.
[[extra_bench]]
top = "desync_long_tb"
files = ["rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv", "rtl/clock_gen.sv", "rtl/apb_regs.sv", "rtl/odu4_front.sv", "rtl/loop_engine.sv", "rtl/freq_mux.sv", "rtl/desync_odu4.sv", "tb/desync_long_tb.sv"]
defines = ["DESYNC_TOP=desync_odu4"]
plusargs = ["+test=counters"]

# LOCK READS
# Repeated losses of ODU2 frame on all ten groups of the top while ODU2_LOCK
# is read back to back, each read checked for multiframe lock without frame
# lock and for a loss count behind the losses already read.
[[extra_bench]]
top = "desync_lane_tb"
files = ["rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv", "rtl/clock_gen.sv", "rtl/apb_regs.sv", "rtl/odu4_front.sv", "rtl/loop_engine.sv", "rtl/freq_mux.sv", "rtl/desync_odu4.sv", "tb/desync_lane_tb.sv"]
defines = ["DESYNC_TOP=desync_odu4", "DESYNC_GROUPS=10"]
plusargs = ["+test=lock_reads"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and the four chains are stitched after global placement"

# FEED POINTS
# Where the chip grid lands on each supply pin strap, at the feed pitch of the
# power grid. Written by scripts/feed_points.py from the grid stage.
[power]
sources.VDD = [
  ["M8", 11.340, 4.640], ["M8", 32.940, 4.640],
  ["M8", 11.340, 10.040], ["M8", 32.940, 10.040],
  ["M8", 11.340, 15.440], ["M8", 32.940, 15.440],
  ["M8", 11.340, 20.840], ["M8", 32.940, 20.840],
  ["M8", 11.340, 26.240], ["M8", 32.940, 26.240],
  ["M8", 11.340, 31.640], ["M8", 32.940, 31.640],
  ["M8", 11.340, 37.040], ["M8", 32.940, 37.040],
  ["M8", 11.340, 42.440], ["M8", 32.940, 42.440],
  ["M8", 11.340, 47.840], ["M8", 32.940, 47.840],
  ["M8", 11.340, 53.240], ["M8", 32.940, 53.240],
  ["M8", 11.340, 58.640], ["M8", 32.940, 58.640],
  ["M8", 11.340, 64.040], ["M8", 32.940, 64.040],
  ["M8", 11.340, 69.440], ["M8", 32.940, 69.440],
  ["M8", 11.340, 74.840], ["M8", 32.940, 74.840],
  ["M8", 11.340, 80.240], ["M8", 32.940, 80.240],
  ["M8", 11.340, 85.640], ["M8", 32.940, 85.640],
  ["M8", 11.340, 91.040], ["M8", 32.940, 91.040],
  ["M8", 11.340, 96.440], ["M8", 32.940, 96.440],
  ["M8", 11.340, 101.840], ["M8", 32.940, 101.840],
  ["M8", 11.340, 107.240], ["M8", 32.940, 107.240],
  ["M8", 11.340, 112.640], ["M8", 32.940, 112.640],
  ["M8", 11.340, 118.040], ["M8", 32.940, 118.040],
  ["M8", 11.340, 123.440], ["M8", 32.940, 123.440],
  ["M8", 11.340, 128.840], ["M8", 32.940, 128.840],
  ["M8", 11.340, 134.240], ["M8", 32.940, 134.240],
  ["M8", 11.340, 139.640], ["M8", 32.940, 139.640],
]
sources.VSS = [
  ["M8", 11.340, 1.940], ["M8", 32.940, 1.940],
  ["M8", 11.340, 7.340], ["M8", 32.940, 7.340],
  ["M8", 11.340, 12.740], ["M8", 32.940, 12.740],
  ["M8", 11.340, 18.140], ["M8", 32.940, 18.140],
  ["M8", 11.340, 23.540], ["M8", 32.940, 23.540],
  ["M8", 11.340, 28.940], ["M8", 32.940, 28.940],
  ["M8", 11.340, 34.340], ["M8", 32.940, 34.340],
  ["M8", 11.340, 39.740], ["M8", 32.940, 39.740],
  ["M8", 11.340, 45.140], ["M8", 32.940, 45.140],
  ["M8", 11.340, 50.540], ["M8", 32.940, 50.540],
  ["M8", 11.340, 55.940], ["M8", 32.940, 55.940],
  ["M8", 11.340, 61.340], ["M8", 32.940, 61.340],
  ["M8", 11.340, 66.740], ["M8", 32.940, 66.740],
  ["M8", 11.340, 72.140], ["M8", 32.940, 72.140],
  ["M8", 11.340, 77.540], ["M8", 32.940, 77.540],
  ["M8", 11.340, 82.940], ["M8", 32.940, 82.940],
  ["M8", 11.340, 88.340], ["M8", 32.940, 88.340],
  ["M8", 11.340, 93.740], ["M8", 32.940, 93.740],
  ["M8", 11.340, 99.140], ["M8", 32.940, 99.140],
  ["M8", 11.340, 104.540], ["M8", 32.940, 104.540],
  ["M8", 11.340, 109.940], ["M8", 32.940, 109.940],
  ["M8", 11.340, 115.340], ["M8", 32.940, 115.340],
  ["M8", 11.340, 120.740], ["M8", 32.940, 120.740],
  ["M8", 11.340, 126.140], ["M8", 32.940, 126.140],
  ["M8", 11.340, 131.540], ["M8", 32.940, 131.540],
  ["M8", 11.340, 136.940], ["M8", 32.940, 136.940],
]

# HAND-OFF VIEWS
# The committed abstract and timing views, which the top reads, against the
# ones that make views writes from the final layout (make views-update
# copies them over).
[[rebuilt]]
committed = "views/odu2_pair.lef"
built = "build/odu2_pair/views/odu2_pair.lef"

[[rebuilt]]
committed = "views/odu2_pair_*.lib"
built = "build/odu2_pair/views/odu2_pair_*.lib"
