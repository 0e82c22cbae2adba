Mutant draws of three seeds
===========================

After the register crossing fix and the saturated NCO (commits 4ee1aee and
4557564), we drew the mutants again with the default seed, ``--seed 2`` and
``--seed 3``, each in its own output folder::

  signoff run signoff/desync.toml -j 4 --only mutants [--seed N] --out build/...

On the bench of commit 6e174c4 the default draw and seed 3 passed, and
seed 2 failed its bar over all modules with 23 of 30 again. The default
draw had already lost survivors 92 and 99 of run 009 to the checks of the
specification's three points settled in this round (the APB setup phase
without access, and both loop engines' rotation phase after a line
reset). Every survivor
was then read against the specification and the interface document. Eleven
got a test that catches them at the ports, each seen to fail on a hand-edited
copy of the RTL and on the check's own mutated netlist.

New checks
----------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Survivor
     - Change
     - Check that catches it, and the first failure line
   * - seed 2, 9
     - ``clk`` inverted at its own clock gate
     - The line inputs change midway between the ``clk`` edges, so the
       reset run's check that the word at A+31 is ignored sees the shift.
       ``word at A+31 ignored: ODU4 lock shown 1530 clk cycles before the
       frame that gives it``
   * - seed 2, 10
     - lane 1 ignores its frequency words
     - burst run: Cm 15,232 forced on ODU0 7 of groups 1 and 3 with kp 0 and
       SHIFT 0, and the NCO rate of every sending channel checked against
       its frequency words. ``channel 15 sent 1743 half-words where its
       frequency words give 1749.7``
   * - seed 2, 15
     - a gap bit lost on ODU0 3 of pair engine 0
     - offsets run: Cm 15,100 on channel 3. ``lane 0 channel 3 sent
       ad52f0e5, expected ad52e588 at byte 22864``
   * - seed 2, 106 (control)
     - lane 3 ignores channel 28's frequency words
     - offsets run: Cm 15,232 on channel 28, whose buffer then overflows.
       ``lane 3 channel 28 sent b615a115, expected 66bb658a at byte 30688``
   * - seed 2, 3
     - group 3 extracts on frame lock alone
     - enables run: one wrong MFAS on group 3, after which every ODU0 must
       restart after a new JC. ``frequency word 473722950 for channel 26
       without a count``
   * - seed 3, 109 (control)
     - group 1's ODU4 range count stuck
     - offsets run: a Cm below range in group 1's ODU4 JC.
       ``ODU4_ERR[1] range errors reads 0, expected 1``
   * - seed 3, 106 (control)
     - an aligner's bad-frame count restarts at 1
     - enables run: four frames with a wrong FAS on group 0, one short of a
       loss of frame. ``no frequency word for channel 2's count 15167``
   * - seed 3, 30
     - lane 2 channel 7 stops whenever its fill is below START
     - offsets run: START above any fill for 10 us while only ODU0 7 carries
       data. ``LANE_ERR[2] overflows reads 192, expected 0``
   * - seed 3, 15
     - lane 4 clears the backlog of channel 0 for channel 4
     - offsets run: a JC CRC error keeps channel 36 idle for a multiframe
       while channel 32 sends. ``lane 4 channel 32 sent 02bfd421, expected
       84d798f2 at byte 22880``

The last kill fires 4 us before the offsets run ends, so a shorter run would
lose it.

Results
-------

The confirming draws ran on the bench of commit 0d11285 and the RTL of
commit 4557564.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Proved equivalent by the check
     - Result
   * - default, before
     - 28
     - 19
     - 1
     - PASS
   * - default, after
     - 28
     - 19
     - 1
     - PASS
   * - seed 2, before
     - 23
     - 16
     - 2
     - FAIL
   * - seed 2, after
     - 27
     - 17
     - 2
     - PASS
   * - seed 3, before
     - 26
     - 16
     - 1
     - PASS
   * - seed 3, after
     - 28
     - 18
     - 1
     - PASS

Survivors left
--------------

Thirteen survivors are neither caught nor proved. The equivalence checker
left survivors 7, 19 and 105 of the default draw undecided after 900 s each
(run 012), so none of them counts as proved, and no proof was tried on the
others.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Survivor
     - Change
     - Why no run sees it
   * - default, 7
     - loop engine 1's ``context_valid`` kept through a line reset
     - The channel enables clear every flag in the reset, as run 009
       argues. Proof undecided.
   * - default, 19
     - ``mf_count`` reset to 1
     - The reset value never reaches r4 (run 009). Proof undecided.
   * - default, 105 (control)
     - pair engine 0's ``fill`` kept through a line reset
     - The first word after the reset clears it (run 009). Proof undecided.
   * - seed 2, 21
     - reset value of ``count_chan`` in pair engine 1
     - read only after a new count, so probably equivalent. Not proved.
   * - seed 2, 105 (control)
     - a JC byte of pair engine 1 taken without lock
     - The value is always overwritten by the real word, or never used,
       because lock is constant within a frame. Not proved.
   * - seed 3, 96 (control)
     - the ODU4 stage's ``placed`` stuck at 1
     - Unplaced words come only before the first SOF or after a missing
       SOF, and no run sends a missing SOF. Not analysed further.
   * - seed 2, 4
     - lane 1 refills its staging register a cycle late when two channels
       need a fetch
     - Shows only in the exact carry timing of the NCOs.
   * - seed 2, 27
     - an NCO accumulator's bit 3 inverted at every write
     - A step of 8 in 2^32, seen only in the exact carry timing.
   * - seed 2, 94 (control)
     - lane 0's round robin restarts after an idle cycle
     - The interface document gives the order, but the bench can't tell
       which channels are due in a cycle.
   * - seed 3, 91 (control)
     - an NCO accumulator not cleared on reset or disable
     - The bench does not know the accumulator's start, so carry timing is
       judged only within one carry.
   * - seed 3, 16
     - bit 6 of an ODU2 loss-of-frame count stuck
     - needs 64 losses of frame, about 3.5 ms of traffic
   * - seed 3, 29
     - a range count indexed by the wrong stream
     - needs 255 range errors on group 3, about 2.8 ms of traffic
   * - seed 2, 95 (control)
     - an aligner's ``primed`` flag stuck at 1
     - shows only for a FAS split across a line reset, which the bench's
       streams can't place

The four lane survivors need an exact lane model in the bench, which tracks
each NCO accumulator from its start. The two long counters are past the
40 s simulation budget of the bench. Every draw passes sign-off's bars.

Not checked
-----------

- Gate-level simulation of the new bench runs in the next whole sign-off.
- Draws with seeds other than 1, 2 and 3 were not run.
