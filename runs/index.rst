Runs
====

The RTL was frozen at commit 98d3abc, the RTL of the first signed-off layout
(run 008), and changed twice since, for review row R14 and for the saturated
NCO increment. Release 1.0 is run 014, release 1.1 is run 019, release 1.2
of ``desync`` is run 028, release 2.0 is run 037 and release 2.1 is run
039. Loop hold, an ECO of ``desync_odu4`` on release 2.1, is run 040, and its
first release run (failed on the record check) is run 041. The pair
engine's frame lock mend, with new layouts of every level and their whole
sign-off, is run 042, and the scan ports test of the lane bench, with its
CI rehearsal, is run 043. One row per run
that
decided something. WNS and TNS are setup figures in mode func at SS, hold at
FF; figures before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-g6
     - synthesis
     - -188 (clk_d4)
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,034
     - 001_first_synthesis.rst
   * - cts
     - clock tree
     - +50.2 (clk)
     - 0
     - +10.0
     - n/a
     - n/a
     - 15,466
     - 002_clock_trees.rst
   * - route-1
     - detailed route
     - +60.5 (clk)
     - 0
     - +9.8
     - 0
     - 321
     - 15,583
     - 003_first_route.rst
   * - route-2
     - final
     - +63.0 (clk)
     - 0
     - +6.6
     - 0
     - 12
     - 15,583
     - 003_first_route.rst
   * - route-slot156
     - detailed route
     - +60.7 (clk)
     - 0
     - +7.6
     - 0
     - 0
     - 15,651
     - 003_first_route.rst
   * - route-3
     - final
     - +60.7 (clk)
     - 0
     - +9.9
     - 0
     - 0
     - 15,676
     - 004_routed_clean.rst
   * - route-3 sign-off
     - final, sign-off timing
     - +65.7
     - 0
     - +10.8
     - n/a
     - 0
     - 15,676
     - 004_routed_clean.rst
   * - signoff-1
     - whole sign-off (FAIL)
     - +66.5
     - 0
     - +8.2
     - n/a
     - 2,552 (deck)
     - 15,584
     - 006_first_signoff.rst
   * - grid-m7
     - final, sign-off drc, grid, ir, routing
     - +63.2 (clk)
     - 0
     - +11.3
     - 0
     - 0 beyond stock
     - 15,677
     - 005_grid_drc.rst
   * - mutants-3
     - RTL mutant check (PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 007_mutant_check.rst
   * - signoff-2
     - whole sign-off (FAIL: crossings, pending rows)
     - +50.8
     - 0
     - +8.5
     - 0
     - 0 beyond stock
     - 15,663
     - 008_signoff_pass.rst
   * - signoff-3
     - whole sign-off (PASS)
     - +50.8
     - 0
     - +8.5
     - 0
     - 0 beyond stock
     - 15,663
     - 008_signoff_pass.rst
   * - signoff-4
     - whole sign-off, new bench (PASS)
     - +50.8
     - 0
     - +8.5
     - 0
     - 0 beyond stock
     - 15,663
     - 010_signoff_bench.rst
   * - reset-before
     - run 008 layout, sign-off slack with timed resets (FAIL: removal)
     - +50.8
     - 0
     - -31.0 (removal)
     - n/a
     - n/a
     - 15,663
     - 011_reset_timing.rst
   * - reset-timing
     - final, sign-off timing and crossings
     - +55.7
     - 0
     - +9.7
     - 0
     - 0
     - 16,401
     - 011_reset_timing.rst
   * - mutant-proofs
     - equivalence proofs of three survivors (undecided)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 012_mutant_proofs.rst
   * - mutant-draws
     - mutants of the default seed and seeds 2 and 3 (each PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 013_mutant_draws.rst
   * - release-1.0
     - whole sign-off with the release bars, clean rebuild (PASS)
     - +55.7
     - 0
     - +9.7
     - 0
     - 0 beyond stock
     - 16,401
     - 014_release.rst
   * - mutant-formal
     - sequential proofs of the survivors in the open formal tools (all five proved, 7 and 21 in parts; make mutant-formal PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 015_mutant_proofs.rst
   * - lane-mutants
     - lane checks for four survivors of run 013 (all caught)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 016_lane_mutants.rst
   * - framing-counters
     - framing checks and the long-counter bench for four survivors of run 013 (all caught)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 017_framing_counters.rst
   * - mutant-draws-2
     - mutants of the default seed and seeds 2 and 3 on the new bench (each PASS, five survivors)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 018_mutant_draws_final.rst
   * - release-1.1
     - whole sign-off with the release bars, clean rebuild, new bench (PASS)
     - +55.7
     - 0
     - +9.7
     - 0
     - 0 beyond stock
     - 16,401
     - 019_release_1_1.rst
   * - odu2_pair-1
     - partition odu2_pair, whole sign-off (FAIL: bench, coverage, mutants, gatesim from the top's loop engine)
     - +20.0
     - 0
     - +10.9
     - 0
     - 0 beyond stock
     - 4,937
     - 020_odu2_pair_first_layout.rst
   * - mutant-formal-z3
     - the proofs of units with sums of 32 bits or more on z3 as well (survivors 7 and 21 PASS, both 105 TIMEOUT and open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 021_mutant_proofs_z3.rst
   * - bench-derivative
     - function checks on both tops and the partition, with the capture-phase line resets (desync 30 of 30 and odu2_pair 26 of 30 mutants, PASS; desync_odu4 25 of 30, FAIL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 023_bench_derivative.rst
   * - desync_odu4-1
     - top desync_odu4, whole sign-off (FAIL: bench, coverage, mutants, levels, record; slack mended after), flat timing FAIL (hold -20.8 ps at FF inside the partitions), outline at 33.4% of 63%
     - +48.4
     - 0
     - +15.7
     - 30 edges at global route, 0 after
     - 0
     - 2,361 (top)
     - 024_desync_odu4_first_layout.rst
   * - hierarchy-checks
     - own checks of ``desync_odu4`` and ``odu2_pair`` on their final layouts (pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 025_hierarchy_own_checks.rst
   * - odu2_pair-2
     - partition odu2_pair, square outline at 66% and crossing hold budget, whole sign-off FAIL (mutants 83.3%; ir on stale feed points, then passed alone)
     - +22.5
     - 0
     - +11.4
     - 0
     - 0 beyond stock
     - 5,036
     - 022_odu2_pair_hold_outline.rst
   * - desync_odu4-2
     - top desync_odu4 on the square partition, rebuilt from committed files, partition first; flat timing PASS (hold +4.4 ps at FF), own checks and CI level pass on pending rows, outline at 37.6% of 63%
     - +67.4
     - 0
     - +15.0
     - 15 edges at global route, 0 after
     - 0
     - 2,602 (top)
     - 026_desync_odu4_square.rst
   * - rtl-freeze-odu4
     - RTL freeze of desync_odu4 (RTL unchanged since d51fa09); 3:2 outline at 63% of both levels' frozen cells and macros is about 45,150 um2 of die
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22,502 (both levels, synthesis)
     - 027_rtl_freeze_desync_odu4.rst
   * - release-1.2
     - desync rebuilt on the shared units, whole sign-off with --record at 310fc1c (SIGNOFF PASS), own checks and view check pass
     - +41.0
     - 0
     - +11.8
     - 0
     - 0 beyond stock
     - 16,410
     - 028_release_1_2.rst
   * - desync_odu4-3
     - whole sign-off of the top on the square partition (electrical FAIL on the scan enable tree, the rest that finished passes); scan enable leaves of 16, after which electrical, slack, clocks, flat timing and the top's CI level pass
     - +57.5
     - 0
     - +13.4
     - 15 edges at global route, 0 after
     - 0
     - 51,756 (with the partitions' outlines)
     - 029_desync_odu4_signoff.rst
   * - mutants-odu4
     - desync_odu4's draw: survivors 27 and 109 caught by the new lane bench (27 of 30 and 19 of 20 with it), 6, 100 and 15 proved; survivor 105 of release 1.1 (both draws) proved on z3 with the ODU2 buffer cut
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 030_mutant_survivors.rst
   * - desync_odu4-views
     - hand-off views of the top on the layout of run 029 (timing views now with the partition's Liberty), committed for the machinery and to be rewritten on the final floorplan; view check PASS (24 of 24 groups), FAIL on a spoiled arc and on a moved pin; rebuilt passes
     - +57.5
     - 0
     - +13.4
     - 26 edges at global route, 0 after
     - 0
     - 51,756 (with the partitions' outlines)
     - 031_desync_odu4_views.rst
   * - odu2_pair-tall
     - partition on its tall outline for the single row, crossing hold budget derived from the single-row top's trees (30 / 35 ps), densities 66% to 86% laid out through detailed routing; 80% taken (93% routed)
     - +14.7
     - 0
     - +13.5
     - 0
     - 0
     - 5,883 (final, with register files)
     - 032_odu2_pair_single_row_density.rst
   * - desync_odu4-row
     - top on one row of five partitions over a south spine, LVT trees matched at the partitions' pins; three arrangements (75,209, 47,863 and 46,456 um2 of die against 45,150), global route of the spine one track over the held-back capacity on 115 edges
     - +37.3
     - 0
     - +19.9
     - 309 edges at the first global route, 115 after repair
     - 0
     - 35,433 (with the partitions' outlines)
     - 033_desync_odu4_single_row.rst
   * - single-row-signoff
     - whole sign-off of both levels on the single row: odu2_pair SIGNOFF PASS (28) after its M7 straps moved over the register file column (VSS drop 1.68% to 1.06%); desync_odu4 SIGNOFF OPEN (29 passed, open on its outline goal) after placement repair with a 20% slew margin; flat timing and own checks pass; the top's view check fails at SS on 5 of 24 groups
     - +26.0 (top), +13.1 (partition)
     - 0
     - +1.9 (top, shift), +12.7 (partition)
     - 368 edges at the first global route, 178 after repair
     - 0
     - 2,254 (top's own cells)
     - 034_single_row_signoff.rst
   * - port-buffers
     - top's port buffers at their pins with the port nets closed to repair, a buffer at the ``pclk`` pin, BUFx12f as the match buffer at the clock gates; view check of the top from 5 faults to 1 (scan hold at SS, reconvergence credit), clk insertion 367.2 ps
     - +21.4 (top)
     - 0
     - +15.1 (top)
     - 54 edges at the first global route, 1,591 after repair
     - 0
     - 2,281 (top's own cells)
     - 035_port_buffers_view_check.rst
   * - survivor-7-g10
     - survivor 7 of ``desync_odu4``'s draw proved at ten groups on the frozen RTL, four parts on z3, each failing on its weakened variant
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 036_survivor_7_ten_groups.rst
   * - release-2.0
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone at 608f49d, 129.9 min: ``desync`` SIGNOFF PASS (30), ``odu2_pair`` SIGNOFF PASS (29), ``desync_odu4`` SIGNOFF FAIL on its outline goal alone (30 passed); own checks pass on every level, the top's view check fails one group
     - +21.4 (top), +13.1 (partition), +41.0 (``desync``)
     - 0
     - +15.1 (top), +12.7 (partition), +11.8 (``desync``)
     - as run 035
     - 0
     - 2,447 (top's own cells)
     - 037_release_2_0.rst
   * - fourth-arrangement
     - ``desync_odu4`` with the east pins beside the spine and no east channel, spine 26.46 um, partition 45.36 x 143.10 um: die 44,995 um2 under the 45,150 um2 goal; setup repair at global route without buffers; empty placement regions taken out; sign-off of both levels on the final layout (top: goals pass, levels failed on a partition GDS written after the partition's run)
     - +33.9 (top), +12.8 (partition)
     - 0
     - +18.8 (top), +5.9 (partition)
     - 60 edges at the first global route, 52 after repair
     - 0
     - 2,317 (top's own cells)
     - 038_fourth_arrangement.rst
   * - release-2.1
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone at b071741, 181.0 min: ``desync`` SIGNOFF PASS (30), ``odu2_pair`` SIGNOFF PASS (29), ``desync_odu4`` SIGNOFF PASS (31); own checks and view checks pass on every level
     - +33.9 (top), +12.8 (partition), +41.0 (``desync``)
     - 0
     - +18.8 (top), +5.9 (partition), +11.8 (``desync``)
     - as run 038
     - 0
     - 2,317 (top's own cells)
     - 039_release_2_1.rst
   * - loop-hold-eco
     - ``desync_odu4`` with loop hold as an ECO on release 2.1's final layout: 1,118 cells added, 13 removed, none moved, 2,724 nets rerouted; sign-off groups in the working build pass but levels (partition GDS written after its run) and the locked goals (judged only in a whole run); own checks and flat timing pass
     - +33.7 (top), +33.8 flat
     - 0
     - +19.6 (top), +13.7 flat
     - 138 edges after the ECO's route (52 before)
     - 0
     - 2,486 (top's own cells)
     - 040_loop_hold_eco.rst
   * - release-2.2-attempt
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone at 04bafb0, 194.2 min: ``desync`` SIGNOFF PASS (30), ``odu2_pair`` SIGNOFF PASS (29), ``desync_odu4`` SIGNOFF PASS (31), ``desync_odu4_hold`` SIGNOFF FAIL on its record check alone (31 passed; power recorded for the top alone); own checks and view checks pass on every level
     - +33.7 (ECO), +33.9 (top), +12.8 (partition), +41.0 (``desync``)
     - 0
     - +19.6 (ECO), +18.8 (top), +5.9 (partition), +11.8 (``desync``)
     - as run 040
     - 0
     - 2,486 (ECO's own cells)
     - 041_release_2_2_attempt.rst
   * - frame-lock-mend
     - pair engine's frame lock mend; every level laid out again, the top's trunk on BUFx12f and BUFx16f and its arrival match at 15 ps (``clk`` insertion 387.9 ps, then 378.7, then 361.7 ps); whole sign-off by ``make signoff-level`` with ``--record`` from a clean clone at 37509e4: SIGNOFF PASS on all four levels (28, 27, 29, 30 checks); own checks pass; view checks of the top and the ECO fail their scan group (views pessimistic)
     - +23.2 (top), +21.4 (ECO), +14.7 (partition), +52.5 (``desync``)
     - 0
     - +16.0 (top), +19.2 (ECO), +7.0 (partition), +8.3 (``desync``)
     - top 56 / 50 edges, ECO 86, partition 2, ``desync`` 2
     - 0
     - 2,291 (top's own cells)
     - 042_frame_lock_mend.rst
   * - scan-ports
     - lane bench's scan ports test at c3dd456 (no RTL or layout input changed); fails in sign-off's coverage check and in ``make bench-lane`` on both tops with the top's ``scan_out`` tie removed, passes with it; CI rehearsal on a clean clone passed in 89 min 55 s with run 042's final DEFs
     - as run 042
     - 0
     - as run 042
     - as run 042
     - 0
     - as run 042
     - 043_scan_ports.rst
