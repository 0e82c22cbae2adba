Fourth arrangement of desync_odu4: the outline goal met
=======================================================

Arrangement 3 (runs 033 to 037) left the derivative's die at 46,456 um2
against the outline goal of 45,150 um2, and the spine with 1,591 global
route edges over the held-back capacity after repair. This run found two
causes in the flow, laid out a fourth arrangement that meets the goal, and
judged both derivative levels on it.

Repair at global route
----------------------

On the tree database of run 035 the global route stage was repeated with
the setup repair in five forms. The worst setup slack at global route was
+18.5 ps in every form, and the buffers came from a finishing pass that
sizes and buffers paths that already meet::

  setup repair at global route    buffers added   edges over (first / after repair)
  as in run 035                   2,152           54 / 1,591
  without its finishing pass      2,152           54 / 1,591
  failing paths only              2,146           54 / 1,635
  sizing only                     0               54 / 41
  no buffering                    0               54 / 42

The top's setup repair at global route now adds no buffers (setting
``route_setup_buffering``). Through detailed routing that layout had +18.7
ps of setup and +20.4 ps of hold at FF in the flow (+19.8 and +14.7 ps
before), and detailed routing stayed clean. Sign-off on it reached the
timing checks (setup +21.7 ps, hold +15.7 ps in mode shift at FF) before
the run was stopped, since the next arrangement replaced the layout. A
lower placement density for the top (0.50) was also tried and dropped: 50
edges over at the first route, 62 after repair, and 5.5 ps less setup.

Placement regions and the scan swap
-----------------------------------

The layouts held fewer registers in their placement regions than the
floorplans gave them. The scan swap makes each scan flop as a new instance
and deletes the plain flop, and the new instance belongs to no region:

.. list-table::
   :header-rows: 1

   * - Level and region
     - Cells at the floorplan
     - After the scan swap
   * - ``desync``, ``clock_gen``
     - 26
     - 15 (the divider, gates and reset synchronizer, which stay plain)
   * - ``odu2_pair``, south and north halves
     - 3,745 and 2,084 registers
     - 0 and 0
   * - ``desync_odu4``, boundary boxes, west column units
     - 116 a partition; 344, 1,227 and 475
     - 0; 0, 0 and 4

Carrying the region over to the scan flop stopped the partition's global
placement: the placer closes a region that holds cells to every other
cell, and the two halves covered the whole core (log excerpt in
``tools/log_excerpts.rst``). The partition's halves and the top's regions
other than ``clock_gen`` were taken out, since they held nothing. The
swap itself is unchanged, so ``desync``'s signed-off layout is unchanged
and its 11 scanned ``clock_gen`` flops stay outside their box (physical
plan of ``desync``).

The fourth arrangement
----------------------

The east channel (8.64 um) carried the wires of the east pins that stood
above the spine. With all 400 east pins beside the spine, on M4 and M6 two
tracks apart (482 places in 26.46 um), the channel goes and partition 4
stands flush with the east core edge. The core's height moves in row pairs
and its width in 0.432 um steps, and the partition's outline in the same
steps, so only some combinations land within 0.5 points of 63% and under
the goal. Two were laid out:

.. list-table::
   :header-rows: 1

   * - Spine, partition
     - Die (um2), both levels
     - Partition: setup, hold FF (flow)
     - Top: edges over (first / after repair), setup, hold FF (flow)
   * - 26.46 um, 45.36 x 143.10 um at 80.13%
     - 44,995, 63.42%
     - +9.2 / +13.6 ps, no overflow
     - 748 / 254, +22.0 / +16.3 ps
   * - 25.92 um, 45.36 x 143.64 um at 79.82%
     - 44,995, 63.42%
     - +5.5 / +11.6 ps
     - 1,142 / 407, +7.4 / +19.0 ps

The first was kept. With the empty regions taken out of both levels, the
partition had +5.4 ps of setup and +14.5 ps of hold at FF with no global
route overflow, and the top +32.7 ps and +20.7 ps with 60 edges over at the
first route and 52 after repair, detailed routing clean on both (final DEF
md5 4197f310 and dee71369).

Boxes for the top's registers at the partition pins were then laid out
after the scan swap, one a partition under its pin groups (physical plan,
Placement of the top's units). In the middle band of the spine they gave
51 edges over and +14.7 ps of setup, but the own clock tree check failed
(``clk_d4`` skew 65.6 ps at SS, a context memory's clock pin at 384.4 ps
and a partition register at 318.8 ps), so the layout keeps no boxes.

The floorplan check holds the east pins beside the spine, and its
self-test fails on a lane pin moved up the east edge beside partition 4.
The spoiled case of arrangement 3 (a partition at the east core edge) is
no fault of this arrangement and was taken out.

Review
------

The arrangement was reviewed by a reader who had no part in it, which
gave rows D13 to D16 of the design review (the top's registers placed by
timing away from the partition pins, one spine net at 314.7 ps of slew
after global routing, the spine's sizing without the M6 straps, stale
comments and documents).

Sign-off of both levels
-----------------------

The partition's sign-off on the final layout (``make DESIGN=odu2_pair
signoff-level SIGNOFF_ARGS=--record``) failed only its IR check, which
could not run: the feed points in ``signoff/odu2_pair.toml`` were those of
the old outline, and one lay on no strap::

  ERROR ir           0 of 2 items passed, 1080 s
          error drop/VDD: power.sources: ['M8', 11.34, 145.04] lies on no wire of VDD

Both levels' feed points were written again from their grids
(``scripts/feed_points.py --write``). The partition's IR check then passed
(1.06% on ``VDD``, 1.17% on ``VSS``, against 1.5%), and a second whole run
of the partition on the same layout gave SIGNOFF PASS (29 checks).

The top's whole run (``make DESIGN=desync_odu4 signoff-level
SIGNOFF_ARGS=--record``) passed 29 checks, the outline goal among them,
and failed only the levels check, because the partition's GDS had been
written again by a rebuild after the partition's first run::

  PASS  goals        2 of 2 items passed, 0 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail odu2_pair: no run of its own has judged this GDS; see 'signoff help levels'

Without the partition's run the top's power counted its own cells alone
(13.9 mW). After the partition's passing run, a run of the top's power and
levels checks with ``--record`` passed both and wrote the power of both
levels (126.4 mW). The own checks and the view check passed on this
layout::

  CLOCK TREE PASS: worst skew 46.2 ps (clk_d4 at SS), clk insertion 372.2 ps, clk_d2 insertion 357.4 ps, clk_d4 insertion 370.2 ps
  CROSSING SKEW PASS: 4934 crossing pairs and 84293 boundary pairs of one clock, worst 37.0 ps at SS (0 over), worst 26.6 ps at FF (0 over)
  SCAN SHIFT PASS, 16 chains, 3646 shifts
  FLAT TIMING PASS (func SS setup +34.0 ps, func FF hold +12.9 ps, shift FF hold +17.0 ps)
  VIEW CHECK PASS: 24 group checks at SS and FF, 0 faults, limit 5 ps

The view check's scan group at SS agrees within 0.6 ps, because its worst
port is now ``scan_in[1]`` on ``clk``. The scan inputs of the divided clocks
still read 11 to 12 ps less in the view than in the layout
(``scan_in[7]`` 82.0 against 93.7 ps), the reconvergence credit that run
035 described. Timing the layout of run 037 without that credit brought
``scan_in[11]`` to 75.72 ps against the view's 75.75 ps, and the scan
outputs of the divided clocks 11 ps below the view, so the view's scan
outputs match the layout with the credit and its scan inputs without it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - arrangement 3 (run 037)
     - arrangement 4 (this run)
   * - Die of the top
     - 46,456 um2
     - 44,995 um2
   * - Both levels in the core
     - 61.39%
     - 63.42%
   * - Partition outline, density
     - 44.496 x 146.340 um, 80.0%
     - 45.360 x 143.100 um, 80.1%
   * - Top global route edges over (first / after repair)
     - 54 / 1,591
     - 60 / 52
   * - Top flow setup / hold FF
     - +19.8 / +14.7 ps
     - +32.7 / +20.7 ps
   * - Top sign-off setup / hold (FF)
     - +21.4 / +15.1 ps
     - +33.9 / +18.8 ps
   * - Partition sign-off setup / hold (FF)
     - +13.1 / +12.7 ps
     - +12.8 / +5.9 ps
   * - Partition IR drop ``VDD`` / ``VSS``
     - 1.11% / 1.06%
     - 1.06% / 1.17%
   * - Top own IR drop ``VDD`` / ``VSS``
     - 0.74% / 0.60%
     - 0.76% / 0.61%
   * - Power, both levels
     - 126.4 mW
     - 126.4 mW
   * - clk insertion, worst domain skew (flat)
     - 367.2 ps, 42.1 ps
     - 372.2 ps, 46.2 ps
   * - View check of the top
     - 23 of 24 groups
     - 24 of 24 groups
   * - Final DEF md5, partition / top
     - e6ff1429 / cbb7548c
     - 4197f310 / dee71369

Open
----

- The top's registers at the partition pins are placed by timing (review
  row D13).
- Global routing leaves 60 edges of the spine over the held-back capacity
  at the first route and 52 after repair.
- The partition's hold margin fell from +12.7 to +5.9 ps at FF; flat
  timing of both levels holds +12.9 ps.
