Physical plan of desync_odu4
============================

The top of the derivative holds five hardened copies of ``odu2_pair`` in
one row, upright (R0) and in index order from west to east, flush with the
north core edge. Their pin edges face a spine along the south core edge,
which carries every signal between the top's logic, the partitions and the
east pins. The top's own logic stands in a west column, and a narrow east
channel carries the lane and frequency pins. The layout scripts of the top
are in ``flow/desync_odu4/``, those of the partition in ``flow/odu2_pair/``,
and both find every object by query.

::

                 north: pclk, presetn, APB
   +--------+--------+--------+--------+--------+--------+---+
   | apb    |        |        |        |        |        |   |
   | loop   | odu2   | odu2   | odu2   | odu2   | odu2   | e |
   | engines| pair 0 | pair 1 | pair 2 | pair 3 | pair 4 | a |
   | C0 C1  |        |        |        |        |        | s |
   | fmux   |   R0, pin edges south                      | t |
   | ODU4   |== spine: OPU4 pipeline, holding and reset registers ==|  east: lane_*, freq_*
   | clock  |== updates, configuration, status, lanes ==============|
   +--------+----------------------------------------------------+
   clk, rst_n at the south-west corner; west: odu4_* beside the spine;
   south: test ports

The final layout (run 033, arrangement 3) has a die of 263.088 x 176.580 um
(46,456 um2) with a core of 258.768 x 172.260 um: a west column of 25.92 um,
five partitions of 44.496 x 146.340 um at a pitch of 44.928 um, an east
channel of 8.64 um and a spine of 25.92 um.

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
The tributaries and the pair engine keep their registers in the south 54%
of the core and the lanes theirs in the north part.

The aspect follows from the top. With w and h the partition's core width
and height, m its margin, n = 5 copies and a 0.432 um gap between them, the
top's row is n (w + 2m + gap) plus the west column and the east channel
wide, and h + 2m plus the spine high. Setting that to 3:2 with w h equal to
the core area gives a quadratic in w, which the floorplan script solves.

The starting density is 80% of the core for the partition's synthesized
cells and register files (5,039 um2). Each density from 66% to 86% was laid
out through the tree, hold repair and detailed routing (run 032). 80% is
the highest that routes with no overflow and no router marker and meets
setup at SS and hold at FF: it is 93% full when routed. At 82% an OPU4
input path missed setup by 3.6 ps, and at 84% global routing overflowed
and hold repair found no room.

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
through the routed top:

.. list-table:: Nets across vertical cuts of the final layout
   :header-rows: 1

   * - Cut at x (um)
     - Where
     - Nets
   * - 26
     - west column's east edge
     - 420
   * - 50
     - middle of partition 0
     - 615
   * - 72
     - partitions 0 and 1
     - 661
   * - 93
     - middle of partition 1
     - 697
   * - 137
     - middle of partition 2
     - 591
   * - 181
     - middle of partition 3
     - 497
   * - 245
     - east channel
     - 403

The widest cut is not the west end but the stretch under partitions 0 and
1, which both loop engines' update buses, the status words, counts and
residues of partitions 1 to 4, the configuration and the lanes of
partition 0 all pass. 388 nets leave the spine's west end northward in the
west column, to the loop engines and the APB registers.

Spine, west column and east channel
-----------------------------------

- Spine. Per micrometre of height M4 gives 20.8 tracks and M6 15.6. With
  a quarter held back for detailed routing and M2 left to the spine's own
  cells, 691 nets (the widest cut of the second arrangement) need 25.3 um,
  so the spine is at least 25.92 um. Global routing still leaves edges one
  track over the held-back capacity in the spine, all with free tracks,
  which detailed routing closes with no marker. A taller spine did not
  remove them (run 033). With the port buffers at their pins the first
  route had 20 such edges and the route after repair 24; with the faster
  match buffer of the final layout, hold repair cost setup on the OPU4
  pipeline, the repair's last pass added 2,152 buffers and the count after
  repair is 1,591 (run 035).
- West column. At least one register file (8.36 um), its 1.08 um halo and
  a tapped row of 15.12 um, which is 24.624 um, and the width that the 3:2
  core leaves (25.92 um). Over its register files only M5 and M7 are free
  for the 388 north-going nets, which need about 14 um of the column at
  those two layers' 27 tracks a micrometre.
- East channel. The 400 east pins stand on M4 in the lowest 60 um of the
  east edge. About 250 of them lie above the spine, and their wires turn
  north in the channel on M3, M5 and M7, which give 48 tracks a micrometre
  with a quarter held back, so 8.64 um serves. Above the spine the top
  keeps rows in the west column alone, so the channel has no row piece
  without a tap and its port buffers stand in the spine.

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
2.16 um pin ring. Three arrangements were laid out (run 033):

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Die (um2)
     - Both levels in the core
   * - 3 x 2 grid of square partitions
     - 75,209
     - 37.58%
   * - single row, partition at 80%
     - 47,863
     - 59.54%
   * - single row, spine from the cut count, east channel without rows
     - 46,456
     - 61.39%

The third is the layout, 2.9% over the goal. Reaching the goal would take
the partition at about 84%, where it does not route. The floorplan check
accepts the miss only while the pending list gives its figure.

Placement of the top's units
----------------------------

Partitions stand on the common grid of sites and M5 tracks (0.432 um), one
gap apart, on even rows from the core edge. They are never turned or
mirrored.

.. list-table:: Placement regions
   :header-rows: 1

   * - Region
     - Box
     - Cells
   * - ``clock_gen``
     - 16.2 x 10.8 um at the south-west core corner
     - ``u_clock_gen.*``
   * - ``odu4_front``
     - west column, from the clock generator's box to 36.72 um
     - ``u_odu4_front.*``
   * - ``loop_engines``
     - west column, between the front and the APB registers
     - ``u_loop_engine_*``, ``u_freq_mux.*``
   * - ``apb_regs``
     - west column, at the north edge
     - ``u_apb_regs.*``
   * - ``boundary_P``
     - the spine under partition P, less the 1.08 um halo
     - the top's registers at partition P's pins

The two context memories stand MY, flush with the west core edge and
stacked, centred on the loop engines' stretch, with their pin edges facing
east.

Pins
----

``clk`` and ``rst_n`` stand in the lowest 12 um of the west edge, beside
the clock generator, and ``odu4_*`` above them up to the front's top. APB
pins take the north edge over the west column, and the test ports the
south edge east of the clock generator's box. The east pins take the lowest
60 um of the east edge.

Power grid
----------

The top's own areas get the flat block's grid: M1 and M2 rails, M5 and M6
straps, M7 straps under the M9 straps and M8 straps. The partition's grid
is M1 and M2 rails, M5 and M6 straps and M7 straps, with M8 straps as its
supply pins, which run east-west across its short side. Its M7 straps are
offset so that one of each net stands over the register file column: with
the VSS current of the ODU2 buffer drawn from one strap west of the column
along the M6 straps, the partition dropped 1.68% on VSS against its 1.5%
(run 034). The top's M9 mesh
runs over the whole die and lands on the partitions' M8 straps and on the
top's own M8 between them, and its straps are the top's supply pins. The
chip grid feeds each M9 strap every 21.6 um. Of the 3% static drop per rail
the top takes 1.5%, from its feed points to the partition pins, and each
partition 1.5%, from its pins to its cells. The release run 037 gives
both levels' drops on the final layout.

Clock trees
-----------

The top builds its trees from the three clock gates in ``clock_gen`` to its
own registers and to the clock pins of the five partitions, whose views
carry the partition's own matched insertion on each clock pin. Both levels
use the same LVT buffers (BUFx4 to BUFx16f), so that the two parts of every
tree track across corners; the trees run on M6 and M7. The register files
leave the tree while it is built and hang on a buffer of their own at the
nearest leaf of their domain.

The tree builder balances each clock on its own, so the three clocks can
reach a partition at different times: the first tree brought ``clk_d2`` 14
to 19 ps after the other two at every copy. After the tree the CTS stage
reads the mean arrival of each line clock at the five copies' pins and adds
a BUFx12f at the gate output of each clock that is more than 10 ps early, one
a round. A buffer there delays the top's own registers of that clock with
the partitions, so each domain's skew stays. BUFx12f is the fastest buffer
of the set (about 16 ps), so one step lands within the tolerance. On the
final layout the estimate after the tree had ``clk`` 19.9 ps early, and one
buffer on its gate's output brought it 4.1 ps ahead of ``clk_d2``. With a
BUFx4 (22.6 ps) the same step took ``clk`` past ``clk_d2`` and its last
register to 380.9 ps at SS, over the 380 ps cap; with the BUFx12f it is
367.2 ps (run 035).

The tree's root for ``pclk`` stands by the APB registers in the spine, 131
um from the ``pclk`` pin on the north edge. The pin gets a BUFx16f of its
own after the tree is built, so the port net is a stub, as for every other
port (Pins and port buffers).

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
