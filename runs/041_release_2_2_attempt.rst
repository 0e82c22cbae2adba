Release run of the loop hold ECO at 04bafb0: record check fails
==============================================================

The release run took a clean clone of commit 04bafb0 with an empty build
folder and ran ``make signoff SIGNOFF_ARGS=--release THREADS=8``, which
now signs off four levels in turn: ``desync``, ``odu2_pair``,
``desync_odu4`` and the loop hold ECO ``desync_odu4_hold``, each with its
own checks and, for both tops and the ECO, the view check. It took 194.2
min, while a CI rehearsal (``.ci/run`` on a second clean clone with an
empty ``HOME``) ran beside it for its first 49 minutes and passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Own checks, view check
   * - ``desync``
     - SIGNOFF PASS, 30 checks
     - pass, pass
   * - ``odu2_pair``
     - SIGNOFF PASS, 29 checks
     - pass
   * - ``desync_odu4``
     - SIGNOFF PASS, 31 checks
     - pass, pass (24 of 24)
   * - ``desync_odu4_hold``
     - SIGNOFF FAIL, 31 checks passed, record failed
     - pass, pass (24 of 24)

Final DEFs: ``desync`` 73c6226c, ``odu2_pair`` 4197f310 and
``desync_odu4`` dee71369, as in release 2.1, and the ECO 95958c3a, as in
the working build of run 040.

The one failure::

  FAIL  record       15 of 16 items passed, 0 s
          fail power_mw: 126.54, recorded as 14.018 (within 0.28)
  SIGNOFF FAIL desync_odu4_hold (not signed off): 31 passed; failed: record; not applicable: antenna, faults

The ECO's figures had been recorded by a run of selected groups without
the levels check, whose power is the top's alone. In a whole run the
levels check reads the partition's sign-off and the power covers both
levels, as release 2.1's record already does (the same cause was met and
mended in run 038). The power figure was recorded again, by ``signoff run
--record --only power,levels`` in the release run's build after the
partition's passing run: 126.543 mW, within 0.1% of the release run's
figure. That fixes the record, but release 2.2 needs a release run of its
own at the commit with the new record, which did not fit in this session.

Every other check of the ECO passed in the release run, the locked goals
and the ECO's own targets among them::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        5 of 5 items passed

Figures of the ECO in this run: cells added 1,118, removed 13, moved 0,
nets rerouted 2,724; setup +33.7 ps, hold +19.6 ps (FF); static IR drop
0.76% on VDD and 0.61% on VSS (release 2.1: 0.76% and 0.61%); power 126.5
mW of both levels (release 2.1: 126.4 mW); die 44,995 um2; coverage 99.1%
of lines and 97.8% of branches; mutants 27 of 30 and 19 of 20. Its own
checks gave the figures of run 040 (crossing skew 50.6 / 30.2 ps, domain
skew 53.4 ps, insertion 375.4 / 360.7 / 377.9 ps, SLVT 0.25% and 4.64%,
16 chains with 3,675 shifts, four-state run, divider phase on both
netlists).

The CI rehearsal at ec5096c (the ECO's step fixed after a rehearsal at
04bafb0 stopped there) passed in 2,932 s and built the same four final
DEFs.
