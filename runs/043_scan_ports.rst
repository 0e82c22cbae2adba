Run 043: scan ports test of the lane bench
==========================================

In the RTL of both tops ``scan_out`` is tied low until the chains are
stitched in the layout (the specification's Scan section, the
Interface's port table). A copy of the RTL without that tie, the line
``assign scan_out = '0;`` of ``rtl/desync_odu4.sv`` removed, passed every
test of CI at commit 725d00d: no bench read ``scan_out``, and sign-off's
simulator is two-state and starts a port without a driver at zero.
Equivalence takes ``scan_out`` off both sides, and the layout's stitching
drives the port either way, so only the RTL's ports can show the missing
tie.

Test
----

``+test=scan_ports`` of the lane bench (``tb/desync_lane_tb.sv``, commit
c3dd456) reads ``scan_out`` at every falling edge of ``clk`` and ``pclk``
from the end of the first line reset: in function with the lanes sending
and ``scan_in`` changing at every ``clk`` cycle, then with ``scan_en``
high, then with ``test_mode`` high. Any value other than 0, unknown
included, fails the run. The sign-off configurations of ``desync``,
``desync_odu4`` and the loop hold ECO run it as a lane bench run with
``+verilator+rand+reset+2 +verilator+seed+1``, so that every variable,
and a port without a driver, starts at a random value from a pinned seed;
``make bench-lane`` runs it on both tops in the project's four-state
simulator, where such a port reads unknown. Sign-off's bench check runs
only the main bench; the extra bench's runs are run by its coverage and
mutant checks, which must pass every run with no mutant on.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL with the tie (c3dd456)
     - RTL without the tie
   * - sign-off coverage, ``desync``
     - pass, lines 99.68%, branches 98.60%
     - ERROR coverage, the scan ports run fails
   * - sign-off coverage, ``desync_odu4``
     - pass, lines 99.68%, branches 98.60%
     - ERROR coverage, the scan ports run fails
   * - ``make bench-lane``, ``desync``
     - pass, 233,364 reads, 90,168 lane words
     - FAIL, 233,364 of 233,364 reads unknown
   * - ``make bench-lane``, ``desync_odu4``
     - pass, 233,363 reads, 150,256 lane words
     - FAIL, 233,363 of 233,363 reads unknown

Excerpt of sign-off on the copy without the tie (``signoff run
signoff/desync_odu4.toml --only coverage``)::

  ERROR coverage     1 of 2 items passed, 136 s
          error run: run test=scan_ports,verilator+rand+reset+2,verilator+seed+1
          of desync_lane_tb does not pass: BENCH FAIL, after: FAIL 0.135 us:
          scan_out reads 0101100101011001 (test_mode 0, scan_en 0)

Built by hand in the two-state simulator on ``desync``, the copy without
the tie passed the scan ports run without the random start, and failed
it with the random start from seeds 1, 2 and 3; the RTL with the tie
passed all four runs.

On the RTL with the tie, the CI rehearsal below gave ``desync`` 30 of 30
and 19 of 20 mutants (survivor 97, as in run 042) and ``desync_odu4`` 27
of 30 and 19 of 20 (survivors 6, 7, 15 and 100, as in run 042). Coverage
with the extra benches rose from 99.3% and 98.0% to 99.68% and 98.60% on
both tops, and by the main bench alone stays 99.0% and 97.8%.

Not covered
-----------

The partition's own tie of ``scan_out`` in ``rtl/odu2_pair.sv`` reaches no
output of either top in the RTL, since the top leaves the partitions' scan
outputs unread until the chains are stitched. A copy of the RTL without
it passed the scan ports run on ``desync_odu4`` in the four-state
simulator. Only a bench of the partition alone could show it, and the
project has none.

No layout input changed, so the layouts, views and sign-off figures of run
042 stand; the whole sign-off was not repeated at c3dd456.

CI rehearsal
------------

``.ci/run`` on a clean clone of c3dd456 with an empty ``HOME``: exit 0 in
5,395 s (89 min 55 s). For the first 15 min the coverage runs and lane
bench runs of the copy without the tie ran beside it. Sign-off's lock,
design, bench, coverage and mutant checks passed on every configuration
(mutant checks 819, 1,126, 867 and 777 s for ``desync``, ``odu2_pair``,
``desync_odu4`` and the loop hold ECO). Final DEFs equal run 042's:
``desync`` 85ea588f, ``odu2_pair`` abaed41d, ``desync_odu4`` a6a2fcc2, the
loop hold ECO 42b8e45c.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Coverage with the extra benches, lines / branches
     - Mutants, all and control
   * - ``desync``
     - 99.68% / 98.60%
     - 30 of 30, 19 of 20
   * - ``odu2_pair``
     - 99.80% / 98.48%
     - 26 of 30, 18 of 20
   * - ``desync_odu4``
     - 99.68% / 98.60%
     - 27 of 30, 19 of 20
   * - ``desync_odu4_hold``
     - 99.69% / 98.63%
     - 27 of 30, 19 of 20
