Release 1.1
===========

Release 1.1 is commit 5283bdf, rebuilt from a clean checkout with an empty
build folder and signed off with the release bars::

  make signoff SIGNOFF_ARGS=--release THREADS=8

The run took 65.7 minutes: the flow to GDS and the views, the sign-off
command, the own checks (``make checks``) and the view check. The RTL, the
constraints and the flow are those of release 1.0, and the build gave the
same final DEF byte for byte (the GDS differs only in its header's time
stamp). Timing, power, IR drop and the own checks' figures therefore equal
those of run 014.

What changed since release 1.0 is the testbench and the specification:

- the lane checks of run 016 (NCO start windows in the APB run, the lane
  order after an idle lane in the enables run);
- the framing checks of run 017 (missing SOF, an ODU2 search across a line
  reset, range errors on two streams) and the long-counter bench
  ``desync_long_tb``, which sign-off takes as an extra bench for coverage and
  mutants but not at a release;
- four rules of the RTL written into the specification, which those checks
  rely on (the NCO accumulator is zero after reset and while disabled, the
  round robin across idle cycles, the staging fetch order, and the framing
  rules of run 017).

The figures were recorded before the release by ``signoff run
signoff/desync.toml -j 8 --record --only bench,size,placement,routing,power,timing``
at commit bcc7351 on a layout of the same inputs. It left
``runs/signoff.csv`` unchanged, and the release run held every figure to it
(``record 16 of 16``).

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 323 s
  PASS  lvs          7 of 7 items passed, 335 s
  PASS  crossings    14 of 14 items passed, 878 s
  PASS  coverage     3 of 3 items passed, 922 s
  PASS  slack        48 of 48 items passed, 991 s
  PASS  bench        16 of 16 items passed, 1187 s
  PASS  ir           2 of 2 items passed, 1215 s
  PASS  drc          3 of 3 items passed, 2674 s
  PASS  gatesim      24 of 24 items passed, 2882 s
  PASS  mutants      2 of 2 items passed, 3168 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_lane_gbps=9.9567 synth_cells=98754 die_area_um2=26960 core_area_um2=25530 cell_area_um2=16401 wire_length_um=4.7091e+05 power_mw=77.728 period_ns=0.709 setup_slack_ns=0.055721 hold_slack_ns=0.009661 timed_endpoints=90134 exceptions=13 excepted_endpoints=6600 max_delays_ns=3.545
  SIGNOFF PASS desync: 30 passed; not applicable: frozen, antenna, levels, faults

The other sixteen checks passed as well. Figures that moved against run
014:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 014)
     - Release 1.1
   * - Line coverage
     - 98.9%
     - 99.1% (867 of 875)
   * - Branch coverage
     - 97.6%
     - 98.2% (334 of 340)
   * - Gate-level runs (synthesis and final netlist)
     - 24 of 24
     - 24 of 24, with the new checks
   * - Mutants, default draw, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 7, 19 and 105)

The default draw's three survivors are those of run 018. Run 015 proves 19
and 105 equal to the RTL in the open formal tools, and survivor 7 stays
open there.

Worst paths are those of run 014: setup +55.7 ps (func, SS, an ODU4
accumulator path in ``clk``) and hold +9.7 ps (func, FF, from
``scan_in[10]``).

Own checks
----------

All passed on the same layout, with their self-tests::

  CROSSING SKEW PASS: 1969 pairs, worst 11.8 ps at SS (0 over), worst 12.7 ps at FF (0 over), limit 60 ps
  CLOCK TREE PASS: worst skew 22.3 ps (clk_d4 at SS), clk insertion 255.0 ps, clk_d2 insertion 265.3 ps, clk_d4 insertion 266.9 ps, pclk insertion 131.9 ps
  CELL SHARE PASS: SLVT 0.33% of 109555 cells (limit 28%), utilization 76.34% (76.79% with taps)
  SCAN SHIFT PASS, 16 chains, 1709 shifts
  XCHECK PASS, 186145 clk cycles to first output, 20000 after each reset
  DIVIDER PHASE PASS in 32 netlist runs (synthesis and final, eight seeds, with and without scan shift)
  burst at 10 groups: pass
  workload at 10 groups: pass
  VIEW CHECK PASS: 24 group checks at SS and FF, 0 faults, limit 5 ps

Not checked
-----------

- The DRC deck ran on 59 of the die's 294 windows, as in every run.
- The long-counter bench is not part of the release bars, so survivor 16 of
  seed 3 is caught only outside them.
