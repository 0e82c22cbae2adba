Release 2.1
===========

The release run took a clean clone of commit b071741 with an empty build
folder through ``make signoff SIGNOFF_ARGS=--release THREADS=8``, which
builds and judges ``desync``, then ``odu2_pair``, then ``desync_odu4``,
each with its own checks, and the view check on both tops. It took
181.0 min, while a CI rehearsal (``.ci/run`` on a second clean clone
with an empty ``HOME``) ran beside it for its first 47 minutes and passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - View check
     - Final DEF md5
   * - ``desync``
     - SIGNOFF PASS, 30 passed
     - all pass
     - pass, 24 of 24
     - 73c6226c
   * - ``odu2_pair``
     - SIGNOFF PASS, 29 passed
     - all pass
     - n/a (no port groups)
     - 4197f310
   * - ``desync_odu4``
     - SIGNOFF PASS, 31 passed
     - all pass
     - pass, 24 of 24
     - dee71369

The final DEFs equal those of run 038 and of the CI rehearsal, and
``desync``'s equals that of release 1.2 (run 028).

Figures
-------

The figures of every level equal those of run 038 and of
``runs/signoff.csv`` (the record check passed 16 of 16 on both derivative
levels). On the top: setup +33.9 ps and hold +18.8 ps (FF), die 44,995 um2
under the 45,150 um2 goal, power of both levels 126.4 mW, IR drop 0.76% and
0.61% of the top alone, coverage 99.0% and 97.8% and mutants 26 of 30 and
18 of 20 by the main bench alone, as a release counts. Own checks of the
top::

  CROSSING SKEW PASS: 4934 crossing pairs and 84293 boundary pairs of one clock, worst 37.0 ps at SS (0 over), worst 26.6 ps at FF (0 over)
  CLOCK TREE PASS: worst skew 46.2 ps (clk_d4 at SS), clk insertion 372.2 ps, clk_d2 insertion 357.4 ps, clk_d4 insertion 370.2 ps
  CELL SHARE PASS: SLVT 4.67% of 179957 cells (limit 28%)
  SCAN SHIFT PASS, 16 chains, 3646 shifts
  VIEW CHECK PASS: 24 group checks at SS and FF, 0 faults, limit 5 ps

The run's own verdict lines::

  SIGNOFF PASS desync: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS odu2_pair: 29 passed; not applicable: frozen, antenna, levels, goals, faults
  SIGNOFF PASS desync_odu4: 31 passed; not applicable: frozen, antenna, faults

Not run
-------

``make mutant-formal`` and ``make mutant-formal-odu4`` are not part of the
release run; their last runs are runs 030 and 036 on the frozen RTL.
