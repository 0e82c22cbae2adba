Whole sign-off with the new bench
=================================

The bench of run 009 (eleven runs, with the drain run, the rotation check
and the frequency bus FIFO in the workload) changed the inputs of the bench,
coverage, mutant, gate-level and power checks. The whole sign-off therefore
ran again on the unchanged layout of run 008, at commit dcadb4d, with
``make signoff SIGNOFF_ARGS=--record THREADS=8`` (51 minutes)::

  SIGNOFF PASS desync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_lane_gbps=9.9567 synth_cells=87830 die_area_um2=26960 core_area_um2=25530
    cell_area_um2=15663 wire_length_um=4.4644e+05 power_mw=77.779 period_ns=0.709
    setup_slack_ns=0.050759 hold_slack_ns=0.008533 timed_endpoints=90134 exceptions=21

The project's checks that follow in ``make signoff`` passed with the figures
of run 008, since the layout is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010
   * - Bench runs
     - 10
     - 11
   * - Line coverage
     - 97.9%
     - 98.8%
   * - Branch coverage
     - 96.4%
     - 97.6%
   * - Mutants caught, all modules (bar 85%)
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control logic (bar 70%)
     - 15 of 20
     - 17 of 20
   * - Power, workload run, SS
     - 77.7 mW
     - 77.8 mW
   * - Gate-level runs, synthesized and final netlists
     - 20 of 20
     - 22 of 22

Setup, hold, IR drop, DRC and the clock figures did not change. The five
survivors of the default draw are those of run 009 (7, 19, 92, 99 and 105),
and the draw with ``--seed 2`` still catches only 23 of 30 over all modules
(run 009).
