Physical plan of desync_odu4
============================

The top of the derivative holds five hardened copies of ``odu2_pair`` in
one row, upright (R0) and in index order from west to east, flush with the
north core edge. Their pin edges face a spine along the south core edge,
which carries every signal between the top's logic, the partitions and the
east pins. The top's own logic stands in a west column and in the spine,
and the lane and frequency pins stand on the east edge beside the spine. The layout scripts of the top
are in ``flow/desync_odu4/``, those of the partition in ``flow/odu2_pair/``,
and both find every object by query.

::

                 north: pclk, presetn, APB
   +--------+--------+--------+--------+--------+--------+
   |        |        |        |        |        |        |
   | west   | odu2   | odu2   | odu2   | odu2   | odu2   |
   | column | pair 0 | pair 1 | pair 2 | pair 3 | pair 4 |
   | C0 C1  |        |        |        |        |        |
   |        |   R0, pin edges south                      |
   | ODU4   |== spine: OPU4 pipeline, holding, loop and APB registers ==|  east: lane_*, freq_*
   | clock  |== updates, configuration, status, lanes ===================|  beside the spine
   +--------+--------------------------------------------------------+
   clk, rst_n at the south-west corner; west: odu4_* beside the spine;
   south: test ports

The final layout (run 038, arrangement 4) has a die of 258.768 x 173.880 um
(44,995 um2) with a core of 254.448 x 169.560 um: a west column of 25.92 um,
five partitions of 45.360 x 143.100 um at a pitch of 45.792 um, the last
flush with the east core edge, and a spine of 26.46 um.

Partition
---------

The partition's die is its core and two rows (0.54 um) on every side; it
has no pin ring. Every pin is on its south edge, west of its register
files, in groups from west to east: tributaries (OPU4 inputs, residues),
pair engine (counts), status, the three clock pins together, and lanes
(updates, configuration, lane outputs). Its three register files stand R0
in one column along the east core edge with their pin edges facing west:
the ODU2 buffer at the south edge beside the pair engine, the two ODU0
buffers stacked at the north edge beside the lanes. Each stands on a
multiple of 2.16 um from the die origin, where rows and M4 tracks meet.
The registers are placed by timing. Up to run 037 the floorplan also made
the south and north halves of the core placement regions for the
registers of the tributaries and pair engine and of the lanes. The scan
swap replaces every flop by a new instance, which leaves the region, so
both halves were empty in every layout. Carried over to the scan flops,
they stopped global placement, because the placer closes a region that
holds cells to all other cells and the halves covered the core. They were
taken out in run 038.

The aspect follows from the top. With w and h the partition's core width
and height, m its margin, n = 5 copies and a 0.432 um gap between them, the
top's row is n (w + 2m + gap) plus the west column wide, and h + 2m plus
the spine high. Setting that to 3:2 with w h equal to the core area gives
a quadratic in w, which the floorplan script solves.

The starting density is 80% of the core for the partition's synthesized
cells and register files (5,039 um2). Each density from 66% to 86% was laid
out through the tree, hold repair and detailed routing on the aspect of
arrangement 3 (run 032). 80% is the highest that routes with no overflow
and no router marker and meets setup at SS and hold at FF: it is 93% full
when routed. At 82% an OPU4 input path missed setup by 3.6 ps, and at 84%
global routing overflowed and hold repair found no room. On the aspect of
arrangement 4 (a core of 44.28 x 142.02 um, 80.13%) the partition routes
with no overflow and meets setup by 5.4 ps and hold at FF by 14.5 ps in the
flow (run 038).

Crossing hold budget
--------------------

Inside a copy each line crossing sees, in the flat design, the 5% derates
on the top's two trees outside their common path (about 10 ps at FF for
the 90 to 110 ps of top tree) and the difference of their arrivals at the
copy's pins. The top matches the three clocks at the pins (see Clock
trees), which left at most 10.5 ps from ``clk`` and 5.9 ps from ``clk_d2``
on the first routed single-row top. With 8 ps for every clock and 5 ps for
the flat analysis, the partition's constraints carry 30 ps of hold
uncertainty from ``clk_d2`` to ``clk_d4`` and 35 ps from ``clk`` to
``clk_d2`` and ``clk_d4`` (run 032 gives the table). Flat timing of both
levels is the check that the budget holds.

Counts and residues leave pair engine and tributary registers near the pin
edge in their own clocks (``clk_d2`` and ``clk``), and the top's holding
registers in the spine are their crossing captures. The partition bounds
both as crossings of one ``clk`` period into those registers, so the count
path keeps its nine ``clk_d4`` cycles.

Signals across the spine
------------------------

The partitions obstruct M1 to M7, so everything between the west column,
the partitions and the east pins runs along the spine, east-west on M2, M4
and M6. We counted the nets whose pins lie on both sides of vertical cuts
through the final layout (clock nets included):

.. list-table:: Nets across vertical cuts of the final layout (run 038)
   :header-rows: 1

   * - Cut at x (um)
     - Where
     - Nets
   * - 27
     - west column's east edge
     - 395
   * - 51
     - middle of partition 0
     - 570
   * - 74
     - partitions 0 and 1
     - 697
   * - 97
     - middle of partition 1
     - 630
   * - 142
     - middle of partition 2
     - 599
   * - 188
     - middle of partition 3
     - 498
   * - 234
     - middle of partition 4
     - 382
   * - 255
     - beside the east pins
     - 398

The widest cut is the stretch under partitions 0 and 1, which both loop
engines' update buses, the status words, counts and residues of partitions
1 to 4, the configuration and the lanes of partition 0 all pass. 272 nets
join pins in the spine to pins in the west column above it.

Spine, west column and east pins
--------------------------------

- Spine. Per micrometre of height M4 gives 20.8 tracks and M6 15.6. With
  a quarter held back for detailed routing and M2 left to the spine's own
  cells, 691 nets (the widest cut of arrangement 2) need 25.3 um, so the
  spine is at least 25.92 um. Arrangement 4 gives it one more row pair
  (26.46 um), which the 3:2 core leaves over the partition (Outline). That
  count leaves out the top's M6 straps, ten pairs in the spine that take
  about 60 of its 413 M6 tracks. With them, the 697 nets of the final
  layout's widest cut need about 27.2 um by the same rule, and the pin
  ring below the core, about 78 tracks on M4 and M6 that global routing
  also uses, makes up the difference.
- West column. At least one register file (8.36 um), its 1.08 um halo and
  a tapped row of 15.12 um, which is 24.624 um, and the width that the 3:2
  core leaves (25.92 um). Over its register files only M5 and M7 are free
  for the nets that go north, at those two layers' 27 tracks a micrometre.
- East pins. The 400 lane and frequency pins stand on the east edge beside
  the spine, on M4 and M6, two tracks apart. The spine's 26.46 um give 551
  M4 and 413 M6 tracks, so 482 places. Their wires reach them along the
  spine, so the east channel of arrangement 3, which carried the wires of
  the pins above the spine north, is gone and partition 4 is flush with
  the east core edge.

Global routing leaves 60 edges of the spine one track over the held-back
capacity at the first route and 52 after repair, all with free tracks, and
detailed routing ends with no marker (run 038). They lie in the spine's
upper band under partitions 0 to 2, where the nets that end at partition
pins (status reads, updates, lane bits) and the top's repeaters crowd in,
while the band's lower part carries few wires (run 033). Up to run 037
setup repair at global route also buffered paths that met, and put 2,152
buffers into the spine without moving the worst slack: 1,591 edges were
over after repair. That repair now only sizes cells (run 038).

Pins and port buffers
---------------------

Every switching port has a buffer of its own, placed at its pin before
legalization, and repair leaves the port nets alone. The long wires from
the edges to the spine and the west column then lie behind the buffers.
Where repair had replaced a port buffer near its loads, an ODU4 input left
19 fF of wire on its port net, which the chip's timer drives slower than
the lumped pin capacitance of the Liberty view suggests, and the view check
failed at SS by up to 7.8 ps (run 035).

Outline
-------

The outline goal is a die of at most 45,150 um2, the 3:2 core at 63% of the
cells and macros of both levels at the RTL freeze (27,277 um2), with the
2.16 um pin ring. The core's height moves in row pairs (0.54 um) and its
width in the 0.432 um origin step, and the partition's outline in the same
steps, so only a few arrangements land both within 0.5 points of 63% and
under the goal. Four were laid out:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Die (um2)
     - Both levels in the core
     - Run
   * - 1: 3 x 2 grid of square partitions
     - 75,209
     - 37.58%
     - 026
   * - 2: single row, partition at 80%
     - 47,863
     - 59.54%
     - 033
   * - 3: single row, spine from the cut count, east channel without rows
     - 46,456
     - 61.39%
     - 033
   * - 4: east pins beside the spine, no east channel, spine 26.46 um
     - 44,995
     - 63.42%
     - 038

The fourth is the layout. The same die follows from the 25.92 um spine
with the partition at 79.8%, which overflowed at 1,142 edges at the first
global route against 748 for the taller spine, and met setup by 7.4 ps
against 22.0 ps (both before the regions were taken out, run 038).

Placement of the top's units
----------------------------

Partitions stand on the common grid of sites and M5 tracks (0.432 um), one
gap apart, on even rows from the core edge. They are never turned or
mirrored.

The divider, its clock gates and the reset synchronizers stand in a 16.2 x
10.8 um box at the south-west core corner, a placement region that holds
the cells that the scan swap leaves as they are.

The top's registers at each partition's pins (the last OPU4 pipeline
stage, the reset copies, and the count holding and residue registers of
the partition's two groups, 116 a partition) are placed by timing, like
every other register of the top. Up to run 037 the floorplan made regions
for them and for the units of the west column before the scan swap, which
left the regions empty in every layout. Boxes made after the swap, one a
partition under its pin groups, were tried in run 038. The placer closes a
region that holds cells to all other cells, so each box can take only a
band of the spine:

.. list-table:: Boxes for the registers at the partition pins (run 038)
   :header-rows: 1

   * - Boxes
     - Setup at SS (flow)
     - Global route edges over (first / after repair)
     - Own clock tree check
   * - none (kept)
     - +32.7 ps
     - 60 / 52
     - pass, worst skew 46.2 ps
   * - lower band, 1.08 to 7.56 um above the core edge
     - +12.1 ps
     - 62 / 75
     - not run
   * - under the pin edge
     - +29.0 ps
     - 310 / 279
     - not run
   * - middle band, 8.64 to 15.12 um
     - +14.7 ps
     - 51 / 51
     - fails, ``clk_d4`` skew 65.6 ps at SS

In the middle band the tree reached a context memory's clock pin 384 ps
after the clock port and a partition register 319 ps after it, over the
60 ps limit, so the layout keeps no boxes. Without them the OPU4 taps of
partition 3 stand about 120 um west of its pins, so the top gives that
partition's ``opu4_*`` inputs about 200 ps where the partition's budget
assumes 150 ps. The top's own timing through the partition's views and
flat timing of both levels time the real paths, and both meet (run 038).
The ODU4 front stands at the spine's west end, the loop engines'
registers about half in the west column and half in the spine, and the
frequency mux and the APB registers in the spine's west half. The west
column above the spine is about a fifth full (601 um2 of cells).

The two context memories stand MY, flush with the west core edge and
stacked, centred on the loop engines' share of the column, with their pin
edges facing east.

Pins
----

``clk`` and ``rst_n`` stand in the lowest 12 um of the west edge, beside
the clock generator, and ``odu4_*`` above them up to 36.72 um. APB pins
take the north edge over the west column, and the test ports the south
edge east of the clock generator's box. The east pins take the east edge
beside the spine, its lowest 26.46 um above the pin ring, on M4 and M6.

Power grid
----------

The top's own areas get the flat block's grid: M1 and M2 rails, M5 and M6
straps, M7 straps under the M9 straps and M8 straps. The partition's grid
is M1 and M2 rails, M5 and M6 straps and M7 straps, with M8 straps as its
supply pins, which run east-west across its short side. Its M7 straps are
offset so that one of each net stands over the register file column,
which starts 36.45 um from the partition's west edge: with the VSS current
of the ODU2 buffer drawn from one strap west of the column along the M6
straps, the partition dropped 1.68% on VSS against its 1.5% (run 034).
The top's M9 mesh runs over the whole die and lands on the partitions' M8 straps and on the
top's own M8 between them, and its straps are the top's supply pins. The
chip grid feeds each M9 strap every 21.6 um. Of the 3% static drop per rail
the top takes 1.5%, from its feed points to the partition pins, and each
partition 1.5%, from its pins to its cells. Run 042 gives both levels'
drops on the final layout: 0.76% and 0.61% of the top, 1.06% and 1.17% of
the partition.

Clock trees
-----------

The top builds its trees from the three clock gates in ``clock_gen`` to its
own registers and to the clock pins of the five partitions, whose views
carry the partition's own matched insertion on each clock pin. Both levels
use the same LVT buffers (BUFx4 to BUFx16f), so that the two parts of every
tree track across corners; the trees run on M6 and M7. The trunk, which
runs up to 100 um between branch points toward the east partitions, takes
only BUFx12f and BUFx16f, and the sink clusters take the whole set. With
BUFx8 in the trunk, sized on the placement's wire estimate, the routed
trunk stages came out up to 25% more loaded, and ``clk`` reached 387.9 ps
at SS (run 042). The register files leave the tree while it is built and
hang on a buffer of their own at the nearest leaf of their domain.

The tree builder balances each clock on its own, so the three clocks can
reach a partition at different times. After the tree the CTS stage reads
the mean arrival of each line clock at the five copies' pins and adds a
BUFx12f (about 16 ps, the fastest buffer of the set) at the gate output of
each clock that is more than 15 ps early, one a round. A buffer there
delays the top's own registers of that clock with the partitions, so each
domain's skew stays. The tolerance comes from the partition's hold budget:
its constraints carry up to 10.5 ps of ``clk`` ahead of ``clk_d2`` at the
pins at FF, about 16 ps at SS, on every crossing. ``clk`` comes out earliest,
since ``clk_d2`` and ``clk_d4`` start behind the divider.

On the final layout the estimate after the tree had ``clk`` 27.2 ps ahead
of ``clk_d2``, and one buffer brought it 11.9 ps ahead. The last ``clk``
register is 361.7 ps from the clock port at SS, under the 380 ps cap, and
the loop hold ECO on that layout leaves it at 365.0 ps (run 042). With a
tolerance of 10 ps a second buffer had taken ``clk`` 3.3 ps past
``clk_d2``, its last register to 378.7 ps, and the ECO to 381.6 ps. Flat
timing, which times the crossings inside the copies with the top's real
arrivals, has 14.2 ps of hold slack at FF on the final layout.

The tree's root for ``pclk`` stands by the APB registers in the spine, 58
um from the ``pclk`` pin on the north edge (131 um on arrangement 3). The
pin gets a BUFx16f of its own after the tree is built, so the port net is a
stub, as for every other port (Pins and port buffers).

Scan
----

The top has 16 chains. Each partition has four: chain 0 on clk, chain 1 on
clk_d2, and chains 2 and 3 on clk_d4. The top stitches every partition
chain into one of its own on the tree that feeds that chain's clock pin, so
no chain changes tree and no lockup latch is needed.

.. list-table:: Chains by port
   :header-rows: 1

   * - Ports
     - Tree
     - Stages
   * - 0, 1
     - clk
     - the partitions' clk chains and the top's clk flops
   * - 2 to 6
     - clk_d2
     - one partition's clk_d2 chain each, with the clk_d2 reset copies
   * - 7 to 14
     - clk_d4
     - the ten clk_d4 chains of the partitions and the top's clk_d4 flops
   * - 15
     - pclk
     - the APB registers

Each chain starts with its top flop nearest its scan input and ends with
its top flop nearest its scan output, never a synchronizer's first stage.

Loop hold ECO
-------------

Release 2.2 adds loop hold to this layout as an ECO (runs 040 and 042).
The stage ``flow/desync_odu4/eco_hold.tcl`` opens the top's final database,
locks every cell in it and adds the netlist patch. Pins, pin order,
outline, the partitions and every start cell stay where they are, and
only the patch's cells, the buffers that it needs and its nets are placed,
repaired and routed.

- Placement. A new cell's target is the mean place of the cells on its
  nets (nets of more than 24 pins left out), over 20 rounds, clamped to
  the spine's west half below y = 18.9 um or to the west column. The spine
  there was 57 to 78% full in run 040, so each cell then takes the nearest 5.4 um bin
  that stays below 60% density, or below 85% within 12 um of its target,
  which keeps a cone together. Legalization moves new cells only.
- Clocks. The 80 ``clk_d4`` shadow flops hang on the nearest leaves of the
  ``clk_d4`` tree that have fewer than 24 sinks, the largest fanout that
  the tree builder gave a leaf. The 163 ``pclk`` flops get a new branch
  buffer (BUFx16f) from the net that feeds the ``apb_regs`` leaves, with
  eight leaves (BUFx12f, at most 22 flops each), so they sit as deep in
  the tree as the other ``pclk`` flops.
- Scan. The new flops are scan flops from the start. They take the scan
  enable from 16 new leaf buffers fed from the enable tree's second level,
  and join chain 15 (``pclk``) and the ``clk_d4`` chain with a flop nearest
  them (chain 12 on the layout of run 042), ahead of that flop, in a path
  that ends beside it.
- Repair. Only the change is repaired: the start's cells and untouched
  nets are held. The first round runs on the placement's estimate with
  the 20% slew margin, then setup and hold repair; the second runs on the
  global route's estimate for the touched nets within that margin.
- Routing. Every touched net loses its wires and is routed again by the
  incremental global route and the detailed router on the start's
  routing. A net that the router leaves with a wiring fault is routed
  again.
