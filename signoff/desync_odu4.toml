include = "signoff/desync_odu4.limits.toml"
design = "designs/desync_odu4.json"

# CLOCK RELATIONS
# The divided clocks come from clock gates on clk and rise with it, and
# vclk_d4 is clk_d4's phase at the east edge. Every path among them is timed,
# also into and out of the partitions.
related_clocks = [["clk", "clk_d2"], ["clk", "clk_d4"], ["clk_d2", "clk_d4"], ["clk", "vclk_d4"], ["clk_d4", "vclk_d4"], ["clk_d2", "vclk_d4"]]

[files]
synth = "build/desync_odu4/synth/desync_odu4.v"
def = "build/desync_odu4/final/desync_odu4.def"
gds = "build/desync_odu4/final/desync_odu4.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The five copies of the partition, by the views of its own flow
[[macro]]
name = "odu2_pair"
lef = "build/odu2_pair/views/odu2_pair.lef"
gds = "build/odu2_pair/final/odu2_pair.gds"
lib = { slow = "build/odu2_pair/views/odu2_pair_SS.lib", typical = "build/odu2_pair/views/odu2_pair_TT.lib", fast = "build/odu2_pair/views/odu2_pair_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/desync_odu4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/desync_odu4_shift.sdc"]

# RESET RELEASE
# Both resets are released synchronously, rst_n within the ODU4 inputs'
# budget and presetn within the APB inputs'.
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
  ["M9", 8.560, 12.951], ["M9", 8.560, 34.551], ["M9", 8.560, 56.151], ["M9", 8.560, 77.751], ["M9", 8.560, 99.351], ["M9", 8.560, 120.951], ["M9", 8.560, 142.551], ["M9", 8.560, 164.151],
  ["M9", 19.360, 12.951], ["M9", 19.360, 34.551], ["M9", 19.360, 56.151], ["M9", 19.360, 77.751], ["M9", 19.360, 99.351], ["M9", 19.360, 120.951], ["M9", 19.360, 142.551], ["M9", 19.360, 164.151],
  ["M9", 30.160, 12.951], ["M9", 30.160, 34.551], ["M9", 30.160, 56.151], ["M9", 30.160, 77.751], ["M9", 30.160, 99.351], ["M9", 30.160, 120.951], ["M9", 30.160, 142.551], ["M9", 30.160, 164.151],
  ["M9", 40.960, 12.951], ["M9", 40.960, 34.551], ["M9", 40.960, 56.151], ["M9", 40.960, 77.751], ["M9", 40.960, 99.351], ["M9", 40.960, 120.951], ["M9", 40.960, 142.551], ["M9", 40.960, 164.151],
  ["M9", 51.760, 12.951], ["M9", 51.760, 34.551], ["M9", 51.760, 56.151], ["M9", 51.760, 77.751], ["M9", 51.760, 99.351], ["M9", 51.760, 120.951], ["M9", 51.760, 142.551], ["M9", 51.760, 164.151],
  ["M9", 62.560, 12.951], ["M9", 62.560, 34.551], ["M9", 62.560, 56.151], ["M9", 62.560, 77.751], ["M9", 62.560, 99.351], ["M9", 62.560, 120.951], ["M9", 62.560, 142.551], ["M9", 62.560, 164.151],
  ["M9", 73.360, 12.951], ["M9", 73.360, 34.551], ["M9", 73.360, 56.151], ["M9", 73.360, 77.751], ["M9", 73.360, 99.351], ["M9", 73.360, 120.951], ["M9", 73.360, 142.551], ["M9", 73.360, 164.151],
  ["M9", 84.160, 12.951], ["M9", 84.160, 34.551], ["M9", 84.160, 56.151], ["M9", 84.160, 77.751], ["M9", 84.160, 99.351], ["M9", 84.160, 120.951], ["M9", 84.160, 142.551], ["M9", 84.160, 164.151],
  ["M9", 94.960, 12.951], ["M9", 94.960, 34.551], ["M9", 94.960, 56.151], ["M9", 94.960, 77.751], ["M9", 94.960, 99.351], ["M9", 94.960, 120.951], ["M9", 94.960, 142.551], ["M9", 94.960, 164.151],
  ["M9", 105.760, 12.951], ["M9", 105.760, 34.551], ["M9", 105.760, 56.151], ["M9", 105.760, 77.751], ["M9", 105.760, 99.351], ["M9", 105.760, 120.951], ["M9", 105.760, 142.551], ["M9", 105.760, 164.151],
  ["M9", 116.560, 12.951], ["M9", 116.560, 34.551], ["M9", 116.560, 56.151], ["M9", 116.560, 77.751], ["M9", 116.560, 99.351], ["M9", 116.560, 120.951], ["M9", 116.560, 142.551], ["M9", 116.560, 164.151],
  ["M9", 127.360, 12.951], ["M9", 127.360, 34.551], ["M9", 127.360, 56.151], ["M9", 127.360, 77.751], ["M9", 127.360, 99.351], ["M9", 127.360, 120.951], ["M9", 127.360, 142.551], ["M9", 127.360, 164.151],
  ["M9", 138.160, 12.951], ["M9", 138.160, 34.551], ["M9", 138.160, 56.151], ["M9", 138.160, 77.751], ["M9", 138.160, 99.351], ["M9", 138.160, 120.951], ["M9", 138.160, 142.551], ["M9", 138.160, 164.151],
  ["M9", 148.960, 12.951], ["M9", 148.960, 34.551], ["M9", 148.960, 56.151], ["M9", 148.960, 77.751], ["M9", 148.960, 99.351], ["M9", 148.960, 120.951], ["M9", 148.960, 142.551], ["M9", 148.960, 164.151],
  ["M9", 159.760, 12.951], ["M9", 159.760, 34.551], ["M9", 159.760, 56.151], ["M9", 159.760, 77.751], ["M9", 159.760, 99.351], ["M9", 159.760, 120.951], ["M9", 159.760, 142.551], ["M9", 159.760, 164.151],
  ["M9", 170.560, 12.951], ["M9", 170.560, 34.551], ["M9", 170.560, 56.151], ["M9", 170.560, 77.751], ["M9", 170.560, 99.351], ["M9", 170.560, 120.951], ["M9", 170.560, 142.551], ["M9", 170.560, 164.151],
  ["M9", 181.360, 12.951], ["M9", 181.360, 34.551], ["M9", 181.360, 56.151], ["M9", 181.360, 77.751], ["M9", 181.360, 99.351], ["M9", 181.360, 120.951], ["M9", 181.360, 142.551], ["M9", 181.360, 164.151],
  ["M9", 192.160, 12.951], ["M9", 192.160, 34.551], ["M9", 192.160, 56.151], ["M9", 192.160, 77.751], ["M9", 192.160, 99.351], ["M9", 192.160, 120.951], ["M9", 192.160, 142.551], ["M9", 192.160, 164.151],
  ["M9", 202.960, 12.951], ["M9", 202.960, 34.551], ["M9", 202.960, 56.151], ["M9", 202.960, 77.751], ["M9", 202.960, 99.351], ["M9", 202.960, 120.951], ["M9", 202.960, 142.551], ["M9", 202.960, 164.151],
  ["M9", 213.760, 12.951], ["M9", 213.760, 34.551], ["M9", 213.760, 56.151], ["M9", 213.760, 77.751], ["M9", 213.760, 99.351], ["M9", 213.760, 120.951], ["M9", 213.760, 142.551], ["M9", 213.760, 164.151],
  ["M9", 224.560, 12.951], ["M9", 224.560, 34.551], ["M9", 224.560, 56.151], ["M9", 224.560, 77.751], ["M9", 224.560, 99.351], ["M9", 224.560, 120.951], ["M9", 224.560, 142.551], ["M9", 224.560, 164.151],
  ["M9", 235.360, 12.951], ["M9", 235.360, 34.551], ["M9", 235.360, 56.151], ["M9", 235.360, 77.751], ["M9", 235.360, 99.351], ["M9", 235.360, 120.951], ["M9", 235.360, 142.551], ["M9", 235.360, 164.151],
  ["M9", 246.160, 12.951], ["M9", 246.160, 34.551], ["M9", 246.160, 56.151], ["M9", 246.160, 77.751], ["M9", 246.160, 99.351], ["M9", 246.160, 120.951], ["M9", 246.160, 142.551], ["M9", 246.160, 164.151],
]
sources.VSS = [
  ["M9", 3.160, 12.951], ["M9", 3.160, 34.551], ["M9", 3.160, 56.151], ["M9", 3.160, 77.751], ["M9", 3.160, 99.351], ["M9", 3.160, 120.951], ["M9", 3.160, 142.551], ["M9", 3.160, 164.151],
  ["M9", 13.960, 12.951], ["M9", 13.960, 34.551], ["M9", 13.960, 56.151], ["M9", 13.960, 77.751], ["M9", 13.960, 99.351], ["M9", 13.960, 120.951], ["M9", 13.960, 142.551], ["M9", 13.960, 164.151],
  ["M9", 24.760, 12.951], ["M9", 24.760, 34.551], ["M9", 24.760, 56.151], ["M9", 24.760, 77.751], ["M9", 24.760, 99.351], ["M9", 24.760, 120.951], ["M9", 24.760, 142.551], ["M9", 24.760, 164.151],
  ["M9", 35.560, 12.951], ["M9", 35.560, 34.551], ["M9", 35.560, 56.151], ["M9", 35.560, 77.751], ["M9", 35.560, 99.351], ["M9", 35.560, 120.951], ["M9", 35.560, 142.551], ["M9", 35.560, 164.151],
  ["M9", 46.360, 12.951], ["M9", 46.360, 34.551], ["M9", 46.360, 56.151], ["M9", 46.360, 77.751], ["M9", 46.360, 99.351], ["M9", 46.360, 120.951], ["M9", 46.360, 142.551], ["M9", 46.360, 164.151],
  ["M9", 57.160, 12.951], ["M9", 57.160, 34.551], ["M9", 57.160, 56.151], ["M9", 57.160, 77.751], ["M9", 57.160, 99.351], ["M9", 57.160, 120.951], ["M9", 57.160, 142.551], ["M9", 57.160, 164.151],
  ["M9", 67.960, 12.951], ["M9", 67.960, 34.551], ["M9", 67.960, 56.151], ["M9", 67.960, 77.751], ["M9", 67.960, 99.351], ["M9", 67.960, 120.951], ["M9", 67.960, 142.551], ["M9", 67.960, 164.151],
  ["M9", 78.760, 12.951], ["M9", 78.760, 34.551], ["M9", 78.760, 56.151], ["M9", 78.760, 77.751], ["M9", 78.760, 99.351], ["M9", 78.760, 120.951], ["M9", 78.760, 142.551], ["M9", 78.760, 164.151],
  ["M9", 89.560, 12.951], ["M9", 89.560, 34.551], ["M9", 89.560, 56.151], ["M9", 89.560, 77.751], ["M9", 89.560, 99.351], ["M9", 89.560, 120.951], ["M9", 89.560, 142.551], ["M9", 89.560, 164.151],
  ["M9", 100.360, 12.951], ["M9", 100.360, 34.551], ["M9", 100.360, 56.151], ["M9", 100.360, 77.751], ["M9", 100.360, 99.351], ["M9", 100.360, 120.951], ["M9", 100.360, 142.551], ["M9", 100.360, 164.151],
  ["M9", 111.160, 12.951], ["M9", 111.160, 34.551], ["M9", 111.160, 56.151], ["M9", 111.160, 77.751], ["M9", 111.160, 99.351], ["M9", 111.160, 120.951], ["M9", 111.160, 142.551], ["M9", 111.160, 164.151],
  ["M9", 121.960, 12.951], ["M9", 121.960, 34.551], ["M9", 121.960, 56.151], ["M9", 121.960, 77.751], ["M9", 121.960, 99.351], ["M9", 121.960, 120.951], ["M9", 121.960, 142.551], ["M9", 121.960, 164.151],
  ["M9", 132.760, 12.951], ["M9", 132.760, 34.551], ["M9", 132.760, 56.151], ["M9", 132.760, 77.751], ["M9", 132.760, 99.351], ["M9", 132.760, 120.951], ["M9", 132.760, 142.551], ["M9", 132.760, 164.151],
  ["M9", 143.560, 12.951], ["M9", 143.560, 34.551], ["M9", 143.560, 56.151], ["M9", 143.560, 77.751], ["M9", 143.560, 99.351], ["M9", 143.560, 120.951], ["M9", 143.560, 142.551], ["M9", 143.560, 164.151],
  ["M9", 154.360, 12.951], ["M9", 154.360, 34.551], ["M9", 154.360, 56.151], ["M9", 154.360, 77.751], ["M9", 154.360, 99.351], ["M9", 154.360, 120.951], ["M9", 154.360, 142.551], ["M9", 154.360, 164.151],
  ["M9", 165.160, 12.951], ["M9", 165.160, 34.551], ["M9", 165.160, 56.151], ["M9", 165.160, 77.751], ["M9", 165.160, 99.351], ["M9", 165.160, 120.951], ["M9", 165.160, 142.551], ["M9", 165.160, 164.151],
  ["M9", 175.960, 12.951], ["M9", 175.960, 34.551], ["M9", 175.960, 56.151], ["M9", 175.960, 77.751], ["M9", 175.960, 99.351], ["M9", 175.960, 120.951], ["M9", 175.960, 142.551], ["M9", 175.960, 164.151],
  ["M9", 186.760, 12.951], ["M9", 186.760, 34.551], ["M9", 186.760, 56.151], ["M9", 186.760, 77.751], ["M9", 186.760, 99.351], ["M9", 186.760, 120.951], ["M9", 186.760, 142.551], ["M9", 186.760, 164.151],
  ["M9", 197.560, 12.951], ["M9", 197.560, 34.551], ["M9", 197.560, 56.151], ["M9", 197.560, 77.751], ["M9", 197.560, 99.351], ["M9", 197.560, 120.951], ["M9", 197.560, 142.551], ["M9", 197.560, 164.151],
  ["M9", 208.360, 12.951], ["M9", 208.360, 34.551], ["M9", 208.360, 56.151], ["M9", 208.360, 77.751], ["M9", 208.360, 99.351], ["M9", 208.360, 120.951], ["M9", 208.360, 142.551], ["M9", 208.360, 164.151],
  ["M9", 219.160, 12.951], ["M9", 219.160, 34.551], ["M9", 219.160, 56.151], ["M9", 219.160, 77.751], ["M9", 219.160, 99.351], ["M9", 219.160, 120.951], ["M9", 219.160, 142.551], ["M9", 219.160, 164.151],
  ["M9", 229.960, 12.951], ["M9", 229.960, 34.551], ["M9", 229.960, 56.151], ["M9", 229.960, 77.751], ["M9", 229.960, 99.351], ["M9", 229.960, 120.951], ["M9", 229.960, 142.551], ["M9", 229.960, 164.151],
  ["M9", 240.760, 12.951], ["M9", 240.760, 34.551], ["M9", 240.760, 56.151], ["M9", 240.760, 77.751], ["M9", 240.760, 99.351], ["M9", 240.760, 120.951], ["M9", 240.760, 142.551], ["M9", 240.760, 164.151],
  ["M9", 251.560, 12.951], ["M9", 251.560, 34.551], ["M9", 251.560, 56.151], ["M9", 251.560, 77.751], ["M9", 251.560, 99.351], ["M9", 251.560, 120.951], ["M9", 251.560, 142.551], ["M9", 251.560, 164.151],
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
from = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_apb_regs.line_ready"]
reason = "four-phase handshake between pclk and clk_d4, two flip-flops each way"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold", "u_apb_regs.bank_hold"]
to = ["u_apb_regs.shadow", "u_apb_regs.stat_bank"]
reason = "configuration and the bank to write held stable while the request is high, loaded in clk_d4 on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.stat_bank"]
to = ["u_apb_regs.read_bank"]
reason = "bank number held with the snapshot, loaded in pclk on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.status_bank", "g_pair[*].u_odu2_pair"]
to = ["u_apb_regs.prdata"]
reason = "status words read from the snapshot bank last completed, which no capture writes while the pclk side reads it, since the next capture writes the other bank only after a new request; bounded by one clk_d4 period"

# The crossings below run among clk, clk_d2 and clk_d4, which share one root
# and one phase. Each is a register to register path with at most a 2:1
# select, timed by the constraints in one clk period (709 ps), so no
# synchronizer belongs there.
[[crossing]]
scheme = "other"
from = ["g_pair[*].u_odu2_pair"]
to = ["u_loop_engine_*.hold_toggle", "u_loop_engine_*.hold_cm", "u_loop_engine_*.hold_index", "u_loop_engine_*.r2_q"]
reason = "ODU0 counts from the pair engines in clk_d2 and ODU2 residues from the tributaries in clk into the holding and residue registers in clk_d4 at each partition's pins, held until the next count and taken on the toggle, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["u_odu4_front.lock", "u_odu4_front.odu4_lom_count"]
to = ["u_apb_regs.status_bank"]
reason = "the top's own status fields from clk into its two snapshot banks in clk_d4, written on the capture strobe, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["r4", "u_odu4_front.r4"]
reason = "ODU4 residue from clk into clk_d4, changed once per OPU4 multiframe and captured every clk_d4 cycle, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["u_clock_gen.rst_clk"]
reason = "line reset pipelined from clk into clk_d2 and clk_d4, timed in one clk period"

[[crossing]]
scheme = "other"
from = ["g_pair[*].u_odu2_pair", "u_freq_mux.freq_valid", "u_freq_mux.freq_chan", "u_freq_mux.freq_word"]
to = ["lane_valid", "lane_data", "lane_chan", "freq_valid", "freq_chan", "freq_word"]
reason = "east outputs launched by clk_d4 and timed against the virtual clock vclk_d4, whose latency is the mean clk_d4 arrival, so the budget counts from the phase of clk_d4 at the boundary; the client mapper divides the same clk, so no synchronizer belongs there"

# SCAN
[[inserted]]
hold = { scan_en = 0, "odu2_pair/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and the top's chains are stitched through the partitions' chains after global placement"

# LONG COUNTERS
# The counts that need thousands of frames (65 losses of frame, and JC error
# counts up to saturation) take 4.4 ms of line time, beyond the main bench's
# budget, so the long bench of desync carries them on this top too.
[[extra_bench]]
top = "desync_long_tb"
files = ["tb/desync_long_tb.sv"]
defines = ["DESYNC_TOP=desync_odu4"]
plusargs = ["+test=counters"]

# LANES
# Every NCO of a lane on F0 from one start, so all running channels are due
# in one cycle and the round robin holds channel 5 behind four others, with
# channel 4 enabled and idle; and a line reset without traffic, after which
# no lane may send though every channel is enabled under START 1.
# The lock reads as on desync (repeated losses of ODU2 frame under back to
# back reads of ODU2_LOCK) follow.
# Last, scan_out, tied low in the RTL until the chains are stitched, must
# read 0 in function, with scan_en and with test_mode high. Sign-off's
# simulator is two-state and reads an undriven port as zero, so that run
# starts every variable at random, from a pinned seed.
[[extra_bench]]
top = "desync_lane_tb"
files = ["tb/desync_lane_tb.sv"]
defines = ["DESYNC_TOP=desync_odu4", "DESYNC_GROUPS=10"]
plusargs = ["+test=aligned_dues", "+test=reset_idle", "+test=lock_reads", "+test=scan_ports +verilator+rand+reset+2 +verilator+seed+1"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word aligned"

# HAND-OFF VIEWS
# The committed abstract and timing views against the ones that make views
# writes from the final layout (make views-update copies them over).
[[rebuilt]]
committed = "views/desync_odu4.lef"
built = "build/desync_odu4/views/desync_odu4.lef"

[[rebuilt]]
committed = "views/desync_odu4_*.lib"
built = "build/desync_odu4/views/desync_odu4_*.lib"
