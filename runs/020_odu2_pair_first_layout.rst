First layout of the partition odu2_pair
=======================================

The partition holds two tributary slices, one pair engine with its ODU2
buffer, two lanes with their ODU0 buffers and the status snapshot. It was
taken from synthesis to the final layout, GDS and views with the flow that
now serves several designs, then through the whole sign-off. Commands::

  make DESIGN=odu2_pair THREADS=8 final gds views picture
  signoff run signoff/odu2_pair.toml --early build/odu2_pair/place/odu2_pair.def --out build/so_early_pair
  signoff run signoff/odu2_pair.toml -j 4 --out build/so_pair --record

The flow from synthesis to the views took about 2 min 10 s, and the whole
sign-off 13 min 47 s.

Synthesis and outline
---------------------

Synthesis gives 28,916 cells, 6,617 of them registers, and 5,021.7 um2 with
its estimate of the port buffers (4,196 um2 of cells in the netlist itself),
11% over the plan's 26,000 cells. With ideal clocks and fanout wires the
worst paths were the lanes' backlog sums from ``cfg_target`` (clk_d4,
about 1,900 ps of logic) and the tributaries' accumulators from
``opu4_mf_start`` (clk, -85 ps). Both closed in placement.

The core is 83.700 x 101.520 um (376 rows) inside a die of 88.020 x
105.840 um, at 69.0% of the synthesized area and three register files, and
59.3% of the netlist. The register files stand on the south edge (ODU2
buffer MY, first ODU0 buffer R0 across a 20.034 um channel, second ODU0
buffer MY back to back with it and 20.034 um from the east core edge). The
registers of the tributaries and the pair engine are kept west of
x = 47.36 um, those of the lanes east of it, and all 316 pins are on the
north edge.

We note that this outline does not fit a top of 63% over both levels. We
take the top's own logic as 17,000 cells (about 3,000 um2) and two
register files, a spine of 17 um, and 50 um for the west column and the
east channel together. A top at 63% is then about 280 x 187 um, which
leaves each partition at most about 77 x 85 um of die, less than its
cells and macros need at any utilization that routes. Five partitions of
this outline in two rows need a top of about 343 x 229 um, 42% full.

Clock trees
-----------

The three trees are built from their own pins, and a tree more than 18 ps
faster than the slowest gets buffers at its pin. The first try matched
every tree to the moving maximum, one buffer a round, and the trees
leapfrogged to 326 to 343 ps of insertion at SS. The OCV derates of 5% on that
insertion then cost the ODU4 inputs 44 ps, since their budget counts from
the mean arrival on the late clock and the capture comes on the early one::

  clk_match_152176/Y ... clk_match_02153/Y   (nine BUFx4, 244 ps before the root buffer)
  -49.7   slack (VIOLATED)   opu4_mf_start -> g_tributary[1].u_tributary.accumulator[13]

Matching to the slowest tree's first insertion, with a tolerance of half
a match buffer, needs no buffer in the final build. Sign-off's mean
arrivals in mode func:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
   * - clk
     - 119.7
     - 73.0
   * - clk_d2
     - 133.4
     - 79.7
   * - clk_d4
     - 128.2
     - 76.6

The flow's worst register spread is 16.0 ps (clk_d4 at SS), and the worst
crossing skew between launch and capture is 16.7 ps (clk to clk_d2 at SS).

Repair
------

Two changes of the partition's settings came from its paths:

- The ODU4 inputs reach the accumulators through about 500 ps of logic
  after the top's 150 ps. With SLVT allowed in repair (the partition ends at
  3.7% SLVT), clk went from -2.5 ps to +15.8 ps at detailed route.
- Timing repair rebuffered ``cfg_target[2]`` from its port net, past its
  port buffer, and sign-off's electrical check failed on it. The port nets
  are now closed to repair once buffered.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk (ps)
     - Setup clk_d2 (ps)
     - Setup clk_d4 (ps)
     - Hold FF (ps)
     - Overflow
     - Router markers
   * - placement (ideal clocks)
     - +32.7
     - +392.4
     - +307.1
     - n/a
     - n/a
     - n/a
   * - clock tree
     - +15.7
     - +386.5
     - +133.8
     - +14.8
     - n/a
     - n/a
   * - global route
     - +16.2
     - +393.2
     - +135.5
     - +15.0
     - 0
     - n/a
   * - detailed route and final
     - +15.8
     - +395.7
     - +145.3
     - +13.1
     - 0
     - 0
   * - sign-off (extracted)
     - +20.0
     - n/a
     - n/a
     - +12.5 (func), +10.9 (shift)
     - 0
     - 0

The final layout has 31,675 placed cells besides fill and taps (4,937 um2,
68.6% of the core with macros and taps), 792 hold buffers, 306 clock
buffers and 310 port buffers. Sign-off reads 22.4 mW at SS and a static
drop of 6.4 mV (1.01%, against the partition's 1.5%) from 76 feed points a
net on the M8 straps.

Sign-off passed lock, placement, grid, size, structure, design, equiv,
lvs, macros, routing, crossings, electrical, parasitics, corners, slack,
rtl, exceptions, clocks, constrained, sdc, power, ir and drc (23 checks),
and failed four::

  FAIL  bench        16 of 17 items passed
        fail run/test=reset_line: %Error: loop_engine.sv:311: Assertion failed in desync_tb.dut.u_loop_engine_1.g_check[2].a_no_overwrite
  ERROR coverage     1 of 2 items passed
  ERROR mutants      0 of 1 items passed
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: ... Assertion failed in desync_tb.dut.u_loop_engine_0.g_check[4].a_no_overwrite

All four come from the top's loop engine in the top's bench, which tests the
partition where it stands. In gate simulation the assertion fires 0 to
3 ns into the 32-cycle line reset, from the random start of the top's own
RTL registers. Each stands in signoff/pending. The partition's own checks
(equivalence, rtl, timing, layout and decks) all pass.

The project's own checks on the layout: ``make DESIGN=odu2_pair
floorplan-check`` passes (four chains on clk, clk_d2 and twice clk_d4,
1,436 to 3,389 flops; south row MY R0 MY), its self-test fails on each of
the six spoiled inputs, ``make DESIGN=odu2_pair flow-check`` passes, and
``make DESIGN=odu2_pair equiv`` proves the final netlist equal to the RTL
(EQUIVALENT in 9 s), and ``make DESIGN=odu2_pair scan-shift`` shifts a
random pattern through all four chains of the final netlist (3,645 shifts,
no bit wrong) and fails on each of its three spoiled inputs. On the final
layout with its parasitics::

  CROSSING SKEW PASS: 926 pairs, worst 18.8 ps at SS (0 over), worst 11.2 ps at FF (0 over), limit 60 ps
  CLOCK TREE PASS: worst skew 15.2 ps (clk_d4 at SS), clk insertion 123.5 ps, clk_d2 insertion 147.2 ps, clk_d4 insertion 143.9 ps

The insertion here is the latest register from the clock pin. At FF it is
75.6, 87.2 and 86.0 ps. The top's tree adds its own in front of it, within
the caps of 380 ps (clk) and 450 ps (clk_d2, clk_d4).

Not checked
-----------

- Flat timing of the partition inside the top, which needs the top's
  layout.
