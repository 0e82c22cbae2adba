Framing and long-counter survivors
==================================

Four survivors of the draws in run 013 sit in the framing logic and the
ODU2 counters: seed 2 survivor 95 and seed 3 survivors 96, 16 and 29. Each
now has a test at the ports. Three of them fit into runs of the main bench,
and the fourth needs 64 losses of frame, which take 4.3 ms of line time, so
it gets a second bench of the top. The RTL is that of commit 4557564, as in
run 013.

Cause and fix
-------------

- Seed 3, 29. The draw places the stuck ``jc_stream`` in the read that
  feeds the increment of pair engine 1's range count, not in its saturation
  test (in the mutated netlist ``range_count[jc_stream | on[29]]`` goes into
  the ``+ 1``). Group 2's count therefore steps from group 3's value. The
  errors run sent group 2's range error first, while both counts were 0,
  so the wrong step gave the right value. Group 3 now also gets a range
  error in the frame before group 2's, and no long run is needed.
- Seed 3, 96. ``placed`` matters only for words that follow a missing SOF.
  Before the first SOF after a reset nothing can differ, because no frame
  is timed until an SOF comes. After a missing SOF the stage's word count
  stands still for one word and then runs on. The mutant takes the words
  as placed, so it reads an OMFI byte at row 4 of that count, and the frame
  timing left from the last good frame makes such a frame good. Two frames
  without SOF whose OMFI counts on, each one word late so that the OMFI
  sits where the stalled count looks, therefore lock the mutant. The errors
  run now sends a filler word where the SOF is due and then two frames
  without SOF, after which lock must wait for two good frames with SOF.
  One frame without SOF is not enough.
- Seed 2, 95. ``previous`` has no reset, so with ``primed`` stuck the first
  word after a line reset completes a signal with the last word before it.
  In the reset_line run's reset in traffic, every ODU2 payload byte is now
  F6 from the JC3 that sets the reset's start (30 to 60 cycles ahead of
  it), and every prefix after the reset starts with 28 28 28. The mutant
  aligns on that phantom signal, misses the signal of frame 0 and is in
  frame one frame late. The reads after frame 4 did not notice, since the
  mutant still holds multiframe lock for the JC of frame 3. ODU2_LOCK is
  now read 2.5 us into frame 1.
- Seed 3, 16. Bit 6 of an ODU2 loss-of-frame count first changes at the
  64th loss. A loss takes six frames: the signal is found in frame 0 and
  confirmed in frame 1, and frames 2 to 5 and the place of frame 6 carry a
  wrong one. With the highest valid ODU4 Cm (14,800) and a word in every
  cycle an ODU2 gets 0.971 bytes per ``clk`` cycle, so a frame takes
  15,750 cycles (11.2 us) and 64 losses take 4.3 ms.

The long counters' bench
------------------------

``tb/desync_long_tb.sv`` is a second bench of ``desync``. It lives in
``tb/`` beside the main bench because it is a testbench of the same top
that sign-off compiles from ``signoff/desync.toml``, while ``tests/`` holds
checks with their own make files around other runs. It copies only the
clocks, the CRC and the ODU4 framer's GMP arithmetic from the main bench,
and has no model beyond the counts it expects:

- Groups 0 and 1 repeat a cycle of two frames with the frame alignment
  signal, four with a wrong one and 16 filler bytes, 65 times. ODU2_ERR[0]
  and [1] are read after 1, 63, 64 and 65 losses.
- Groups 2 and 4 send a range error or a CRC error in every frame from the
  start, and groups 3 and 5 first six errors of the other kind and then the
  same kind, so the first stream of each pair saturates about six frames
  ahead of the second. The counts are read in row 1 of frames 130 and 259
  (group 2 saturated, group 3 at 251) and at the end.

It runs in 21.6 s (203 us/s) in sign-off's simulator on the RTL and in
27 s on the draw's mutated netlist alone (45 to 50 s with four runs side by
side). ``make bench-long`` runs it in the project's simulator in 4.5 s, so
``make bench`` now runs it too. CI takes it without a new step, because
``make ci`` already runs sign-off's coverage and mutants, which read the
``[[extra_bench]]`` table.

The new checks rely on three rules of the RTL that the specification did
not state, now added to it: words after a missing SOF belong to no ODU4
frame, the ODU2 search after a loss of frame finds a signal eight bytes or
more past the fifth wrong one and never joins bytes across a line reset,
and a JC is read and counted only in frame and multiframe lock, first in
frame 2.

New checks
----------

Every check fails on a hand-edited copy of the RTL in our build folder and
on the draw's mutated netlist, and passes on the RTL. The hand edits change
the module, so they hit every instance.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 36

   * - Survivor
     - Change
     - Check
     - First failure line
   * - seed 2, 95 (control)
     - an aligner's ``primed`` stuck at 1 (group 5)
     - reset_line: a signal split across the reset in traffic, ODU2_LOCK in
       frame 1
     - ``FAIL 208.873 us: ODU2_LOCK frame lock 5 reads 0, expected 1``
       (hand copy: groups 0, 1, 3, 4 and 5, first ``frame lock 0``)
   * - seed 3, 96 (control)
     - the ODU4 stage's ``placed`` stuck at 1
     - errors: two frames without SOF, one word late
     - ``FAIL 128.653 us: LINE_STATUS ODU4 lock reads 1, expected 0``,
       then ``losses of multiframe reads 4, expected 3``
   * - seed 3, 29
     - pair engine 1's range count steps from the other stream's value
     - errors: group 3's range error ahead of group 2's; long counters
     - ``FAIL 112.013 us: ODU2_ERR[2] range errors reads 2, expected 1``;
       long bench ``FAIL 1467.144 us: in frame 130: ODU2_ERR[2] range
       errors reads 123, expected 128``
   * - seed 3, 16
     - bit 6 of pair engine 0's loss-of-frame count stuck at 0
     - long counters: 65 losses of frame
     - ``FAIL 4337.924 us: after 64 loss cycles: ODU2_ERR[0] losses of
       frame reads 0, expected 64``

Results
-------

The confirming draws ran on the RTL of commit 4557564 with the benches of
this record (commit 35e6f43).

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Proved equivalent
     - Main bench alone (all, control)
     - Result
   * - default, run 013
     - 28
     - 19
     - 1
     - 28, 19
     - PASS
   * - default, now
     - 28
     - 19
     - 1
     - 28, 19
     - PASS
   * - seed 2, run 013
     - 27
     - 17
     - 2
     - 27, 17
     - PASS
   * - seed 2, now
     - 27
     - 18
     - 2
     - 27, 18
     - PASS
   * - seed 3, run 013
     - 28
     - 18
     - 1
     - 28, 18
     - PASS
   * - seed 3, now
     - 30
     - 19
     - 1
     - 29, 19
     - PASS

The default draw keeps its survivors 7, 19 and 105. Seed 2 keeps 4, 21, 27,
94 and 105, and seed 3 keeps 91, all for the reasons that run 013 gives.

Coverage over both benches (``--only lock,design,bench,coverage``, all
PASS): lines 99.3% (869 of 875) and branches 98.2% (334 of 340), and 99.1%
and 97.9% by the main bench alone, against bars of 90%. ``make bench``,
``make groups10`` and sign-off's bench check pass.

What stays open
---------------

- The long counters' bench counts for coverage and mutants but not at a
  release, where survivor 16 counts as not caught.
- The loss-of-frame count is not taken to saturation (255 losses need
  17 ms), and neither are the ODU4-level JC error counts (255 OPU4
  multiframes of 80 frames each).
- On the hand copy with every aligner's ``primed`` stuck, group 2 showed no
  failure at this seed. We did not find out why, and the draw's mutant on
  group 5 is caught.
- Gate-level simulation of the new runs is left to the next whole
  sign-off.
