Physical plan
=============

The block is one flat level, ``desync``, on ASAP7 with the 7.5-track cells.
Data enters on the west edge and leaves on the east edge, and the macros
stand in two rows along the north and south core edges, so the band between
them carries the west-east data flow. The layout stages, their scripts and
their settings are in ``flow/``. Sizes below are those of the current
netlist (``GROUPS`` = 6, 11 macros). The scripts find every object by
query, so the same rules hold from 4 to 10 groups.

.. image:: layout_placed.png

Outline and core
----------------

We size the core from the netlist of the RTL freeze (commit 98d3abc), so
that its cells and macros fill 63% of it, with a 3:2 core whose long side
runs east-west. The outline then stays fixed through later RTL changes.

- Cells 12,996 um2 and macros 11 x 8.36 x 33.6 = 3,090 um2 give
  16,086 um2, so the core needs 25,534 um2.
- The height is sqrt(25,534 / 1.5) = 130.5 um, rounded to 129.6 um, a
  multiple of 2.16 um. That step is the least common multiple of the row
  height (0.27 um) and the M4 track pitch (0.048 um). With it the top row
  ends on a row boundary and a macro flush with the top edge has its M4 pins
  on tracks.
- The width is 25,534 / 129.6 = 197.02 um, rounded to whole sites
  (196.992 um, 3,648 sites). Utilization is then 63.01%.
- The die adds 2.16 um on each side for the pins: 201.312 x 133.920 um,
  or 26,960 um2.

The saturated NCO sum and the register crossing fix added 769 um2 of cells
after the freeze. That netlist (13,765 um2 of cells) starts at 66.0% in the
same outline.

At the planned 10 groups (about 15,000 um2 of cells and 17 macros) the same
rules give a core of about 217 x 145 um.

Macro rows
----------

The register files are placed upright only (R0 or MY), because their pins
are M4 stripes along the west edge of the unturned macro. Each row runs west
to east as ODU2 buffers, context memory, ODU0 buffers, with the extra macro
of an odd kind in the north row. The row is cut into facing pairs, MY then
R0, so that both pin edges of a pair face one channel, and the backs of
neighbouring pairs abut. A macro left over at the east end of a row is MY
and keeps its channel on the east side. Each row is one block, placed so that
its context memory is centred on the core, and shifted only if it would
leave the core.

- A macro takes 156 sites (8.424 um), its width of 8.36 um and the 18 nm
  spacing of M1 to M3 rounded up to whole sites. Backs of neighbours
  therefore stand 64 nm apart. With the slot rounded up from the width
  alone (155 sites) they stood 10 nm apart, and the router marked the
  obstructions of every abutting pair on M1, M2 and M3.
- A channel takes 371 sites, so facing pin edges stand 20.098 um apart.
- Rows are kept 1.08 um clear of every macro edge. The row pieces in a
  channel are then 20.098 - 2 x 1.08 = 17.9 um long, which is above the
  14 um below which the tap step places no tap.
- A pair is 36.88 um wide and a lone macro with its channel 28.46 um. At 10
  groups the north row holds four pairs and a lone macro (176.0 um), which
  fits the 217 um core.

.. list-table:: Macro placement at 6 groups
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
     - y (um)
   * - ``g_pair[0].u_pair_engine.u_buffer.u_macro``
     - MY
     - 59.670
     - 98.160
   * - ``g_pair[1].u_pair_engine.u_buffer.u_macro``
     - R0
     - 88.128
     - 98.160
   * - ``u_loop_engine_0.u_context.u_macro``
     - MY
     - 96.552
     - 98.160
   * - ``g_lane[0].u_lane.u_buffer.u_macro``
     - R0
     - 125.010
     - 98.160
   * - ``g_lane[1].u_lane.u_buffer.u_macro``
     - MY
     - 133.434
     - 98.160
   * - ``g_lane[2].u_lane.u_buffer.u_macro``
     - R0
     - 161.892
     - 98.160
   * - ``g_pair[2].u_pair_engine.u_buffer.u_macro``
     - MY
     - 68.094
     - 2.160
   * - ``u_loop_engine_1.u_context.u_macro``
     - R0
     - 96.552
     - 2.160
   * - ``g_lane[3].u_lane.u_buffer.u_macro``
     - MY
     - 104.976
     - 2.160
   * - ``g_lane[4].u_lane.u_buffer.u_macro``
     - R0
     - 133.434
     - 2.160
   * - ``g_lane[5].u_lane.u_buffer.u_macro``
     - MY
     - 141.858
     - 2.160

A macro joins its kind by its instance path (``*pair_engine*``,
``*loop_engine*``, ``*lane*``), and the first number in the path orders it
within the kind. A macro that matches no kind stops the floorplan.

Where a pair joins two kinds (``g_pair[1]`` with the context memory, for
example) the two units share one channel, and each keeps its own macro
registers at its own pin edge.

Clock generator
---------------

``clock_gen`` is held in a 16.2 x 10.8 um region at the south-west core
corner, beside the ``clk`` pin, so that the three line trees start there.
Without it placement drew the divider 80 um east along the south edge. The
region holds the cells that the scan swap leaves as they are: the
divider's counter and enables, the release counter, the clock gates and
the reset synchronizer, 15 of the 26 cells that the floorplan gives it.
The swap replaces every other flop by a new instance outside any region,
so the 11 scanned flops of ``clock_gen`` (the domain reset registers and
their copies) are placed by timing. This was found in run 038 and
left as it is, because carrying the region over would move cells of the
signed-off layout.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west, within 12 um of the south-west corner
     - ``clk``, ``rst_n``
     - M4
   * - west
     - ``odu4_*``
     - M4
   * - east
     - ``lane_*``, ``freq_*``
     - M4
   * - north
     - ``pclk``, ``presetn``, APB
     - M5
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5

Pins keep 2.16 um off the die corners. East and west pins keep off the
stretch of edge where a macro backs onto the core edge, since the macro
blocks M4 there. Within its edge each pin is placed for least wire to its
cells.

Taps and keep-outs
------------------

Tap cells (``TAPCELL_ASAP7_75t_R``, also used as end caps) stand every
50 um along a row, shifted by 25 um from one row to the next. Neighbouring
rows share a well, so each well sees a tap every 25 um, and every cell lies
within the kit's 30 um of a tap along both of its wells. The 1.08 um row clearance
around each macro is the macro halo, and no cell may stand in it.

Signal and clock routing is held to M2 to M7, and M8 and M9 carry only the
supply mesh. The grid's M7 straps take about 7% of the M7 tracks.

Power grid
----------

M1 and M2 rails follow the rows, M5 and M6 carry straps, and a mesh on M8
and M9 feeds them through narrow M7 straps. The M9 straps are the block's
supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Gap VDD-VSS (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - along rows
     - 0.018
     - 0.27
     - 0.54
     -
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.300
   * - M5 over macros
     - vertical
     - 0.12
     - 0.96
     - 2.16
     - 0.300
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - vertical
     - 0.544
     - 4.856
     - 10.8
     - 1.0
   * - M8
     - horizontal
     - 1.6
     - 1.1
     - 5.4
     - 1.4
   * - M9 (pins)
     - vertical
     - 1.6
     - 3.8
     - 10.8
     - 1.0

- Offsets are measured from the core edge to the centre of the first
  strap.
- M6 and M8 both run east-west, so an M7 strap under each M9 strap joins
  them. The kit allows M7 at most 0.64 um wide and never an even multiple
  of its 32 nm minimum, hence 0.544 um (17 x 32 nm). Stacked vias from M6
  straight to M9 left M7 pads as wide as the M9 strap (1.58 um) and broke
  that rule.
- M8 carries no signals, so its straps stand at the M6 pitch. At 10.8 um
  the feed from M9 ran up to 5.4 um along the M7 straps, and the estimated
  drop at the worst macro read 6.4 mV, against 5.6 mV at 5.4 um.
- Vias from M6 to M7 use a cut pitch of 0.078 um. The default array sets
  the cuts 34 nm apart, against the kit's 45 nm. Vias from M8 to M9 use
  0.114 um.
- The macros' supply pins are M4 bars across their width. At the core pitch
  only one or two M5 straps of a net cross a macro, so each macro gets its
  own M5 straps at 2.16 um, joined to its M4 bars and to M6.

Feed points
~~~~~~~~~~~

The chip's grid lands on each M9 strap of the block every 21.6 um, so each
net is fed on a lattice of 10.8 x 21.6 um. The power grid stage writes these
points (``feed_VDD.csv``, ``feed_VSS.csv``) for the drop analysis, and
``scripts/feed_points.py`` copies them into the power sources of
``signoff/desync.toml`` (108 on ``VDD`` and 114 on ``VSS``). ``make
feed-points`` fails when the two differ, for example after the outline has
moved. The block is never fed along the whole length of its straps, which
would hide the drop.

We chose the pitch from a drop estimate on the placed design
(``flow/ir_estimate.tcl``): vectorless power at an input activity of 0.2,
2.5 mW added to each macro's Liberty figure, 44.6 mW in all, before the
clock tree. The figure is the worst VDD drop outside the clock generator
corner.

.. list-table::
   :header-rows: 1

   * - Feed pitch (um)
     - Worst drop (mV)
     - Share of 0.63 V
   * - 10.8
     - 5.2
     - 0.8%
   * - 21.6
     - 5.6
     - 0.9%
   * - 43.2
     - 7.3
     - 1.2%
   * - 86.4
     - 10.8
     - 1.7%

The worst points are macros. Before the macro straps were added the worst
macro read 12.4 mV at the 21.6 um pitch. The clock generator corner reads
12.2 mV (1.9%) in this estimate, because before the tree the three clock
gates drive every clock pin alone. These figures rest on the macro's
typical-only view and on vectorless activity, so they are estimates.

Sign-off measures the drop on the final layout with the workload's activity
(77.7 mW). In run 008 it read 7.59 mV (1.20%) on ``VDD`` and 6.28 mV
(1.00%) on ``VSS``, worst at the pin edges of two ODU2 buffers in the north
row. With the tree built, the clock generator corner is no longer the worst
point.

Scan
----

After the floorplan every plain flop becomes a scan flop of the same drive
and flavour (``DFFHQNx*`` to ``SDFHx*``), keeping its name and nets, with
``SE`` on ``scan_en``. These stay plain:

- the four asynchronous-reset flops of the two reset synchronizers, since no
  ASAP7 scan flop has an asynchronous reset;
- the ten divider and enable registers on the ungated ``clk`` root, which
  belong to the clock network.

After global placement the flops are stitched into 16 chains by location.

- A flop's tree is the clock gate or port that its clock pin reaches
  through buffers and inverters. Every chain keeps to one tree, so no
  lockup latch is needed.
- ``pclk`` flops form one chain of their own on ``scan_in[15]`` and
  ``scan_out[15]``, as the constraints expect. The line trees share the
  other 15 chains by flop count, at least one a tree.
- Each chain takes a vertical stripe of its tree's flops, runs north along
  the stripe's west half and back south along its east half, so both ends
  lie near the south edge. Line chains take ports 0 to 14 in west to east
  order.
- A first stage of a synchronizer is a flop that samples a flop of the
  other clock group (``pclk`` against the line clocks) through buffers at
  most, or whose name matches ``*meta*``. It may sit inside a chain but
  never at its end, since the last flop drives ``scan_out``.
- ``SDFHx*`` has only ``QN``, so the shifted value inverts at every flop.
- ``scan_out`` was tied low in the RTL. Stitching connects the port to the
  last flop and removes the tie's buffer.
- Repair buffers that placement put on ``scan_en`` are removed, and the
  net is rebuilt as a tree by location. The two lower levels are clusters
  of at most 32 loads, each with a ``BUFx4f`` at its centre (1,024 and then
  32 buffers at 21,934 flops). Above them ``BUFx12f`` drive clusters of at
  most four (8, 2 and then 1 buffer), and one more ``BUFx12f`` at the port
  drives the top. Every flop is therefore six buffers from the port, and no
  net of the tree spans the die. The first tree stopped at the 32 buffers,
  which the port drove across the die with 0.94 ns of slew at SS. The tree
  is marked so that repair keeps it.

.. list-table:: Chains at 6 groups
   :header-rows: 1

   * - Ports
     - Tree
     - Flops per chain
   * - 0, 1, 2, 4, 10, 11, 14
     - ``clk_d2``
     - 1,452 to 1,453
   * - 3, 5, 6, 7, 8, 9, 12
     - ``clk_d4``
     - 1,280 to 1,281
   * - 13
     - ``clk`` behind its gate
     - 1,371
   * - 15
     - ``pclk``
     - 1,431

The chain list ``build/desync/scan_chains.txt`` is written from the
database after stitching and again after detailed placement, by tracing
each chain from its ``scan_in`` port. It gives, for each chain, its ports,
tree and length, then each stage from ``scan_in`` to ``scan_out`` with the
number of inverters ahead of it, not counting the ``QN`` of the flop before.
The scan shift simulation reads it.

Placement
---------

Placement times mode ``func`` at SS with its constraints, 5% derates on
cells and nets (10% on the macros, which have a typical view only), the
constraints' uncertainty and ideal clocks. Global placement is timing
driven at a target density of 0.72. Detailed placement first puts a
``BUFx2`` on every input and output port that reaches logic (435 at 6
groups). ``test_mode`` is held by case analysis in both modes, which the
port buffering step passes over, so it gets its buffer by hand, and
``scan_en`` has the top of its tree. Placement then repairs slew and load,
repairs setup without rebuilding logic (so the netlist stays close to
synthesis for the equivalence proof), legalizes and improves the placement.
SLVT cells are held back from repair because of their share limit.

Each stage saves its own database under ``build/desync``: ``floorplan``,
``pdn``, ``scan_swap``, ``global_place``, ``scan_stitch`` and ``place``,
with a netlist after each stage that changes it, and ``place/desync.def``
for the early sign-off run.

.. list-table:: Placed results (``make place``, 8 threads, 25 s)
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Worst setup slack (ps)
     - Total negative slack (ps)
   * - ``clk``
     - 709
     - 63.6
     - 0
   * - ``clk_d2``
     - 1,418
     - 308.3
     - 0
   * - ``clk_d4``
     - 2,836
     - 264.2
     - 0
   * - ``vclk_d4``
     - 2,836
     - 1,190.6
     - 0
   * - ``pclk``
     - 10,000
     - 2,503.2
     - 0

- Utilization: 63.00% at the floorplan, 71.1% placed (71.6% with taps).
  The scan flops, the scan enable tree, the port buffers and repair added
  2,077 um2.
- Global placement ended at an overflow of 0.100. The routability check
  found the design routable, with its tightest gcell at 133% of easy
  capacity and no part of the die over 100%.
- The early sign-off run on ``place/desync.def`` passed lock, placement
  (taps), exceptions, constrained and sdc.

The thinnest paths are all in the ODU4 stage on ``clk``, in the part that
is now ``odu4_tributary``: the saturating
error counters of each group (``crc_count``, 63.6 ps) and the GMP
accumulator (``accumulator``, 69.4 ps). They have
to keep their margin through the clock tree and extraction, so they are
the first for the RTL to shorten, by registering the count enable ahead of
the increment, if routed timing falls short.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds the placed design and the flow's
settings to this plan. It reads the floorplan and placed DEF, the chain
list, ``flow/config.tcl`` and the locked limits, and fails on:

- an outline whose utilization by the cells and macros of the RTL freeze
  lies more than 0.5 points off 63%, macros whose area differs from the
  freeze's, or a placed utilization above 75%, which leaves room for the
  tree, hold buffers and repair;
- a macro that is not R0 or MY, not fixed, not flush with the north or
  south core edge, off the manufacturing or site grid, or out of kind order;
- a pin channel under 20 um, a pin edge facing a macro's back, or backs of
  neighbouring pairs that stand other than the slot's rounding apart
  (64 nm);
- a cell in a macro halo, or farther than 30 um from a tap along one of its
  wells;
- a pin that is unplaced, on the wrong edge or layer, or ``clk`` and
  ``rst_n`` more than 12 um up the west edge;
- a routing layer setting, pin or signal wire above the top layer of the
  limits (M7);
- a chain that breaks or forks, mixes clock trees, mixes ``pclk`` and line
  flops, or ends on a synchronizer first stage, a scan flop in no chain, a
  chain list that differs from the layout, and a ``scan_en`` net with more
  than 32 loads or a scan flop that it misses.

It traces clocks and chains from the DEF's connections alone. Its
``--self-test`` spoils copies of its inputs (one macro turned by 90
degrees, ``clk`` moved to the east edge, the taps removed, signal layers up
to M8, a macro slot planned without the back spacing) and passes only if
the real design passes and every spoiled copy fails.

Routed layout check
-------------------

The routing and finish stages each write ``summary.tsv`` beside their
database, one item a line under the names that sign-off uses:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Passes at
   * - ``routing``
     - ``rules`` or ``rules/RULE/LAYER`` (router markers)
     - 0
   * - ``routing``
     - ``wiring`` (faults of the wiring check)
     - 0
   * - ``routing``
     - ``unrouted`` (signal nets without wire)
     - 0
   * - ``slack``
     - ``setup/func/SS``, ``hold/func/SS``, ``hold/func/FF`` (ps)
     - 0 or more

``make flow-check`` (``scripts/check_flow_summary.py``) fails on an item
that misses unless a row of ``signoff/pending`` lists it, for example
``desync:routing:rules/Metal*``. CI runs it on every landing after the
final stage.

Derivative floorplan
--------------------

``desync_odu4`` is laid out in two levels. The partition ``odu2_pair`` is
hardened first as one abstract, and the top places five copies of it in
one row, upright and in index order, over a spine along the south core
edge, with the top's own logic in a west column and in the spine and the
east pins beside the spine. The physical plan of ``desync_odu4`` gives the
floorplan of both levels: the partition's tall outline, its register file
column and pin edge, its starting density and crossing hold budget, the cut
counts that size the spine and the west column, the outline against its
goal, the trees and the scan chains.

The partition's grid has M1 and M2 rails, M5 and M6 straps, and M8 straps
as its supply pins. The top's M9 mesh runs over the whole die, lands on the
partitions' M8 straps and on the top's own M8 between them, and is fed at
the pitch of the chip's grid. The static IR limit of 3% per rail is shared
between the levels, since their drops add: 1.5% for the top, from its feed
points to the partition pins, and 1.5% for each partition, from its pins
to its cells.

The partition's port budgets follow from the boundary registers. The OPU4
inputs come from the last pipeline stage placed at the partition's pins,
so they are short ``clk`` paths. Residues and counts are captured by top
registers at the pins, each crossing into ``clk_d4`` timed in one ``clk``
period. Loop updates, configuration, the status strobe and the lanes are
``clk_d4`` paths, and the status read is held data bounded as the other
``pclk`` crossings. Flat timing of both levels shows any budget that is
set wrong.
