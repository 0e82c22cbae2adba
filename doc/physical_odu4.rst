Physical plan of desync_odu4
============================

The top of the derivative holds five hardened copies of ``odu2_pair`` in
two rows, three flipped (MX) along the north edge and two upright along the
south edge, with the two loop engines and their context memories between the
two southern copies. Every partition faces the spine between the rows with
its pin edge. The west column holds ``clock_gen``, the ODU4 front and
``apb_regs``, and a channel along the east edge carries the lane and
frequency pins. The layout scripts of the top are in ``flow/desync_odu4/``
and find every object by query.

::

             north: pclk, presetn, APB
   +-------+------------+------------+------------+-------+
   | apb   | odu2_pair 0| odu2_pair 1| odu2_pair 2| east  |
   |       | MX         | MX         | MX         | chan- |
   | ODU4  |==== spine: OPU4 pipeline, holding and  | nel   |  east: lane_*, freq_*
   | front |==== update registers, status, lanes ===|       |
   |       | odu2_pair 3| loop 0, 1  | odu2_pair 4|       |
   | clock | R0         | C0 C1 fmux | R0         |       |
   +-------+------------+------------+------------+-------+
   clk, rst_n at the south-west corner; south: test ports under the loop column

Signals across the cuts
-----------------------

The top owns the west column, the spine, the loop engines' column and the
east channel. The partitions obstruct M1 to M7, so every signal between the
west column, the loop engines, the partitions and the east pins runs along
the spine. We count the signals that cross four cuts: the west column's
edge (W), the spine at the east edge of the first column of partitions
(S1) and of the second (S2), and the east channel's edge (E). Buses that
the top shares among partitions (the OPU4 bytes of the pipeline, the loop
engines' update buses, the lane settings) cross once, and their per-copy
registers stand at each partition's pins.

.. list-table:: Signals across each cut
   :header-rows: 1

   * - Group
     - W
     - S1
     - S2
     - E
   * - OPU4 bytes, 8 per ODU2
     - 80
     - 48
     - 32
     - 0
   * - OPU4 strobes of each pair (present, index, JC select)
     - 30
     - 18
     - 12
     - 0
   * - OPU4 decoded JC and positions, shared
     - 19
     - 19
     - 19
     - 0
   * - ODU4 residue ``r4``
     - 12
     - 12
     - 0
     - 0
   * - Configuration (channel enables, loop and lane settings)
     - 120
     - 120
     - 49
     - 0
   * - Status read (strobe, bank, address, 32 data bits a partition)
     - 168
     - 104
     - 72
     - 0
   * - Counts and residues, holding registers to the loop engines (21 a group)
     - 0
     - 84
     - 84
     - 0
   * - Loop updates, 40 bits an engine
     - 0
     - 80
     - 80
     - 0
   * - Lanes, 72 bits a partition
     - 0
     - 144
     - 216
     - 360
   * - Frequency words
     - 0
     - 0
     - 40
     - 40
   * - Resets, clock trunks, scan chains and enable
     - 42
     - 42
     - 42
     - 0
   * - Total
     - 471
     - 671
     - 646
     - 400

The loop engines need every channel enable and the loop settings, so all
configuration crosses S1. Beyond the loop engines only the enables and
lane settings of partitions 2 and 4 go on. The status count assumes the
five 32-bit read words are selected in ``apb_regs``; selecting them along
the spine would take 128 signals off W and S1.

Spine and channels
------------------

The spine carries its signals east-west on M2, M4 and M6, since M1, M3, M5
and M7 run north-south. Per micrometre of spine height these give 25.9 M2
tracks (seven a row), 20.8 M4 tracks and 15.6 M6 tracks. We count half of
M2 as taken by the spine's own cells, 15% of M6 by the supply straps, and
keep back the quarter of every layer that global routing holds in reserve.
That leaves 35.2 usable tracks per micrometre.

- The widest cut, S1, needs 671 / 35.2 = 19.1 um. The spine is at least
  21.6 um high (ten steps of 2.16 um), which gives 760 usable tracks.
- The east pins stand on M4 at the east edge. At two tracks apart they need
  38.4 um of edge, and pin placement puts them around the spine's east end,
  so that the lanes leave the spine straight to them. Spread over the whole
  edge, 200 of them would run north or south in the channel on M3, M5 and
  M7, which offer about 35 usable tracks per micrometre of width.
- The east channel is therefore sized by the tap rule rather than by its
  tracks: rows shorter than 14 um beside a partition get no tap cell, and
  the 400 output port buffers need them. With the 1.08 um partition halo the
  channel is at least 15.12 um wide.
- The west column is at least 16.2 um wide, the width of the clock
  generator's box, and wider where its units need it at half density.

Outline
-------

The core is a 3:2 rectangle, long side east-west, sized so that the cells
and macros of both levels fill 63% of it: five partitions by their
synthesized cell area and three register files each, and the top's own
cells and two register files. The floorplan checks that the partitions,
the spine, the west column and the east channel fit, and grows the core at
3:2 where they do not.

The first synthesis with the partition's views gives 1,607 um2 of the
top's own cells (10,949 cells), and the partition's square build 4,196 um2
of cells, so the contents of both levels are 27,363 um2 and a core at 63%
would be 270.1 x 180.0 um. The partition's outline is 97.794 x 99.360 um,
so two rows and the spine need 220.32 um of height, and the north row with
the west column and the least east channel needs 327.0 um of width. The
core grows to 330.480 x 220.320 um (die 334.800 x 224.640 um), where the
contents fill 37.6%, and the east channel is 19.3 um wide. Counted by the
partitions' outlines, as the placer counts them, the top is placed at
70.5%.

The rule cannot be met with this arrangement. The loop engines' column
costs a whole partition slot in the south row, and the spine and the two
side strips come on top, so at 63% of the contents each partition would
have to be about 89% full. The floorplan check accepts the miss only while
the pending list gives its figure, and the run record gives the figures.

Placement of the top's units
----------------------------

Partitions stand on the common grid of sites and M5 tracks (0.432 um) and
on even rows, flush with the north and south core edges, with 0.432 um
between neighbours. Their height must be an even number of rows, so that a
flipped copy starts on a row of the orientation that its own first row has.
They are never turned by 90 degrees.

.. list-table:: Placement regions
   :header-rows: 1

   * - Region
     - Box
     - Cells
   * - ``clock_gen``
     - 16.2 x 10.8 um at the south-west core corner
     - ``u_clock_gen.*``
   * - ``odu4_front``
     - west column, centred on the spine
     - ``u_odu4_front.*``
   * - ``apb_regs``
     - west column, at the north edge
     - ``u_apb_regs.*``
   * - ``loop_engines``
     - south row, middle column
     - ``u_loop_engine_*``, ``u_freq_mux.*``
   * - ``boundary_P``
     - the spine half beside partition P's pin edge
     - the top's registers at partition P's pins
   
The context memories stand as a facing pair (MY then R0) flush with the
south core edge, centred in the loop engines' column, with one 20 um pin
channel between them.

Pins
----

West pins keep to the west column, north pins to the west column's top
edge and south pins to the loop engines' column, the only stretches of
those edges that the top owns. East pins take the whole east edge.

Power grid
----------

The top's own areas get the flat block's grid: M1 and M2 rails, M5 and M6
straps, M7 straps under the M9 straps and M8 straps, with the same widths
and pitches. The M9 mesh runs over the whole die and lands on the
partitions' M8 supply straps and on the top's own M8 between them, and its
straps are the top's supply pins. The chip grid feeds each M9 strap every
21.6 um. Of the 3% static drop per rail the top takes 1.5%, from its feed
points to the partition pins.

Clock trees
-----------

The top builds its trees from the three clock gates in ``clock_gen`` to its
own registers and to the clock pins of the five partitions. The partition's
views carry its own insertion on each clock pin (124 to 147 ps at SS), and
the tree builder balances the top's registers against the registers behind
those pins. The register files leave the tree while it is built and hang on
a buffer of their own at the nearest leaf of their domain.

- With the flat block's LVT buffers on M5 the partitions' clock pins were
  reached after about 250 ps and the top's clk registers after 397 ps at
  SS, over the 380 ps cap. The top's trees therefore use SLVT buffers up to
  BUFx24 and run on M6 and M7, which have about 0.6 of M5's resistance. In
  the final layout the partitions' pins are reached after 191 to 244 ps and
  the top's registers after 320 ps (clk) and 319 ps (clk_d4) on average at
  SS, at most 332 ps.
- The trunk is shared by the top's registers and the partitions, so the
  SLVT cells only shift both sides together. The branches into a partition
  are LVT inside it and SLVT above it. On the flat netlist the worst
  launch-to-capture skew of any crossing is 30 ps at SS and 27 ps at FF.
- clk_d2 and clk_d4 reach a partition from two clock gates, so the 5%
  derates act on about 150 ps of tree outside their common path. That
  costs the partition's own clk_d2 to clk_d4 crossings about 20 ps of hold
  in flat timing, which the partition must hold in reserve.

Scan
----

The top has 16 chains. Each partition has four: chain 0 on clk (356 flops),
chain 1 on clk_d2 (3,389), and chains 2 and 3 on clk_d4 (1,436 each). The
top stitches every partition chain into one of its own on the tree that
feeds that chain's clock pin, so no chain changes tree and no lockup latch
is needed.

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
In mode func each chain's ports are timed against its own tree's clock with
30% of that clock's period, because a chain that ends in a partition's
clk_d2 chain missed 30% of the clk period by 39 ps.
