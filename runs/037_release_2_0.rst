Release 2.0
===========

Release 2.0 is commit 608f49d, rebuilt from a clean clone with an empty
build folder and judged with the release bars::

  make signoff SIGNOFF_ARGS=--release THREADS=8

It takes ``desync``, then ``odu2_pair``, then ``desync_odu4``: for each, the
flow to GDS and the views, the sign-off command, the own checks (``make
checks``) and, for both tops, the view check. A level whose sign-off fails
still runs its own checks. The run took 129.9 min (7,791 s), while a CI rehearsal of the
same commit ran beside it for its first 35 minutes.

Every final DEF equals that of the working build: ``desync`` md5 73c6226c
(release 1.2), ``odu2_pair`` e6ff1429 (run 034) and ``desync_odu4``
cbb7548c (run 035).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
   * - ``desync``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults
     - crossing skew, clock tree, cell share, scan shift, four-state run,
       divider phase on both netlists, the bench at ten groups and every
       self-test pass; view check 24 of 24 groups
   * - ``odu2_pair``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels,
       goals, faults
     - crossing skew, clock tree, cell share, scan shift and the self-tests
       pass
   * - ``desync_odu4``
     - SIGNOFF FAIL, 30 passed; failed: goals (die area 46,456 um2 against
       45,150, the one row of ``signoff/pending``, which a release does not
       accept); not applicable: frozen, antenna, faults
     - crossing skew, clock tree, cell share on both levels, scan shift
       through 16 chains, the four-state run, divider phase on both
       netlists and the self-tests pass; the view check fails 1 of 24
       groups (below)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``desync``
     - ``odu2_pair``
     - ``desync_odu4``
   * - Setup, SS (sign-off)
     - +41.0 ps
     - +13.1 ps
     - +21.4 ps
   * - Hold, FF (sign-off)
     - +11.8 ps
     - +12.7 ps
     - +15.1 ps (func and shift)
   * - IR drop VDD / VSS at SS
     - 1.20% / 0.99%
     - 1.11% / 1.06%
     - 0.74% / 0.60% (top)
   * - Power, workload, SS
     - 78.3 mW
     - 22.4 mW
     - 126.4 mW, both levels
   * - Coverage, lines / branches (own bench alone)
     - 99.0% / 97.8%
     - 99.8% / 98.5%
     - 99.0% / 97.8%
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Lowest lane rate
     - 9.9566 Gb/s
     - 9.9567 Gb/s
     - 9.9567 Gb/s
   * - Insertion clk / clk_d2 / clk_d4, SS (own)
     - 271.0 / 278.9 / 276.9 ps
     - 149.6 / 149.5 / 151.3 ps
     - 367.2 / 352.9 / 360.7 ps, both levels flat
   * - Domain skew, crossing skew SS / FF (own)
     - 25.2 ps, 10.9 / 15.3 ps
     - 20.0 ps, 14.3 / 10.9 ps
     - 42.1 ps, 41.7 / 24.3 ps
   * - SLVT share (own)
     - 0.38%
     - 3.73%
     - 0.26% of the top, 3.37% of both levels
   * - Scan shift (own)
     - 16 chains, 1,711 shifts
     - 4 chains, 3,645 shifts
     - 16 chains, 3,646 shifts

The top's sign-off lines::

  PASS  levels       1 of 1 items passed, 0 s
  FAIL  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 46456 (at most 45150) [open: ...]
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL desync_odu4 (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults

The top's view check::

  FAULT SS scan hold: 75.7 ps from the view (scan_in[11]), 86.0 ps from the layout (scan_in[0])
  VIEW CHECK FAIL: 24 group checks at SS and FF, 1 faults, limit 5 ps, views build/desync_odu4/views

The fault and its cause are those of run 035: the view cannot carry
sign-off's reconvergence credit between a budget's reference register and
the capturing flop, and reads less hold slack than the layout. Every other
group agrees within 3.5 ps.

The coverage and mutant figures are those that bind at a release, by each
design's own bench alone. With its lane bench the top catches 27 of 30 and
19 of 20 (run 034); its survivors 6, 7, 15 and 100 are proved on the frozen
RTL (runs 030 and 036).

Not run
-------

- Flat timing of both levels is not part of ``make signoff``. It was run on
  the same final layout in the working build (run 035): setup +21.5 ps at
  SS, hold +12.7 ps at FF in mode func and +18.5 ps in mode shift.
- The proofs of ``make mutant-formal`` and ``make mutant-formal-odu4`` are
  not part of ``make signoff``; their last runs are runs 015, 021, 030 and
  036.
