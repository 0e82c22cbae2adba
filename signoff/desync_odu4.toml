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
sources.VDD = []
sources.VSS = []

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

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "takes the stage that ends each scan chain, a top flop or a partition's chain; the scan outputs are used only in mode shift, where every tree runs on clk, and mode func times the line scan outputs against clk and the pclk chain's against pclk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and the top's chains are stitched through the partitions' chains after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word aligned"
