Mutant draws after the new tests
================================

The three draws of run 013 were run again on the bench of commit bcc7351,
which holds the lane checks of run 016 and the framing and long-counter
checks of run 017. The RTL is that of commit 4557564 and did not change.
Each draw ran in its own folder, at the same time as the others::

  signoff run signoff/desync.toml -j 4 --only mutants --out build/final_mut_default
  signoff run signoff/desync.toml -j 4 --only mutants --seed 2 --out build/final_mut_2
  signoff run signoff/desync.toml -j 3 --only mutants --seed 3 --out build/final_mut_3

They took 11.2, 11.4 and 10.8 minutes. The counts include the long-counter
bench, which sign-off takes as an extra bench for mutants and coverage but
not at a release. The last column gives the share that the design's own
bench reaches alone, as the check prints it.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Proved equivalent by the check
     - Result
     - Main bench alone, all / control
   * - default, run 013
     - 28
     - 19
     - 1
     - PASS
     -
   * - default
     - 28
     - 19
     - 1
     - PASS
     - 93.3% / 95.0%
   * - seed 2, run 013
     - 27
     - 17
     - 2
     - PASS
     -
   * - seed 2
     - 29
     - 19
     - 2
     - PASS
     - 96.7% / 95.0%
   * - seed 3, run 013
     - 28
     - 18
     - 1
     - PASS
     -
   * - seed 3
     - 30
     - 20
     - 1
     - PASS
     - 96.7% / 100.0%

The check's own lines::

  default: PASS  mutants      2 of 2 items passed, 672 s
  seed 2:  PASS  mutants      2 of 2 items passed, 680 s
  seed 3:  PASS  mutants      2 of 2 items passed, 642 s

Survivors
---------

Eight of the thirteen survivors of run 013 are now caught by the bench,
the four lane survivors through the checks of run 016 and the four
framing and counter survivors through those of run 017. Seed 3's survivor
16 is caught only by the long-counter bench (``desync_long_tb``,
``+test=counters``), so it counts as a survivor at a release.

Five survivors are left in the draws: 7, 19 and 105 of the default draw and
21 and 105 of seed 2. Run 015 proves all five equal to the RTL with
sequential proofs in the open formal tools, where the equivalence checker
gave no proof. Survivors 7 and 21 are proved in parts that meet at unit
ports, and two of those parts cut a register file out of the unit (run
015 gives the conditions).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Survivor
     - Change
     - Outcome
   * - default, 7
     - loop engine 1's ``context_valid`` kept through a line reset
     - proved in four parts, the lane's with its buffer cut (run 015)
   * - default, 19
     - ``mf_count`` reset to 1
     - proved (run 015)
   * - default, 105 (control)
     - pair engine 0's ``fill`` kept through a line reset
     - proved (run 015)
   * - seed 2, 105 (control)
     - a JC byte of pair engine 1 taken without lock
     - proved (run 015)
   * - seed 2, 21
     - reset value of ``count_chan`` in pair engine 1
     - proved in three parts: pair engine, reset release and loop engine
       (run 015); the equivalence checker reports a difference at a memory
       pin, which the loop engine's proof shows never reaches an update

Not checked
-----------

- Gate-level simulation of the new checks runs in the next whole sign-off,
  not here.
- Draws with other seeds were not run.
