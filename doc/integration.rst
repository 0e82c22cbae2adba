Integration notes
=================

The chip carries four instances of ``desync``, one per line port. Each is a
flat hard block with one supply domain, a line clock pin at its south-west
corner, the ODU4 input on its west edge, the lanes and frequency words on
its east edge, APB on its north edge and the test ports on its south edge.
What the ports carry and how the resets behave are in the interface
document. The block is built from the units that it shares with the
derivative ``desync_odu4`` (RTL freeze of run 027), and its layout was
rebuilt on them. Measured figures name the run that gave them, and the next
sign-off replaces them. Figures of ``desync`` come from run 042, the whole
sign-off of the layout with the pair engine's frame lock mend.

Capacity at six groups
----------------------

The block is built with ``GROUPS`` = 6. Each instance therefore demaps six
of the ten ODU2 of its ODU4 (ODU2 0 to 5, in tributary slots 1 to 6, 11 to
16 and so on up to 71 to 76) into 48 ODU0 on six lanes. ODU2 6 to 9 (slots
7 to 10 of every ten) are not extracted, and their data and justification
bytes are ignored. Four instances carry 24 of the 40 ODU2 of the line side
(192 ODU0). The chip must either leave ODU2 6 to 9 of every line port
unused or demap them elsewhere.

Software sees the same size. PARAM reads 6, the enable bits of channels 48
to 79 read zero, and the per-group and per-channel registers of groups 6 to
9 and channels 48 to 79 refuse every access with ``pslverr``, as the
specification states (Registers).

Outline and placement
---------------------

=============  ======================================================
Outline (die)  201.312 x 133.920 um, 26,960 um2
Core           196.992 x 129.600 um, 2.16 um inside every edge
Signal layers  M1 to M7, blocked over the whole outline
Supply layers  M8 straps (blocked), M9 straps (supply pins)
Orientation    R0, the only one checked (the abstract has no symmetry)
=============  ======================================================

The outline was fixed at the first RTL freeze from that netlist's cells and
macros and is the size in ``views/desync.lef``. The rebuilt layout keeps
it. Sign-off measured the die at 26,960 um2 and the placement at 76.8% of
the core with taps in run 042.

=============  =========================================  =====  =============
Edge           Ports                                      Layer  Faces
=============  =========================================  =====  =============
west, corner   ``clk`` (9.9 um up), ``rst_n`` (10.4 um)   M4     line PLL
west           ``odu4_*`` (82 pins)                       M4     OTU4 framer
east           ``lane_*``, ``freq_*`` (256 pins)          M4     client mapper
north          ``pclk``, ``presetn``, APB (83 pins)       M5     APB fabric
south          ``test_mode``, ``scan_*`` (34 pins)        M5     scan access
=============  =========================================  =====  =============

Pins keep 2.16 um off the corners. East and west pins keep off the
stretches of edge where a register file backs onto the core edge, and the
north and south pins are spread over the whole edge.

Two instances can't abut on any edge. Every edge carries pins that the chip
must reach from outside the outline, and no chip signal can cross an
instance below M8. The chip leaves a routing channel on all four sides of
every instance, sized for the pins of the edge it serves. The block
needs no further halo for its own cells, whose rows already stand 2.16 um
inside the outline.

The west edge faces the instance's own OTU4 framer, because the ODU4
inputs get only 250 ps outside the block. The line PLL, or the end of its
clock distribution, goes at the south-west corner, where the block's clock
generator and all three line trees start. The client mapper stands across
a channel from the east edge. A column of four instances, north to south,
keeps every west edge toward the framers and every east edge toward the
mappers, and each channel between two instances carries the APB of the
lower one and the scan ports of the upper one.

Port budgets
------------

Budgets count from the clock edge as it arrives at the block's registers
(the mean register arrival), which the Liberty views carry as their clock
tree paths. Inputs are driven by ``BUFx4``, and ``clk`` and ``pclk`` by
``BUFx8``. The east outputs see 10 fF and the other outputs 5 fF.

=======================  ===========  ==========================  =============
Ports                    Clock        Outside, mode ``func``      Mode ``shift``
=======================  ===========  ==========================  =============
``odu4_*``, ``rst_n``    ``clk``      0 to 250 ps after the edge  0 to 3,000 ps
``lane_*``, ``freq_*``   ``vclk_d4``  1,280 ps, 0 ps hold         3,000 ps, 0 ps
APB inputs, ``presetn``  ``pclk``     0 to 5.5 ns after the edge  0 to 3 ns
APB outputs              ``pclk``     5.5 ns, 0 ps hold           3 ns, 0 ps
``scan_*[14:0]``         ``clk``      0 to 213 ps each way        0 to 3,000 ps
``scan_*[15]``           ``pclk``     0 to 3,000 ps each way      0 to 3,000 ps
``test_mode``            static       held at 0                   held at 1
``scan_en``              static       held at 0                   held at 1
=======================  ===========  ==========================  =============

For an output the figure is the time that the receiver needs before the
next edge. In mode ``shift`` the east outputs are timed against ``clk`` at
100 MHz. ``test_mode`` and ``scan_en`` are set by case analysis and never
timed, so they must settle before the clocks run in the new mode.

The mean register arrival after the clock pin, from the sign-off timing of
run 042, in ps:

==========  ====  ====  ====
Clock       SS    TT    FF
==========  ====  ====  ====
``clk``     249   185   149
``clk_d4``  248   183   147
``pclk``    102   75    61
==========  ====  ====  ====

Resets
------

The divider phase and the client mapper's phase both rest on the ``clk``
edge that first samples ``rst_n`` high (edge ``A`` in the interface
document). The chip must give each instance and its client mapper the same
release edge inside the window below, so that both sample it high at the
same edge ``A``. Assertion of either reset is asynchronous and needs no
timing.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - Item
     - ``rst_n``
     - ``presetn``
   * - Launch
     - a ``clk`` flop on the chip
     - a ``pclk`` flop on the chip
   * - Arrival at the pin after the edge at the block's registers
     - 0 to 250 ps (0 to 3,000 ps in mode ``shift``)
     - 0 to 5.5 ns (0 to 3 ns in mode ``shift``)
   * - Liberty arcs (recovery and removal)
     - ``setup_rising``, ``hold_rising`` against ``clk``
     - the same against ``pclk``
   * - Inside the block
     - recovery and removal at the reset synchronizer for any arrival in
       the window, checked by block sign-off
     - the same
   * - Slack (run 042)
     - removal +19.2 ps at FF, recovery +276.5 ps at SS
     - removal +47.4 ps at SS, +13.1 ps at FF
   * - Low pulse, at least
     - 32 ``clk`` cycles
     - 4 ``pclk`` cycles
   * - Other side
     - the client mapper samples the release at edge ``A``
     - the APB master leaves reset at edge ``P`` of the interface document
       or later

Hold repair buffers the ``rst_n`` and ``presetn`` paths inside the block,
so that removal is met for a release at 0 ps. The chip times its side of both releases as it times the
ODU4 and APB inputs.

Client mapper clock phase
-------------------------

The east outputs are timed against ``vclk_d4``, which carries the phase of
our ``clk_d4`` at our registers. ``clk_d4`` rises at the ``clk`` edges
``A+7+4n``, as the specification states (Divider phase). The client mapper
meets that phase when

- its copy of the reset release is launched at the same ``clk`` edge as
  ours and is sampled by the mapper at edge ``A`` as well, and
- its clk/4 first rises a number of ``clk`` edges after its sampling edge
  that is 3 modulo 4 (3, 7, 11 and so on), so that it rises at the edges
  ``A+7+4n`` as ``clk_d4`` does.

A mapper one ``clk`` period early keeps only 571 ps of its 1,280 ps, and
one period late it takes the next word. Static timing takes the phase as
given and can't find a wrong one, so the chip checks it in simulation, as
our divider phase test does for our own dividers.

Hold margin at the ports
------------------------

The budgets allow 0 ps of hold outside the block. The slack below is what
the chip may add on top, for example as skew between its launch clock and
our register arrival, or as hold time of the client mapper. The figures
are the layout's port by port, as the view check of run 042 times them
with the sign-off settings, and the Liberty views agree with them within
the check's 5 ps in all 24 port groups.

======================  =================================  =======  =======
Ports                   Check                              FF (ps)  SS (ps)
======================  =================================  =======  =======
``odu4_*``              hold at the input registers        +11.7    +41.4
``rst_n``               removal at the reset synchronizer  +19.2    +49.2
APB inputs              hold at the APB registers          +25.9    +65.5
``presetn``             removal at the reset synchronizer  +13.1    +47.4
``scan_in``             hold at the first flop of a chain  +8.3     +44.1
``lane_*``, ``freq_*``  hold against ``vclk_d4``           +50.9    +112.3
APB outputs             hold against ``pclk``              +79.7    +170.8
``scan_out``            hold against ``clk``               +71.7    +153.8
======================  =================================  =======  =======

The ``scan_in`` path at FF is also the worst hold path of the whole block.

Scan
----

The block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 hold the line flops and shift on ``clk``, and chain 15
holds the ``pclk`` flops. In mode ``shift`` the chip holds ``test_mode``
and ``scan_en`` high and runs ``clk`` and ``pclk`` at 100 MHz. All three
clock gates then pass every ``clk`` pulse, so the dividers are bypassed.

==================  ========================  ===============
Ports ``n``         Tree                      Flops per chain
==================  ========================  ===============
0, 1                ``clk_d2``                1,453
2, 4, 5, 10, 12     ``clk_d2``                1,454
6, 8, 11, 14        ``clk_d4``                1,454
3, 7, 9             ``clk_d4``                1,455
13                  ``clk`` behind its gate   1,380
15                  ``pclk``                  222
==================  ========================  ===============

The table is the chain list of the layout of run 042, 21,959 flops on
``scan_in[n]`` to ``scan_out[n]``. Chain 15 is short because the status
snapshot banks now run on ``clk_d4`` and sit in the line chains. Chains are
stitched by location, so the tree behind each port can change with the
layout while the lengths stay.
The chain list of the final layout (``scan_chains.txt`` in the build
folder) gives every stage from ``scan_in`` to ``scan_out``. Each scan flop
shifts through its inverting output, so the pattern generator takes each
chain's inversion from that list. The longest chain fills in 1,455 shifts
(14.6 us). The scan shift test ran 1,711 shifts through all 16 chains with
no wrong bit on the layout of run 042.

The four reset synchronizer flops and the ten divider registers on the
ungated ``clk`` root are in no chain. After shift the chip therefore
applies both resets, each at its full length, before the block is used
again. The divider phase test passed after scan shift on the synthesized
and the final netlist of run 042.

Supplies and IR drop
--------------------

The block has one domain, ``VDD`` and ``VSS``, with no switches and no
level shifters. Its supply pins are the M9 straps, 1.6 um wide, which run
from y = 2.151 to 131.769 um. The two nets alternate with 3.8 um between
neighbouring straps, and each net repeats every 10.8 um.

=================  ===================  ===================
Item               ``VDD``              ``VSS``
=================  ===================  ===================
M9 straps          18                   19
Strap centres (x)  8.56 to 192.16 um    3.16 to 197.56 um
Feed points        108                  114
=================  ===================  ===================

The drop is computed with the supply entering only at feed points every
21.6 um along each M9 strap, at y = 12.951, 34.551, 56.151, 77.751, 99.351
and 120.951 um (the power sources of the sign-off configuration). The
chip's grid must land on every strap at these points or more densely,
since fewer landings give more drop than the figures below.

One instance at SS (0.63 V, 100 C) on the workload run, run 042:

===========================  ============  ==============  ==============
Quantity                     Limit         ``VDD``         ``VSS``
===========================  ============  ==============  ==============
Static IR drop in the block  3%, 18.9 mV   1.21%, 7.63 mV  1.00%, 6.30 mV
Power                                      78.0 mW
Of which the register files                55.6 mW
===========================  ============  ==============  ==============

The specification's limit at this level is 3% per rail, and the chip's own
drop up to the feed points adds to the block's. If the chip holds the sum
to the same 3%, its grid may drop 11.3 mV on ``VDD`` and 12.6 mV on
``VSS`` at the feed points of each instance. Four instances take 312 mW at
SS. The worst points are the pin edges of two ODU2 buffers in the north
row.

The register files have a typical-only view, to which 2.5 mW is added for
each of the 11, and the activity comes from a run without cell delays.
Power and IR drop are therefore estimates.

Hand-off views
--------------

``make views`` builds every view from the final layout, and ``make
views-update`` copies the abstract and the Liberty views to ``views/``.
Sign-off fails when the committed views differ from the ones it builds.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents and use
   * - ``views/desync.lef``
     - Abstract for chip placement and routing: 457 signal pins, the M9
       supply pins, obstructions on M1 to M7 over the whole outline and on
       the M8 straps as drawn.
   * - ``views/desync_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model in mode ``func`` at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C): setup and hold arcs of every input,
       clock-to-output arcs, and the clock tree paths of ``clk`` and
       ``pclk``.
   * - ``desync.v``, ``desync_func.sdc``, ``desync_shift.sdc`` in the
       build folder ``views``
     - Netlist of the final layout and the constraints of both modes,
       resolved to its registers, for flat timing of the chip.
   * - ``desync.spef``, ``desync.gds`` in the build folder ``final``
     - Parasitics of the final layout, and its layout. The register files
       are empty cells in it, because the kit's register file has no layout
       of its own.

The timing model keeps the block's OCV derates (0.95 and 1.05, and 0.90
and 1.10 on the register files) inside its setup and hold arcs, where no
derate of the chip reaches them. Its clock-to-output arcs and clock tree
paths are written without derates, so the chip derates those delay arcs
with its own OCV, as it does its own cells. ``make view-check`` times the
slow and fast views with the port budgets and holds each port group's
worst setup and hold within 5 ps of the routed layout.

Every path that touches a register file rests on the register file's
typical-only view, with twice the block's derate. Those paths in the
Liberty views and the netlist timing are estimates, as are power and IR
drop.

Derivative ``desync_odu4``
--------------------------

``desync_odu4`` takes the whole ODU4 of one line port, all ten ODU2, and
sends its 80 ODU0 on ten lanes. It is a top with five hardened copies of
the partition ``odu2_pair``, and the chip places it as one hard block in
place of ``desync``. Its ports, port budgets in both modes and register map
are those of ``desync`` at ten groups (``lane_data[319:0]``,
``lane_chan[29:0]``, ``lane_valid[9:0]``), so PARAM reads 10 and no
register of groups 0 to 9 or channels 0 to 79 refuses an access. Resets,
their lengths and order, and the client mapper's clock phase are as for
``desync`` above, with the same release window and ``clk_d4`` rising at the
edges ``A+7+4n``. The OPU4 pipeline along the spine takes four ``clk``
cycles for every partition, so every ODU0 word reaches its lane, and every
count its loop engine, one ``clk_d4`` cycle later than in ``desync`` at ten
groups, as the interface document states (Derivative ``desync_odu4``).

The figures below come from the final layout of run 042, on the fourth
arrangement of run 038. The outline is derived in the
physical plan of ``desync_odu4`` (Outline).

=============  ======================================================
Outline (die)  258.768 x 173.880 um, 44,995 um2
Core           254.448 x 169.560 um, 2.16 um inside every edge
Partitions     five of 45.360 x 143.100 um, all R0, in one row at the north edge
Supply pins    M9 straps of the top's mesh
=============  ======================================================

=============  =========================================  =======  ===============================
Edge           Ports                                      Layer    Span
=============  =========================================  =======  ===============================
west, corner   ``clk`` (11.0 um up), ``rst_n`` (11.3 um)  M4, M6   line PLL
west           ``odu4_*`` (82 pins)                       M4, M6   14.2 to 29.6 um up
east           ``lane_*``, ``freq_*`` (400 pins)          M4, M6   6.5 to 28.6 um up, beside the spine
north          ``pclk``, ``presetn``, APB (83 pins)       M5       2.2 to 28.0 um, the west column
south          ``test_mode``, ``scan_*`` (34 pins)        M5       18.4 to 256.5 um
=============  =========================================  =======  ===============================

Every switching port has a buffer of its own placed at its pin, so the
chip drives a stub and its buffer: up to 8.0 fF on an input in the slow
view, 4.2 fF on ``clk`` and 2.4 fF on ``pclk``, whose pin has a BUFx16f
of its own (run 042).

The pins face the same neighbours as those of ``desync``. The chip's
``clk`` tree must balance to the block's insertion, counted from the
``clk`` pin to the registers of both levels on the flat netlist:

============  ==================  ==================
Clock         SS (ps)             FF (ps)
============  ==================  ==================
``clk``       332.1 to 361.7      199.7 to 221.1
``clk_d2``    328.8 to 352.2      199.6 to 216.0
``clk_d4``    311.0 to 348.8      187.4 to 223.1
``pclk``      184.6 to 189.2      119.3 to 121.7
============  ==================  ==================

The 3% static drop per rail is shared as 1.5% for the top, from its feed
points to the partitions' pins, and 1.5% for each partition. The chip grid
must feed every M9 strap of the top every 21.6 um, as the sign-off
configuration lists (184 points on ``VDD``, 192 on ``VSS``). The drops of
the two levels add. All figures are at SS on the workload run, and rest on
the register file's typical view.

=========================================  =====  ===========  ===============  ===============
Level                                      Run    Power        ``VDD``          ``VSS``
=========================================  =====  ===========  ===============  ===============
Top, own cells and register files          042    14.0 mW      0.76%, 4.82 mV   0.61%, 3.85 mV
``odu2_pair``, each copy                   042    22.5 mW      1.06%, 6.66 mV   1.17%, 7.39 mV
Both levels                                042    126.6 mW
=========================================  =====  ===========  ===============  ===============

Taken as if the worst points of both levels coincided, one instance drops
11.5 mV on ``VDD`` and 11.2 mV on ``VSS`` (1.82% and 1.78%), which leaves
the chip 7.4 mV and 7.7 mV of the 3% at the feed points. The top's own
power counts its own cells and register files; sign-off adds each copy's
power from the partition's own run for both levels.

The top has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
each on one tree, stitched through the partitions' own chains:

=========  ==========  =====================================
Ports      Tree        Stages, both levels
=========  ==========  =====================================
0, 1       ``clk``     1,367 each
2 to 6     ``clk_d2``  3,392 each (one partition's chain each)
7 to 14    ``clk_d4``  2,996, 1,440, 1,436, 2,105, 1,929, 3,044, 1,752 and 1,437
15         ``pclk``    287
=========  ==========  =====================================

The views of the top are ``views/desync_odu4.lef`` and
``views/desync_odu4_SS.lib``, ``_TT.lib`` and ``_FF.lib``, written from the
final layout with the partition's views of the same corner. The build
folder ``views`` holds the top's netlist, parasitics and the constraints of
both modes, with the partition's netlist and parasitics beside them for a
flat run that reads them under each of the five copies.

What stays open for the derivative:

- The top's registers at the partitions' pins are placed by timing. In
  run 038 the OPU4 taps of partition 3 stood about 120 um west of its
  pins, so the top gives that partition's ``opu4_*`` inputs more than the
  150 ps that the partition's budget assumes. The top's own timing through
  the views and flat timing of both levels time the real paths and meet
  (run 042, design review row D13).
- The views read the scan inputs of the divided-clock chains (2 to 14)
  with less hold slack than the layout has: ``scan_in[12]`` 19.5 ps in the
  fast view against 25.8 ps in the layout. Sign-off's timer credits these
  inputs with the derate spread of the clock path from the ``clk`` pin to
  their clock gate, which the budget's reference register shares with the
  capturing flop, and a view cannot carry that credit, so it errs on the
  safe side. The view check therefore fails the scan group at FF, 5.3 ps
  apart where it allows 5 ps (run 042). The chip sees less hold margin on
  these inputs than the block has.
- Global routing of the spine leaves 56 edges one track over the capacity
  that the flow holds back at the first route and 50 after repair, all
  with free tracks, which detailed routing closes with no marker (run 042).

Release 2.2 of ``desync_odu4``
------------------------------

Release 2.2 adds loop hold to ``desync_odu4``, with which software holds
the loop of each ODU0 during a protection switch (specification, Loop
hold). It is made as a functional ECO on the routed layout of
``desync_odu4``. No cell of that layout moves, and the new cells go into
free sites in the top. ``desync`` has no loop hold. The ECO's layout and
figures below are those of run 042, which signed it off; release 2.2 is
named when a release run signs off all four configurations at one commit.

What changes for the chip:

- Registers. LOOP_HOLD0 to LOOP_HOLD2 at ``0x300``, ``0x304`` and
  ``0x308`` hold one bit per channel, and PARAM bit 8 reads 1 (PARAM reads
  ``0x10A``). Software checks bit 8 before it uses the three words, since
  ``desync`` and earlier releases refuse them with ``pslverr``.
- Views. ``views/desync_odu4_hold/`` holds the abstract and the Liberty
  views of release 2.2 under the same cell name ``desync_odu4``, so the
  chip reads either these or the views of ``views/``, never both.
- Timing at the ports. The budgets above hold, and the chip times the
  ports from the new views. The figures that follow from the ECO's layout
  replace those above (run 042):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Release 2.2
   * - Insertion at SS, flat (own clock tree check)
     - ``clk`` 365.0 ps, ``clk_d2`` 353.9 ps, ``clk_d4`` 354.9 ps,
       ``pclk`` 221.9 ps (without the ECO: 361.7, 352.2, 348.8 and 189.2
       ps)
   * - Mean insertion at FF, the top's own timer
     - ``clk`` 218.2 ps, ``clk_d4`` 208.4 ps, ``pclk`` 129.6 ps (without
       the ECO: 216.6, 205.5 and 121.7 ps)
   * - Stages of the chains that take the new flops
     - chain 15 (``pclk``) 450 flops, chain 12 (``clk_d4``) 3,124 stages
       with the partition chains (without the ECO: 287 and 3,044)
   * - Power of the top alone, workload run at SS, estimate
     - 14.1 mW (without the ECO: 14.0 mW)

What stays as without the ECO:

- the outline, the ports, the pins, their order, layers and places, and
  the supply pins and feed points;
- the port budgets in both modes, the resets with their release window,
  and the client mapper's clock phase;
- the 16 scan chains on the same ports;
- the partition ``odu2_pair``, whose netlist, layout, views and GDS are
  those of ``desync_odu4``.
