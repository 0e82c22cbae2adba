Run 042: frame lock mend, new layouts of every level and their sign-off
=======================================================================

A read of ODU2_LOCK could show a group in multiframe lock while out of
frame. At a loss of frame the byte aligner leaves LOCKED at a ``clk_d2``
edge X, and its state bit was the group's frame lock, while the pair
engine's multiframe lock and loss-of-frame count follow from the
aligned-word stage and change at X+1. A status bank written at the
``clk_d4`` edge X+1 stored frame lock 0 with multiframe lock 1, and a loss
of frame not yet counted. The pair engine now reports frame lock from a
register one cycle behind the state (``status_frame_lock``), so the three
fields change at one edge in both streams (commit c088225). The other
status fields were read against their sources: the ODU4 lock and its loss
count change at one edge, and the JC error counts and COUNT[c] have no
lock field that moves before them.

Test
----

``+test=lock_reads`` of the lane bench makes every group lose ODU2 frame
again and again (five frames with one FAS bit wrong, then a relock), 324
losses on ``desync`` and 320 on ``desync_odu4``, while ODU2_LOCK is read
back to back. Each read is checked for multiframe lock without frame
lock, and ODU2_ERR[g] for a count behind the losses already read.

.. list-table::
   :header-rows: 1

   * - Run (simulator, seed 1)
     - Pair engine before the mend
     - After the mend
   * - ``make bench-lane``, ``desync``
     - fail: 15 faulty ODU2_LOCK reads and 6 counts behind, in 6 of 324
       losses
     - pass
   * - ``make bench-lane``, ``desync_odu4``
     - fail: 24 and 10, in 10 of 320 losses
     - pass
   * - Verilator as sign-off builds it, eight seeds, ``desync``
     - 45 faulty losses of 2,592, 3 to 9 in every seed
     - pass (4 seeds)
   * - The same, ``desync_odu4``
     - 53 of 2,560, 5 to 9 in every seed
     - pass (4 seeds)

The fault showed only on stream 0 of a pair engine (the even groups): the
snapshot edge keeps one phase against the two streams' slots, so the odd
groups' window is never sampled. Spoiled copies of the RTL (a loss after
four or six wrong frames, a count of two per loss, no relock, a count one
cycle after both lock bits) each failed one of the test's checks. Sign-off
counts the run for coverage and mutants (an extra bench) but runs no extra
bench at a release, so ``make bench`` and the own checks of both tops run
it too.

Layouts
-------

Every level was laid out again from the mended RTL. The flat block and the
partition closed as before. The partition's new views moved the top's
trees, and the ``clk`` insertion of the top went over the 380 ps cap:

.. list-table::
   :header-rows: 1

   * - Top's clock trees
     - ``clk`` insertion, SS, top / ECO
     - Diagnosis
   * - As release 2.1
     - 387.9 ps / not run
     - The trunk stages toward the east partitions, built with BUFx8 on
       the placement's wire estimate, came out up to 25% more loaded after
       routing (``clknet_4_0_0``: 26.0 fF estimated, 31.9 fF routed). The
       last register was 13.5 ps later routed than estimated after the
       tree, against 2.1 ps on release 2.1.
   * - Trunk of BUFx12f and BUFx16f only
     - 378.7 ps / 381.6 ps
     - ``clk_d2`` and ``clk_d4`` reached the partition pins 10 ps sooner,
       so the arrival match needed a second BUFx12f on ``clk``: 11.9 ps
       early after one, 3.3 ps late after two.
   * - Match tolerance 15 ps at SS (final)
     - 361.7 ps / 365.0 ps
     - One match buffer. The partition's hold uncertainty carries 10.5 ps
       of ``clk`` ahead of ``clk_d2`` at FF, about 16 ps at SS.

Figures of the final layouts (flow and own checks of the working build;
the clean clone below rebuilt the same final DEFs):

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF (md5)
     - Setup / hold FF, flow
     - Global route edges over (first / after repair)
   * - ``desync``
     - 85ea588f
     - +47.6 / +9.6 ps
     - 2 after repair
   * - ``odu2_pair``
     - abaed41d
     - +7.4 / +14.4 ps
     - 1 / 2
   * - ``desync_odu4``
     - a6a2fcc2
     - +23.0 / +19.1 ps
     - 56 / 50 (release 2.1: 60 / 52)
   * - ``desync_odu4_hold``
     - 42b8e45c
     - +20.8 / +18.9 ps
     - 86 after the ECO's route (release 2.1's ECO: 138)

Own checks of the top on its final layout: clock tree pass (``clk`` /
``clk_d2`` / ``clk_d4`` 361.7 / 352.2 / 348.8 ps, worst skew 37.9 ps),
crossing skew pass (31.0 / 20.2 ps at SS / FF), flat timing pass (+16.5 ps
setup at SS, +14.2 ps hold at FF). Of the ECO: clock tree pass (365.0 /
353.9 / 354.9 ps, worst skew 41.5 ps), crossing skew pass (34.6 / 25.9 ps).
The ECO adds 1,150 cells (243 flops, 766 logic, 116 repair, 25 clock and
scan enable buffers), removes 15 release cells, which the frozen table now
lists, and routes 1,606 nets again.

Whole sign-off
--------------

A clean clone of commit 37509e4 with an empty build folder ran the four
levels in the order of ``make signoff``, each by ``make signoff-level``
with ``THREADS=8`` and ``SIGNOFF_ARGS=--record``, so that the figures of
the new layouts became the record (``runs/signoff.csv``). It rebuilt the
final DEFs of the working build. ``desync`` ran at commit 2fda0e5, whose
inputs for it equal those of 37509e4.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - Time
   * - ``desync``
     - SIGNOFF PASS, 28 checks
     - pass; view check pass (24 of 24)
     - 54 min
   * - ``odu2_pair``
     - SIGNOFF PASS, 27 checks
     - pass
     - 39 min, beside the end of ``desync``'s
   * - ``desync_odu4``
     - SIGNOFF PASS, 29 checks
     - pass; view check fails 1 of 24
     - 28 min
   * - ``desync_odu4_hold``
     - SIGNOFF PASS, 30 checks
     - pass; view check fails 2 of 24
     - 29 min

::

  SIGNOFF PASS desync: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  SIGNOFF PASS odu2_pair: 27 passed; not applicable: lock, frozen, antenna, levels, goals, faults, record
  SIGNOFF PASS desync_odu4: 29 passed; not applicable: lock, frozen, antenna, faults, record
  SIGNOFF PASS desync_odu4_hold: 30 passed; not applicable: lock, antenna, faults, record
  FAULT FF scan hold: 19.5 ps from the view (scan_in[12]), 24.8 ps from the layout (scan_in[15])
  FAULT SS scan hold: 68.4 ps from the view (scan_in[12]), 80.5 ps from the layout (scan_in[12])
  FAULT FF scan hold: 19.6 ps from the view (scan_in[12]), 26.0 ps from the layout (scan_in[12])

The first fault is the top's, the other two the ECO's. The views read the
scan inputs of the divided-clock chains 6.4 ps (FF) to 12 ps (SS) below
the layout, which sign-off's timer credits with the common clock path of
the budget's reference register and the capturing flop; a view cannot
carry that credit. In release 2.1 the worst port of the group was a
``clk`` chain's in both, where they agree. The fault is on the safe side
and stays a listed miss; the views were not changed.

Lock was not applicable because the clone has no locked limits beside it
(the configurations' limits files were compared with the lock's by hand
at the start and are equal), and record because the run wrote it. A
release run, which refuses ``--record``, has not been made.

Figures (sign-off unless marked):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``desync``
     - ``odu2_pair``
     - ``desync_odu4``
     - ECO
   * - Setup, SS
     - +52.5 ps
     - +14.7 ps
     - +23.2 ps (flat +16.5)
     - +21.4 ps (flat +16.5)
   * - Hold, FF
     - +8.3 ps
     - +7.0 ps
     - +16.0 ps (flat +14.2)
     - +19.2 ps (flat +14.2)
   * - IR drop VDD / VSS
     - 1.21% / 1.00%
     - 1.06% / 1.17%
     - 0.76% / 0.61%
     - 0.76% / 0.61%
   * - Power, SS
     - 78.0 mW
     - 22.5 mW
     - 126.6 mW both levels
     - 126.7 mW both levels
   * - Mutants, main bench
     - 30 and 19
     - 26 and 18
     - 26 and 18 (27 and 19 with the lane bench)
     - 27 and 19
   * - Coverage, main bench
     - 99.0% / 97.8%
     - 99.8% / 98.5%
     - 99.0% / 97.8%
     - 99.1% / 97.8%
   * - Clock insertion clk / clk_d2 / clk_d4 (own)
     - 261 / 272 / 271 ps
     - 166 / 160 / 158 ps
     - 362 / 352 / 349 ps
     - 365 / 354 / 355 ps
   * - Crossing skew SS / FF (own)
     - 10.7 / 16.6 ps
     - 26.0 / 18.8 ps
     - 31.0 / 20.2 ps
     - 34.6 / 25.9 ps
   * - Scan shift (own)
     - 16 chains, 1,711
     - 4 chains, 3,647
     - 16 chains, 3,648
     - 16 chains, 3,648

The ECO's frozen check passed with 0 changes beyond the 15 removed cells,
and its goals with 1,150 cells added, 15 removed and 2,738 nets rerouted
(sign-off's count; the stage's own report counts 1,606 nets whose wires
it cleared). The mutant draws changed with the RTL: ``odu2_pair``'s
survivors are 27, 28, 29 and 30 (all) and 101 and 109 (control), none
taken up here; the top's and the ECO's are 6, 7, 15 and 100, as in
release 2.1; ``desync``'s is 97 (control).

A CI rehearsal (``.ci/run`` on another clean clone of 37509e4 with an empty
``HOME``) ran beside the sign-off and passed in 43 min 23 s, with the same
final DEFs. A second rehearsal at 9ca76eb (this record and the documents
added) passed in 31 min 49 s, again with the same final DEFs.

Latency at the ports
--------------------

The Interface's Latency section and its residue window were derived stage
by stage from the RTL and then measured with an instrumented copy of the
bench, in the simulator on both tops (108 runs, all BENCH PASS, and 24 more
with ``odu4_valid`` held high, whose lane checks fail above the framer's
rate and gave latencies only). The largest measured latencies stayed
within the derived bounds, on ``desync`` and ``desync_odu4``: 72 and 76
valid cycles from an ODU0 word's last byte to its lane buffer (bounds 73
and 77; the odd groups' bound of 71 on ``desync`` was reached, and one
worst-case word was traced edge by edge), 72 and 77 from a count's JC3
byte to its frequency word (bounds 79 and 83), 25 and 29 for a loss of
frame (bounds 35 and 39). The bounds for counts, the ODU2 status events
and the upper edge of the residue window need offset 0, a stuff entity and
the worst clock phases together, and were not reached. The residue rule
held at all 15,413 captures. Verilator, the reset tests and netlists were
not used for these figures.
