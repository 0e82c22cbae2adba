Partition odu2_pair: tall outline, crossing hold budget and starting density
============================================================================

The top of the derivative moved from a 3 x 2 grid of square partitions to
one row of five tall partitions over a spine along the south core edge
(run 033). This run gives the partition its new outline, derives its
crossing hold budget from the trees of the single-row top, and finds the
highest starting density at which the partition alone routes with no
overflow and no router marker and meets setup at SS and hold at FF. Each
density was laid out from synthesis through the clock tree, hold repair,
detailed routing and the final stage, on 4 or 8 threads::

  make DESIGN=odu2_pair final THREADS=4        # one build folder a density
  make DESIGN=desync_odu4 final THREADS=8      # the top on the partition of the moment

Outline
-------

- The pin edge is the south edge, facing the spine. Every pin is in one
  stretch west of the register file column, in groups as before.
- The three register files stand R0 in one column along the east core
  edge, their M4 pin edges facing west into the logic: the ODU2 buffer at
  the south edge beside the pair engine, the two ODU0 buffers stacked at
  the north edge beside the lanes. Each stands on a multiple of 2.16 um
  from the die origin, where rows and M4 tracks meet (a first try on rows
  alone left 420 register file pins off the M4 tracks, DRT-0073).
- The tributaries and the pair engine keep their registers in the south
  half, the lanes theirs in the north half, split by register and macro
  area at 54% of the height.
- No pin ring: the core is two rows (0.54 um) inside the die on every side.
- The aspect is solved from the top's widths, so that the west column,
  five copies and the east channel across, and a copy over the spine, make
  the top's core 3:2. The die width is a whole number of the top's 0.432 um
  origin step, so the copies stand one gap apart.

Crossing hold budget
--------------------

Inside a copy each line crossing sees, in the flat design, the 5% derates
on the two top trees outside their common path and the difference of their
arrivals at the copy's pins. We read both from the first routed single-row
top (trees in LVT buffers, with the three line clocks matched at the
partitions' pins), at FF with the derates off, late arrival at the
capturing pin against early arrival at the launching pin:

.. list-table:: Arrival at the partition pins, FF (ps), common point about 17 to 30 ps
   :header-rows: 1

   * - Copy
     - clk
     - clk_d2
     - clk_d4
     - clk_d2 to clk_d4
     - clk to clk_d2
     - clk to clk_d4
   * - 0
     - 118.0 / 113.2
     - 123.7 / 119.2
     - 122.0 / 116.4
     - 13.2
     - 20.6
     - 18.9
   * - 1
     - 115.2 / 110.5
     - 118.9 / 114.7
     - 120.6 / 115.1
     - 16.0
     - 18.3
     - 20.0
   * - 2
     - 116.9 / 111.9
     - 119.0 / 114.7
     - 116.8 / 111.9
     - 12.0
     - 17.1
     - 14.8
   * - 3
     - 123.0 / 117.6
     - 120.6 / 116.2
     - 118.2 / 113.2
     - 12.0
     - 13.2
     - 10.8
   * - 4
     - 118.3 / 113.1
     - 120.6 / 116.3
     - 121.4 / 116.1
     - 15.3
     - 17.5
     - 18.4

Each crossing cost is the pin difference plus 5% of both arrivals above the
common point (about 10 ps). With the 8 ps of every clock and 5 ps for the
flat analysis, which read hold inside blocks a few ps worse than alone, the
budgets are 30 ps from clk_d2 to clk_d4 (was 43) and 35 ps from clk to
clk_d2 and clk_d4 (was 28). The first top on LVT trees without matching had
clk_d2 up to 19 ps later than the other two at every copy, so the match at
the clock gates, not the budget, keeps these figures.

Densities
---------

Starting density is the synthesized cells and register files of the
partition over its core. Utilization after placement, after the tree and
after routing is the flow's design area over the core. The first five rows
are on the old budget and an aspect of 3.4; the last five on the derived
budget and the aspect solved from the top.

.. list-table::
   :header-rows: 1

   * - Start
     - Budget
     - Core (um)
     - Placed
     - Tree
     - Routed
     - Overflow at the end
     - Markers
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
   * - 66%
     - 43/28
     - 47.142 x 162.000
     - 75%
     - 77%
     - 77%
     - 0
     - 0
     - +12.2
     - +12.7
     - 1,873
   * - 72%
     - 43/28
     - 45.630 x 153.360
     - 82%
     - 84%
     - 84%
     - 0
     - 0
     - +12.5
     - +14.1
     - 1,711
   * - 78%
     - 43/28
     - 43.362 x 149.040
     - 88%
     - 91%
     - 92%
     - 0
     - 0
     - +6.6
     - +13.2
     - not kept
   * - 82%
     - 43/28
     - 42.444 x 144.720
     - 93%
     - 96%
     - 96%
     - 0
     - 0
     - +13.5
     - +13.9
     - 1,640
   * - 86%
     - 43/28
     - 41.742 x 140.400
     - 96%
     - 97%
     - 97%
     - 60 edges during repair
     - 0
     - -13.4
     - -18.3
     - 40 (no room)
   * - 78%
     - 30/35
     - 42.714 x 151.200
     - 89%
     - 91%
     - 91%
     - 0
     - 0
     - +7.3
     - +13.2
     - 1,488
   * - 80%
     - 30/35
     - 42.282 x 149.040
     - 91%
     - 93%
     - 93%
     - 0
     - 0
     - +13.1
     - +13.8
     - 1,361
   * - 82%
     - 30/35
     - 41.850 x 146.880
     - 93%
     - 95%
     - 95%
     - 0
     - 0
     - -3.6
     - +14.0
     - 1,315
   * - 84%
     - 30/35
     - 40.824 x 146.880
     - 95%
     - 97%
     - 97%
     - 86 edges, 8.3% of the die above 100%
     - 0
     - +13.6
     - +1.5
     - 823
   * - 86%
     - 30/35
     - 40.500 x 144.720
     - 
     - 
     - 
     - the pins do not fit the edge (PPL-0111)
     - 
     - 
     - 
     - 

At 82% the worst path runs from ``opu4_mf_start`` through a hold buffer on
the input and about 480 ps of logic into a tributary accumulator, and
misses by 3.6 ps. At 84% the global router overflows through its last
rounds, and hold repair finds no room. We take 80%: it routes clean and
keeps +13.1 ps of setup. The partition of the final arrangement (aspect
solved for the top's third arrangement, run 033) starts at 79.90% on a
43.416 x 145.260 um core (die 44.496 x 146.340 um) and gives setup +14.7 ps,
hold +13.5 ps, no marker and no overflow after its last global route.

What was not run
----------------

- The densities were judged on the flow's own timing, not by sign-off.
  Sign-off of the final partition is in run 034.
- The hold cost of the crossings was read on one routed top. The flat
  timing of both levels (run 034) is the check that the budgets hold.
