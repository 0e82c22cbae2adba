Top desync_odu4: single row of partitions, three arrangements on the outline
============================================================================

The first layout of the derivative (runs 024, 026 and 029) placed five
square partitions in a 3 x 2 grid and came out at 37.58% of both levels'
cells and macros, against 63% and an outline goal of 45,150 um2 of die. This
run lays the top out on the plan's single row: five partitions upright (R0)
in index order, flush with the north core edge, over a spine along the south
core edge, the top's own logic in a west column and the east pins in an east
channel. Each arrangement was built from synthesis to the final layout::

  make DESIGN=desync_odu4 final gds views THREADS=8   # 3 to 6 minutes with the partition
  make DESIGN=desync_odu4 picture

Floorplan
---------

- West column, south to north: ``clock_gen`` in its 16.2 x 10.8 um box at
  the corner, the ODU4 front up to 36.72 um beside the ``odu4_*`` pins, the
  loop engines and ``freq_mux`` with the two context memories (MY, flush
  with the west core edge, pin edges east), and ``apb_regs`` under the APB
  pins. Each unit's stretch follows its cell area.
- The top's boundary registers of each partition (OPU4 pipeline tap,
  count and residue holding registers, reset copies) are held in the spine
  under that partition.
- The core height is taken in steps of two rows, so each partition starts
  on an even row, and the core is the 3:2 rectangle that holds the row.

Clock trees
-----------

The trees now use the partition's LVT buffer set (BUFx4 to BUFx16f), where
the first layout used SLVT up to BUFx24. The builder balances each clock on
its own, and the first LVT tree brought ``clk_d2`` to every partition
14 to 19 ps after ``clk`` and ``clk_d4`` (FF). The CTS stage now measures the
mean arrival of the three line clocks at the partitions' pins and adds a
BUFx4 at the gate output of any clock more than 10 ps early. On the
layout of this run none was needed (the estimate at the tree put the three
within 9.1 ps at SS), and the routed late arrivals of the three lie within
7.2 ps of each other at every copy (FF, copy 4 the widest). The rebuilds of
run 034 added one on ``clk``.

Arrangements
------------

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Partition die (um), start
     - West / spine / east (um)
     - Die (um), area
     - Both levels in the core
     - Global route, edges over the held-back capacity (first route / after repair)
     - Router markers
     - Setup SS / hold FF, flow (ps)
   * - 1: 3 x 2 grid (runs 024, 026)
     - 97.794 x 99.360, 66%
     - 16.4 / 21.6 / 19.3
     - 334.800 x 224.640, 75,209 um2
     - 37.58%
     - 15 edges
     - 0
     - +57.5 / +13.4
   * - 2: single row at the partition's best density
     - 43.362 x 150.120, 80%
     - 27.648 / 24.840 / 15.390
     - 266.976 x 179.280, 47,863 um2
     - 59.54%
     - 106 / 80
     - 0
     - +36.3 / +20.9
   * - 3: spine from the cut count, east channel without rows
     - 44.496 x 146.340, 80%
     - 25.920 / 25.920 / 8.640
     - 263.088 x 176.580, 46,456 um2
     - 61.39%
     - 309 / 115
     - 0
     - +37.3 / +19.9

Arrangement 2 took the west column as a register file, its halo and a 15.12
um tapped row (24.624 um), the spine at its 21.6 um minimum and the east
channel at 15.12 um for taps beside the partitions. The 3:2 rounding gave
the spine 24.84 um and the west column the rest. Its reports showed two
things. Global routing overflowed in the spine, 1 track over the held-back
capacity on M2, M4 and M6, between partitions 0 and 2. The east channel's
rows above the spine held only port buffers and taps.

Arrangement 3 changed, from those reports:

- Spine. We counted the nets that cross vertical cuts of the spine on the
  routed layout of arrangement 2: 420 at the west column's edge and up to
  691 between partitions 0 and 1 (697 on arrangement 3), the widest cut,
  not the west end, since both update buses, the status words and the
  counts of partitions 1 to 4 and the lanes of partition 0 all pass there.
  Over M4 and M6 with a quarter held back (27.3 tracks a um) that needs
  25.3 um, so the least spine is 25.92 um.
- East channel. Above the spine the top keeps rows in the west column
  alone: 546 rows are cut back at the floorplan. The channel then carries
  only the wires that turn north to the east pins (400 pins in the lowest
  60 um of the east edge, about 250 of them above the spine, on M3, M5 and
  M7), so 8.64 um serves and no row piece there goes without a tap.
- The partition's aspect is solved again for these widths, and its die
  width is a whole number of 0.432 um steps, so the copies stand one gap
  (0.432 um) apart.

The die came out 2.9% over the goal. The partition at 82% would give about
1.5% more, but it missed setup by 3.6 ps (run 032).

Global routing overflow
-----------------------

Every arrangement leaves edges over the held-back capacity in the spine
(each has free tracks, and detailed routing ends with no marker). The
overflow lies in the upper spine just under the partitions' pin edges,
around the cut between partitions 0 and 2. We tried, each on arrangement
3's outline:

.. list-table::
   :header-rows: 1

   * - Change
     - Die (um2)
     - Edges over (first route / after repair)
     - Result
   * - none (arrangement 3)
     - 46,456
     - 309 / 115
     - 
   * - hold margin of the top 15 ps in place of 25 (hold buffers 2,491 to 949)
     - 46,456
     - 213 / 97
     - the hold buffers in the spine are not the cause
   * - partition pins over the whole south edge, ODU2 buffer lifted
     - 46,456
     - 371 / 208
     - worse, taken back
   * - spine 29.16 um
     - 47,267
     - 51 / 44
     - 
   * - spine 31.32 um
     - 47,863
     - 871 / 304
     - worse than 29.16 um
   * - spine 29.16 um and 15% held back in place of 25%
     - 47,267
     - 12 / 15
     - 
   * - spine 25.92 um and 15% held back
     - 46,456
     - 57 / 40
     - 

   * - boundary registers held to the lower half of the spine
     - 46,456
     - 369 / 191
     - worse, taken back

The overflow does not fall steadily with the spine's height, so the spine's
through capacity is not its whole cause. The routed wires show where the
demand is. Across the cut at x = 90 um (under partition 1) the spine
carries 1 to 22 horizontal wires a micrometre of height in its lowest 8 um
and 30 to 45 in its top 8 um, against 64 tracks a micrometre on M2, M4 and
M6. Of the 295 nets that cross that cut in the top 8 um, 52 are status read
bits, 30 update bits and 23 lane bits, all of which end at partition pins
on the spine's north edge, and 112 are repeater or gate nets of the top.
Global routing keeps such nets next to the pin edge rather than send them
down the spine and back, so the upper band fills while the lower band stays
nearly empty, and holding the top's registers low only added wires. The
status words would leave the band if they were selected along the spine,
which is a change to the top's RTL that we have not made. We keep
arrangement 3 and list the global route overflow as open.

Results
-------

Arrangement 3 is carried through sign-off (run 034). The floorplan check
holds both levels to the new arrangement and its self-test fails on each
spoiled input (a partition turned or mirrored, two partitions swapped, a
partition at the east core edge, a register file off its column's edge or
turned inside the partition, taps removed, clk on the east edge)::

  placed design as built: passes (as expected)
  two partitions out of index order: fails (as expected)
  a register file 1 um off its column's core edge: fails (as expected)
  a partition at the east core edge: fails (as expected)

Open
----

- The outline goal (45,150 um2) is missed by 2.9%, and the starting
  utilization of both levels is 61.39% against 63%. Both stand in
  ``signoff/pending``.
- Global routing leaves 115 edges of the spine one track over the capacity
  that the flow holds back for detailed routing.
