include = "signoff/desync.limits.toml"
design = "design.json"

# CLOCK RELATIONS
# The divided clocks come from clock gates on clk and rise with it, and
# vclk_d4 is clk_d4's phase at the east edge. Every path among them is timed.
related_clocks = [["clk", "clk_d2"], ["clk", "clk_d4"], ["clk_d2", "clk_d4"], ["clk", "vclk_d4"], ["clk_d4", "vclk_d4"], ["clk_d2", "vclk_d4"]]

[files]
synth = "build/desync/synth/desync.v"
def = "build/desync/final/desync.def"
gds = "build/desync/final/desync.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/desync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/desync_shift.sdc"]

# RESET RELEASE
# Both resets are released synchronously, rst_n within the ODU4 inputs'
# budget and presetn within the APB inputs'. Mode shift needs no entry, since
# the limits hold every port there to its share of the period.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["presetn"]
modes = ["func"]
input_ns = [0.0, 5.5]

# FEED POINTS
# Where the chip grid lands on each M9 strap, at the feed pitch of the
# power grid. Written by scripts/feed_points.py from the grid stage.
[power]
sources.VDD = [
  ["M9", 8.560, 12.951], ["M9", 8.560, 34.551], ["M9", 8.560, 56.151], ["M9", 8.560, 77.751], ["M9", 8.560, 99.351], ["M9", 8.560, 120.951],
  ["M9", 19.360, 12.951], ["M9", 19.360, 34.551], ["M9", 19.360, 56.151], ["M9", 19.360, 77.751], ["M9", 19.360, 99.351], ["M9", 19.360, 120.951],
  ["M9", 30.160, 12.951], ["M9", 30.160, 34.551], ["M9", 30.160, 56.151], ["M9", 30.160, 77.751], ["M9", 30.160, 99.351], ["M9", 30.160, 120.951],
  ["M9", 40.960, 12.951], ["M9", 40.960, 34.551], ["M9", 40.960, 56.151], ["M9", 40.960, 77.751], ["M9", 40.960, 99.351], ["M9", 40.960, 120.951],
  ["M9", 51.760, 12.951], ["M9", 51.760, 34.551], ["M9", 51.760, 56.151], ["M9", 51.760, 77.751], ["M9", 51.760, 99.351], ["M9", 51.760, 120.951],
  ["M9", 62.560, 12.951], ["M9", 62.560, 34.551], ["M9", 62.560, 56.151], ["M9", 62.560, 77.751], ["M9", 62.560, 99.351], ["M9", 62.560, 120.951],
  ["M9", 73.360, 12.951], ["M9", 73.360, 34.551], ["M9", 73.360, 56.151], ["M9", 73.360, 77.751], ["M9", 73.360, 99.351], ["M9", 73.360, 120.951],
  ["M9", 84.160, 12.951], ["M9", 84.160, 34.551], ["M9", 84.160, 56.151], ["M9", 84.160, 77.751], ["M9", 84.160, 99.351], ["M9", 84.160, 120.951],
  ["M9", 94.960, 12.951], ["M9", 94.960, 34.551], ["M9", 94.960, 56.151], ["M9", 94.960, 77.751], ["M9", 94.960, 99.351], ["M9", 94.960, 120.951],
  ["M9", 105.760, 12.951], ["M9", 105.760, 34.551], ["M9", 105.760, 56.151], ["M9", 105.760, 77.751], ["M9", 105.760, 99.351], ["M9", 105.760, 120.951],
  ["M9", 116.560, 12.951], ["M9", 116.560, 34.551], ["M9", 116.560, 56.151], ["M9", 116.560, 77.751], ["M9", 116.560, 99.351], ["M9", 116.560, 120.951],
  ["M9", 127.360, 12.951], ["M9", 127.360, 34.551], ["M9", 127.360, 56.151], ["M9", 127.360, 77.751], ["M9", 127.360, 99.351], ["M9", 127.360, 120.951],
  ["M9", 138.160, 12.951], ["M9", 138.160, 34.551], ["M9", 138.160, 56.151], ["M9", 138.160, 77.751], ["M9", 138.160, 99.351], ["M9", 138.160, 120.951],
  ["M9", 148.960, 12.951], ["M9", 148.960, 34.551], ["M9", 148.960, 56.151], ["M9", 148.960, 77.751], ["M9", 148.960, 99.351], ["M9", 148.960, 120.951],
  ["M9", 159.760, 12.951], ["M9", 159.760, 34.551], ["M9", 159.760, 56.151], ["M9", 159.760, 77.751], ["M9", 159.760, 99.351], ["M9", 159.760, 120.951],
  ["M9", 170.560, 12.951], ["M9", 170.560, 34.551], ["M9", 170.560, 56.151], ["M9", 170.560, 77.751], ["M9", 170.560, 99.351], ["M9", 170.560, 120.951],
  ["M9", 181.360, 12.951], ["M9", 181.360, 34.551], ["M9", 181.360, 56.151], ["M9", 181.360, 77.751], ["M9", 181.360, 99.351], ["M9", 181.360, 120.951],
  ["M9", 192.160, 12.951], ["M9", 192.160, 34.551], ["M9", 192.160, 56.151], ["M9", 192.160, 77.751], ["M9", 192.160, 99.351], ["M9", 192.160, 120.951],
]
sources.VSS = [
  ["M9", 3.160, 12.951], ["M9", 3.160, 34.551], ["M9", 3.160, 56.151], ["M9", 3.160, 77.751], ["M9", 3.160, 99.351], ["M9", 3.160, 120.951],
  ["M9", 13.960, 12.951], ["M9", 13.960, 34.551], ["M9", 13.960, 56.151], ["M9", 13.960, 77.751], ["M9", 13.960, 99.351], ["M9", 13.960, 120.951],
  ["M9", 24.760, 12.951], ["M9", 24.760, 34.551], ["M9", 24.760, 56.151], ["M9", 24.760, 77.751], ["M9", 24.760, 99.351], ["M9", 24.760, 120.951],
  ["M9", 35.560, 12.951], ["M9", 35.560, 34.551], ["M9", 35.560, 56.151], ["M9", 35.560, 77.751], ["M9", 35.560, 99.351], ["M9", 35.560, 120.951],
  ["M9", 46.360, 12.951], ["M9", 46.360, 34.551], ["M9", 46.360, 56.151], ["M9", 46.360, 77.751], ["M9", 46.360, 99.351], ["M9", 46.360, 120.951],
  ["M9", 57.160, 12.951], ["M9", 57.160, 34.551], ["M9", 57.160, 56.151], ["M9", 57.160, 77.751], ["M9", 57.160, 99.351], ["M9", 57.160, 120.951],
  ["M9", 67.960, 12.951], ["M9", 67.960, 34.551], ["M9", 67.960, 56.151], ["M9", 67.960, 77.751], ["M9", 67.960, 99.351], ["M9", 67.960, 120.951],
  ["M9", 78.760, 12.951], ["M9", 78.760, 34.551], ["M9", 78.760, 56.151], ["M9", 78.760, 77.751], ["M9", 78.760, 99.351], ["M9", 78.760, 120.951],
  ["M9", 89.560, 12.951], ["M9", 89.560, 34.551], ["M9", 89.560, 56.151], ["M9", 89.560, 77.751], ["M9", 89.560, 99.351], ["M9", 89.560, 120.951],
  ["M9", 100.360, 12.951], ["M9", 100.360, 34.551], ["M9", 100.360, 56.151], ["M9", 100.360, 77.751], ["M9", 100.360, 99.351], ["M9", 100.360, 120.951],
  ["M9", 111.160, 12.951], ["M9", 111.160, 34.551], ["M9", 111.160, 56.151], ["M9", 111.160, 77.751], ["M9", 111.160, 99.351], ["M9", 111.160, 120.951],
  ["M9", 121.960, 12.951], ["M9", 121.960, 34.551], ["M9", 121.960, 56.151], ["M9", 121.960, 77.751], ["M9", 121.960, 99.351], ["M9", 121.960, 120.951],
  ["M9", 132.760, 12.951], ["M9", 132.760, 34.551], ["M9", 132.760, 56.151], ["M9", 132.760, 77.751], ["M9", 132.760, 99.351], ["M9", 132.760, 120.951],
  ["M9", 143.560, 12.951], ["M9", 143.560, 34.551], ["M9", 143.560, 56.151], ["M9", 143.560, 77.751], ["M9", 143.560, 99.351], ["M9", 143.560, 120.951],
  ["M9", 154.360, 12.951], ["M9", 154.360, 34.551], ["M9", 154.360, 56.151], ["M9", 154.360, 77.751], ["M9", 154.360, 99.351], ["M9", 154.360, 120.951],
  ["M9", 165.160, 12.951], ["M9", 165.160, 34.551], ["M9", 165.160, 56.151], ["M9", 165.160, 77.751], ["M9", 165.160, 99.351], ["M9", 165.160, 120.951],
  ["M9", 175.960, 12.951], ["M9", 175.960, 34.551], ["M9", 175.960, 56.151], ["M9", 175.960, 77.751], ["M9", 175.960, 99.351], ["M9", 175.960, 120.951],
  ["M9", 186.760, 12.951], ["M9", 186.760, 34.551], ["M9", 186.760, 56.151], ["M9", 186.760, 77.751], ["M9", 186.760, 99.351], ["M9", 186.760, 120.951],
  ["M9", 197.560, 12.951], ["M9", 197.560, 34.551], ["M9", 197.560, 56.151], ["M9", 197.560, 77.751], ["M9", 197.560, 99.351], ["M9", 197.560, 120.951],
]


# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "line reset, asserted at once and released through the two-stage reset synchronizer in clk; the release is timed as a clk input, so recovery and removal are checked at the synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asserted at once and released through the two-stage reset synchronizer in pclk; the release is timed as a pclk input, so recovery and removal are checked at the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_apb_regs.request", "u_core.u_apb_regs.acknowledge", "u_core.u_apb_regs.line_ready"]
reason = "four-phase handshake between pclk and clk_d4, two flip-flops each way"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_apb_regs.config_hold", "u_core.u_apb_regs.bank_hold"]
to = ["u_core.u_apb_regs.shadow", "u_core.u_apb_regs.stat_bank"]
reason = "configuration and the number of the status bank to write, held stable while the request is high, loaded in clk_d4 on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_apb_regs.stat_bank"]
to = ["u_core.u_apb_regs.read_bank"]
reason = "number of the status bank last written, held stable while the acknowledge is high, loaded in pclk on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_core.g_pair[*].u_odu2_pair.bank", "u_core.u_apb_regs.status_bank"]
to = ["u_core.u_apb_regs.prdata"]
reason = "status banks in clk_d4 read by an APB read in pclk through the read bank number and paddr; the bank being read is never written while status is valid, as the assertions a_bank_apart, a_read_bank_stable and a_snapshot_stable check in every bench run, so the read samples held data and needs no synchronizer"

# The crossings below run among clk, clk_d2 and clk_d4, which share one root
# and one phase. Each is a register to register path with at most a 2:1
# select, timed by the constraints in one clk period (709 ps), so no
# synchronizer belongs there. The structure search does not take clk_d4 as
# related to clk despite related_clocks, so they are listed by name.
[[crossing]]
scheme = "other"
from = ["u_core.g_pair[*].u_odu2_pair.u_pair_engine.count_toggle", "u_core.g_pair[*].u_odu2_pair.u_pair_engine.count_chan", "u_core.g_pair[*].u_odu2_pair.u_pair_engine.count_cm"]
reason = "ODU0 counts from clk_d2 into the loop engines' holding registers in clk_d4, held until the next count and taken on the toggle, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["u_core.g_pair[*].u_odu2_pair.u_pair_engine.odu0_toggle", "u_core.g_pair[*].u_odu2_pair.u_pair_engine.odu0_chan", "u_core.g_pair[*].u_odu2_pair.u_pair_engine.odu0_word"]
reason = "ODU0 words from clk_d2 into the lanes in clk_d4, each held two clk_d2 cycles so one clk_d4 edge takes it, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["u_core.g_pair[*].u_odu2_pair.g_tributary[*].u_tributary.r2", "u_core.u_odu4_front.r4"]
reason = "residues from clk into clk_d4 (the loop engines' residue registers and the status banks), changed once per OPU4 multiframe and captured every clk_d4 cycle, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_gen.rst_clk"]
reason = "line reset pipelined from clk into the clk_d2 and clk_d4 reset registers and their partition copies, and read by the status acknowledge in clk_d4, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["u_core.g_pair[*].u_odu2_pair.u_pair_engine.cm_last", "u_core.g_pair[*].u_odu2_pair.u_pair_engine.cm_seen", "u_core.g_pair[*].u_odu2_pair.u_pair_engine.crc_count", "u_core.g_pair[*].u_odu2_pair.u_pair_engine.status_frame_lock", "u_core.g_pair[*].u_odu2_pair.u_pair_engine.lof_count", "u_core.g_pair[*].u_odu2_pair.u_pair_engine.mframe_lock", "u_core.g_pair[*].u_odu2_pair.u_pair_engine.range_count", "u_core.g_pair[*].u_odu2_pair.g_tributary[*].u_tributary.crc_count", "u_core.g_pair[*].u_odu2_pair.g_tributary[*].u_tributary.range_count"]
to = ["u_core.g_pair[*].u_odu2_pair.bank"]
reason = "pair engine and tributary status from clk_d2 and clk captured straight into the partition's clk_d4 status bank under the capture strobe, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["u_core.u_odu4_front.lock", "u_core.u_odu4_front.odu4_lom_count"]
to = ["u_core.u_apb_regs.status_bank"]
reason = "ODU4 status from clk captured straight into the clk_d4 status bank of the register unit under the capture strobe, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["u_core.g_pair[*].u_odu2_pair.g_lane[*].u_lane.lane_valid", "u_core.g_pair[*].u_odu2_pair.g_lane[*].u_lane.lane_data", "u_core.g_pair[*].u_odu2_pair.g_lane[*].u_lane.lane_chan", "u_core.u_freq_mux.freq_valid", "u_core.u_freq_mux.freq_chan", "u_core.u_freq_mux.freq_word"]
to = ["lane_valid", "lane_data", "lane_chan", "freq_valid", "freq_chan", "freq_word"]
reason = "east outputs launched by clk_d4 and timed against the virtual clock vclk_d4 (which the crossing report lists as clk), whose latency is the mean clk_d4 arrival, so the budget counts from the phase of clk_d4 at the boundary; the client mapper divides the same clk, so no synchronizer belongs there"

# The scan entry can't be narrowed by name. Which module ends a clk_d4 chain
# follows the placement (a lane register in one layout, the APB snapshot in
# another), and every name in an entry must take a crossing.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "takes the flop that ends each scan chain; only the ends of the clk_d4 chains form crossings, since the search takes clk_d2 with clk but not clk_d4, and the pclk chain's output is timed against pclk. Mode func times the line scan outputs against clk, and they are used only in mode shift, where every tree runs on clk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and chains are stitched after global placement"

# LONG COUNTERS
# The counts that need thousands of frames (65 losses of frame, and JC error
# counts up to saturation) take 4.4 ms of line time, beyond the main bench's
# budget, so a second bench of the top carries them.
[[extra_bench]]
top = "desync_long_tb"
files = ["tb/desync_long_tb.sv"]
plusargs = ["+test=counters"]

# LOCK READS AND SCAN PORTS
# Repeated losses of ODU2 frame on every group while ODU2_LOCK is read back
# to back, each read checked for multiframe lock without frame lock and for
# a loss count behind the losses already read.
# Last, scan_out, tied low in the RTL until the chains are stitched, must
# read 0 in function, with scan_en and with test_mode high. Sign-off's
# simulator is two-state and reads an undriven port as zero, so that run
# starts every variable at random, from a pinned seed.
[[extra_bench]]
top = "desync_lane_tb"
files = ["tb/desync_lane_tb.sv"]
plusargs = ["+test=lock_reads", "+test=scan_ports +verilator+rand+reset+2 +verilator+seed+1"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["odu4_data", "paddr[0]", "paddr[1]"]
reason = "with six groups the byte lanes of ODU2 6 to 9 carry no tributary that the block extracts, and APB addresses are word aligned"

# HAND-OFF VIEWS
# The committed abstract and timing views against the ones that make views
# writes from the final layout (make views-update copies them over).
[[rebuilt]]
committed = "views/desync.lef"
built = "build/desync/views/desync.lef"

[[rebuilt]]
committed = "views/desync_[SFT][SFT].lib"
built = "build/desync/views/desync_[SFT][SFT].lib"
