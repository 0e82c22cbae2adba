Top desync_odu4 on the square partition
=======================================

Run 024 laid out the top on the partition of run 020 (88.02 x 105.84 um)
and timed both levels flat. Hold failed at FF inside every copy, on the
``clk_d2`` to ``clk_d4`` crossing of the ODU0 words, and the outline came out
at 33.4% of the cells and macros of both levels. Run 022 then gave the
partition a square outline and an inter-clock hold uncertainty for the
top's trees (43 ps from ``clk_d2`` to ``clk_d4``, 28 ps from ``clk``). This run
rebuilds both levels from the committed files, the partition first, and
takes the top through its own checks, CI and the whole sign-off.
Commands::

  make DESIGN=odu2_pair final gds views THREADS=4
  make DESIGN=odu2_pair views-update
  make DESIGN=desync_odu4 THREADS=8 final gds picture
  make DESIGN=desync_odu4 flat-timing THREADS=8
  make DESIGN=desync_odu4 checks THREADS=4
  make ci-level DESIGN=desync_odu4 THREADS=4
  signoff run signoff/odu2_pair.toml -j 4
  signoff run signoff/desync_odu4.toml -j 4 --out build/so_top2

The partition took 2 min 6 s from synthesis to its views on 4 threads, and
its views equal the committed ones (``views-update`` leaves ``git status``
clean). The top took 1 min 28 s to the final layout, GDS and picture on 8
threads, and flat timing 4 min 19 s.

Build order
-----------

The top used to make the partition only where its views were missing, so a
changed partition RTL or constraint left the top on stale views. The top's
make now runs the partition's make first on every call. That make rebuilds
only what its stamps find changed, and the top reads the views, final
netlist, parasitics, scan chains and GDS that it builds, never the views in
``views/``. An up-to-date partition costs a few seconds.

Outline
-------

The top's core is set by the partition's outline. Two rows of partitions
and the 21.6 um spine give the height, and three partitions with the west
column and the least east channel give the width, which the 3:2 rule then
rounds up.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization
   * - ``odu2_pair``
     - 97.794 x 99.360
     - 93.474 x 95.040
     - 66.0% at first synthesis, 56.7% of the netlist, 65.7% placed
   * - ``desync_odu4``
     - 334.800 x 224.640
     - 330.480 x 220.320
     - 37.58% of both levels' cells and macros, 70.5% placed with the
       partitions by their outlines

The west column is 16.416 um, the spine 21.600 um and the east channel
19.278 um wide (68.364 um in run 024). The partition's synthesized cells of
this build (4,196.1 um2) replace those of run 020 in the top's settings.

The floorplan check fails on the outline's 37.58% against 63% and on no
other rule. It now accepts that miss only while ``signoff/pending`` lists
it under ``desync_odu4-floorplan-utilization`` with the measured figure,
within 0.05 points::

  pending utilization: outline at 37.58% of the cells and macros of both levels, target 63% within 0.5 points (desync_odu4-floorplan-utilization: ...)
  floorplan check passed

With ``--pending /dev/null`` it fails as before, and its self-test now also
fails the layout as built without the row and with a row of another figure
(1.00%), and the netlist a tenth larger, whose outline moves to 37.80%.

Results
-------

Global routing left 15 edges over capacity by one track (30 in run 024),
and detailed routing closed with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - This run
   * - Die (um)
     - 354.240 x 237.600
     - 334.800 x 224.640
   * - Utilization of both levels
     - 33.42%
     - 37.58%
   * - Setup SS, flow final (ps)
     - +48.4
     - +67.4
   * - Hold FF, flow final (ps)
     - +15.7
     - +15.0
   * - Flat setup SS, func (ps)
     - +35.4
     - +68.3
   * - Flat hold FF, func (ps)
     - -20.8 (622 endpoints)
     - +4.4
   * - Flat hold FF, shift (ps)
     - +21.7
     - +25.0
   * - Crossing skew SS / FF, own check (ps)
     - 15.2 / 14.0 (run 025)
     - 35.6 / 30.0
   * - Domain skew, worst (ps)
     - 26.6 (run 025)
     - 32.0 (``clk_d4`` at SS)
   * - Insertion SS ``clk`` / ``clk_d2`` / ``clk_d4`` (ps)
     - 342.7 / 345.3 / 347.8 (run 025)
     - 363.1 / 380.3 / 371.9
   * - Sign-off
     - FAIL
     - running, see below

The flat hold miss inside the partitions is gone. The worst flat hold path
at FF is now the ``clk`` to ``clk_d2`` crossing inside a copy::

  4.4  g_pair[0].u_odu2_pair/g_tributary[0].u_tributary.odu2_word[56] -> u_pair_engine.capture_word[0][56]
  4.5  g_pair[3].u_odu2_pair/g_tributary[0].u_tributary.odu2_word[56] -> u_pair_engine.capture_word[0][56]
  14.2 g_pair[0].u_odu2_pair/g_lane[0].u_lane.staging[2][6] -> accumulator[5][31]

The lane words (``in_word``), which failed by 20.8 ps, are no longer among
the worst paths. The 28 ps budget of the ``clk`` crossings is the tighter
one, since it was set from run 021's trees, where the top's skew happened
to help hold. The flat crossing skews grew to 39.7 ps (``clk_d2`` to
``clk_d4`` at SS, into the holding registers of ``u_loop_engine_0``) and
the insertion to 380.3 ps, both within their limits (60 and 450 ps), and
``clk`` keeps 16.9 ps below its 380 ps cap.

Own checks
----------

Every check of ``make DESIGN=desync_odu4 checks`` passes (14 min 16 s on
4 threads):

.. list-table::
   :header-rows: 1

   * - Check (limit)
     - Result
   * - Crossing skew, SS / FF (60 ps)
     - 35.6 / 30.0 ps, 4,934 crossing pairs and 84,290 one-clock pairs
       across the pins
   * - Skew within a domain (60 ps)
     - 32.0 ps (``clk_d4``, SS)
   * - Insertion at SS, ``clk`` / ``clk_d2`` / ``clk_d4`` (380 / 450 / 450 ps)
     - 363.1 / 380.3 / 371.9 ps, ``pclk`` 154.3 ps
   * - SLVT share (28%)
     - top 1.89% of 18,154 cells, partition 3.27% of 32,452, whole 3.13%
       of 180,414
   * - Scan shift
     - 16 chains through 20 partition chains, 7,034 shifts, none wrong
   * - Four-state run, RTL and final netlist
     - pass, 185,493 ``clk`` cycles until every output had sent
   * - Divider phase, synthesized and final netlists
     - pass, 32 runs of 16 releases

Continuous integration
----------------------

``make ci`` now runs ``ci-level`` for the top after the partition. Its
equivalence step takes the partition as a black box in the reference, and
ties the partitions' ``scan_in`` pins low in a copy of the netlist, as the
RTL ties them. The top's final netlist then proves equal to the RTL in
12 s. The steps of the top's level and their result:

.. list-table:: ``make ci-level DESIGN=desync_odu4 THREADS=4``, layout already built
   :header-rows: 1

   * - Step
     - Result
   * - sign-off lock, design, bench, coverage, mutants
     - SIGNOFF PARTIAL, mutants open at 83.3% (25 of 30, pending row
       ``desync_odu4:mutants:all``), the rest pass
   * - floorplan check and its self-test
     - pass, the outline's 37.58% on its pending row, 12 cases as expected
   * - feed points
     - 310 on VDD, 310 on VSS, equal to the grid
   * - early sign-off
     - SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc
       pass
   * - flow check
     - pass, no router marker, setup +67.4 ps, hold +15.0 ps at FF
   * - equivalence
     - EQUIVALENT, 12 s

The level took 9 min 10 s, most of it the mutant run (461 s here, 843 s
in a first run beside the partition's sign-off). The first run failed on
the mutant score alone, before its pending row was written. From a clean
build the partition's flow (2 min 6 s on 4 threads) and the top's (1 min
28 s on 8 threads, not timed on 4) come on top.

Sign-off
--------

The partition's own whole run on this GDS (48 min 11 s, beside the CI
level and the own checks) passed 28 checks and failed on one item::

  FAIL  mutants      2 of 3 items passed, 2885 s
        fail pending/all: nothing fails under the pending row odu2_pair:mutants:all: remove the row

Its mutant run now catches enough (four survivors in the main draw, where
run 022 had five), so the row was removed and the partition's whole run
repeated, because the top's ``levels`` check needs that run to say PASS on
the same GDS. The repeated run took 36 min 12 s and gave::

  PASS  mutants      2 of 2 items passed, 2164 s
  SIGNOFF PASS odu2_pair: 29 passed; not applicable: frozen, antenna, levels, goals, faults

Its figures lie within 2% of the partition's rows in ``runs/signoff.csv``
(setup +22.5 ps, hold +11.4 ps, 22.5 mW). The four survivors are the
byte aligner's ``state[1]`` at the end and ``primed`` stuck at 1, the lane's
``fetch_valid`` stuck at 1 in ``need``, and the pair engine's
``gap_valid`` write address.
