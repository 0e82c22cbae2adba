Partition odu2_pair: crossing hold budget and square outline
============================================================

Run 021 of the top (``desync_odu4``) laid out five copies of the partition
of run 020 and timed both levels flat. Hold failed by 17.8 ps at FF on
614 endpoints, every one a lane register ``g_lane[*].u_lane.in_word`` on
the ``clk_d2`` to ``clk_d4`` crossing of the ODU0 words, which the
partition passed alone. The top's outline also came out at 84,167 um2,
33.4% of the cells and macros of both levels, because the partition was
taller than wide. This run changes the partition's constraints and
outline and rebuilds it. Commands::

  make DESIGN=odu2_pair final gds views picture THREADS=4
  make DESIGN=odu2_pair views-update
  make DESIGN=odu2_pair floorplan-check flow-check equiv crossing-skew clock-tree scan-shift
  signoff run signoff/odu2_pair.toml --early build/odu2_pair/place/odu2_pair.def --out build/so_early_pair3
  signoff run signoff/odu2_pair.toml -j 4 --out build/so_pair3

Cause
-----

Inside the partition each tree starts at its own pin, so a crossing has no
common clock path and sees only the partition's own skew and derates. In
the top, ``clk_d2`` and ``clk_d4`` leave ``clock_gen`` through two clock
gates at the south-west corner, and about 150 ps of tree at FF lies
outside their common path. The worst flat path::

  clkbuf_leaf_1__03559_/Y  115.2   (top clk_d2 tree, launch)
  g_pair[0].u_odu2_pair/clkbuf_0_clk_d2/Y   139.1
  clkbuf_leaf_0__03558_/Y  153.5   (top clk_d4 tree, capture)
  g_pair[0].u_odu2_pair/clkbuf_0_clk_d4/Y   174.5
  -2.3   clock reconvergence pessimism
  -17.8  slack (VIOLATED)  ...u_pair_engine.odu0_word[12] -> ...g_lane[0].u_lane.in_word[12]

The capture pin comes 35.4 ps after the launch pin, less 2.3 ps of common
path, so the path has 33 ps less hold in the top than alone. Of these,
14 ps are the 5% derates on the top's part of the two trees and 19 ps the
nominal skew of the two pins.

Fix
---

- Constraints. The partition gives each crossing the hold that the top's
  tree costs, as inter-clock hold uncertainty: 43 ps from ``clk_d2`` to
  ``clk_d4`` (the 33 ps above, 2 ps of margin and the 8 ps of every clock)
  and 28 ps from ``clk`` to ``clk_d2`` and ``clk_d4`` (8 ps and about
  20 ps, the derates on the whole tree outside the common path, where the
  top's skew of run 021 happens to help hold). No path runs back into ``clk``. The locked limits ask for at
  least 8 ps, and setup uncertainty is unchanged.
- Outline. The core is square at 66% of the synthesized cells and
  macros, with the same pin edge, macro row and even row count. The top's
  height is two partitions and the 21.6 um spine, and its width three
  partitions, the 16.4 um west column and the east channel, so a square
  partition lets both set a 3:2 core with little slack. 66% routed with no
  overflow after global routing and no router marker, so no step back was
  needed.

Results
-------

Hold on the crossings is the worst path of each pair at FF in mode func,
with the final parasitics, under each build's own constraints and, for
the new build, with the inter-clock uncertainty put back to 8 ps (the
margin that the top can spend).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - This run
   * - Die (um)
     - 88.020 x 105.840
     - 97.794 x 99.360
   * - Core (um), rows
     - 83.700 x 101.520, 376
     - 93.474 x 95.040, 352
   * - Utilization at first synthesis / of the netlist
     - 69.0% / 59.3%
     - 66.0% / 56.7%
   * - Utilization of the final layout
     - 69%
     - 66%
   * - Setup SS, final (ps)
     - +16.0
     - +15.8
   * - Hold FF, final (ps)
     - +13.1
     - +14.3
   * - Hold FF ``clk`` to ``clk_d2`` (ps)
     - +22.4
     - +17.7 (+37.7 at 8 ps)
   * - Hold FF ``clk`` to ``clk_d4`` (ps)
     - +26.9
     - +19.4 (+39.4 at 8 ps)
   * - Hold FF ``clk_d2`` to ``clk_d4`` (ps)
     - +17.1
     - +14.6 (+49.6 at 8 ps)
   * - Sign-off setup SS, func (ps)
     - +20.0
     - +22.5
   * - Sign-off hold FF, func and shift (ps)
     - +12.5, +10.9
     - +14.2, +11.4
   * - Hold buffers
     - 792
     - 1,413
   * - Router markers, overflow
     - 0, 0
     - 0, 0

The ``clk_d2`` to ``clk_d4`` crossing now keeps 49.6 ps against the plain
8 ps, where it kept 17.1 ps, so with the top's trees of run 021 the flat
ODU0 words should pass by about 15 ps at FF. That is an estimate until
the top is rebuilt on these views. The worst crossing path is now the
status snapshot (``bank[0][170]``), not the lanes.

The partition's own checks pass::

  floorplan utilization 56.72% (cells 4196 um2, macros 843 um2, core 8884 um2)
  placed utilization 63.84% (cells 4829 um2, macros 843 um2, core 8884 um2)
  south row: MY R0 MY
  CROSSING SKEW PASS: 926 pairs, worst 19.5 ps at SS (0 over), worst 12.9 ps at FF (0 over), limit 60 ps
  CLOCK TREE PASS: worst skew 12.9 ps (clk_d4 at SS), clk insertion 137.9 ps, clk_d2 insertion 151.4 ps, clk_d4 insertion 141.1 ps
  SCAN SHIFT PASS, 4 chains, 3645 shifts

The equivalence check proves the final netlist equal to the RTL, and the
flow check passes. At FF the insertion to the latest register is 83.3 ps
(``clk``), 89.6 ps (``clk_d2``) and 81.1 ps (``clk_d4``). The views in
``views/`` carry them to the top.

The five copies in the top's 3:2 grid give a core of about 330.5 x
220.3 um (72,800 um2 against 81,630 um2 in run 021), about 38% full. The
top's rule of 63% over both levels stays out of reach with this grid.

Sign-off
--------

The early run on the placed DEF passed every check it runs (lock,
placement, exceptions, constrained, sdc). The whole run took 35 min 32 s,
longer than before because bench, coverage, gate simulation and mutants
now run to the end. It gave SIGNOFF FAIL with 23 checks passed::

  FAIL  coverage     3 of 4 items passed    (pending row with nothing under it)
  FAIL  bench        17 of 18 items passed  (pending row with nothing under it)
  FAIL  gatesim      24 of 25 items passed  (pending row with nothing under it)
  FAIL  mutants      1 of 3 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  ERROR ir           0 of 2 items passed
        error drop/VDD: power.sources: ['M8', 12.96, 98.06] lies on no wire of VDD
  FAIL  record       14 of 16 items passed
        fail core_area_um2: 8883.8, recorded as 8497.2 (within 170)

- The top's bench, fixed since run 020, now passes the partition's bench,
  coverage and gate simulation, so their pending rows are removed.
- The IR check read the feed points of the old outline. They are written
  again from the new grid (68 on VDD, 72 on VSS).
- The record held the old outline's areas. The outline moved on purpose,
  so it is renewed.
- Mutants now run for the first time, because the bench passes, and five
  of thirty survive: ``gap_last_valid`` of a tributary, ``state[1]`` and
  ``primed`` of a byte aligner, ``fetch_valid`` of a lane and the pair
  engine's ``gap_valid`` write data. That is a gap of the top's bench,
  not of the layout, and it stands in signoff/pending.

A second run on the same layout with the new feed points, which also
renewed the recorded areas, passed size, placement and ir::

  signoff run signoff/odu2_pair.toml --only size,placement,ir --record --out build/so_pair3_ir
  PASS  ir           2 of 2 items passed, 544 s
  drop/VDD: 0.98095 % (at most 1.5), 6.18 mV at u_pair_engine.u_buffer.u_macro
  drop/VSS: 0.75603 % (at most 1.5), 4.76 mV at g_lane[1].u_lane.u_buffer.u_macro

The partition is therefore not signed off. With the pending rows of the
bench, coverage and gate simulation removed and the record renewed, its
only miss is the mutant score, which signoff/pending lists. A whole run
with these files was not repeated.

Not checked
-----------

- Flat timing of both levels, which needs the top rebuilt on these views.
