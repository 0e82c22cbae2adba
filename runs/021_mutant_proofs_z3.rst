Mutant proofs on z3
===================

The sequential proofs of run 015 ran on smtbmc with Yices 2.7.0. The
installed Yices can pass a false property on a 64-bit sum, so we gave every
proof whose unit adds 32 bits or more to z3 as well. The RTL of the units is
that of run 015 (commit 4557564). The ODU4 stage and the status path are
being changed on other branches, but the lane, the loop engine and the pair
engine are not, and the proofs here ran on the RTL of this branch.

Wide sums
---------

We listed the adders of every unit in ``proofs.toml`` after ``proc``,
``flatten``, ``memory_map`` and ``opt -fast``, which leaves them at the
width that the SMT model gets. The proof's own counter and invariants add
no more than 8 bits.

.. list-table::
   :header-rows: 1

   * - Unit
     - Proofs
     - Sums of 32 bits or more
   * - ``lane``
     - default_7_lane, default_7_lane_cut
     - the NCO increment with its fill term (39 bits) and the NCO sum (33
       bits), eight of each
   * - ``loop_engine``
     - default_7, seed2_21_loop
     - the frequency word (38 bits), the integral sum (37 bits) and the
       product by ``KF`` (37 bits)
   * - ``pair_engine``
     - default_105, seed2_105, seed2_21, seed2_21_pair
     - the index of ``cm_seen`` and the byte aligner's part-select offset,
       which the frontend computes in 32 bits
   * - ``apb_regs``, ``odu4_stage``, ``freq_mux``, ``clock_gen``
     - default_7_shadow, killed_default_5, default_19, default_7_bus,
       seed2_21_release
     - none (widest sums of 10, 19, 4 and 5 bits)

The pair engine's sums are index arithmetic on small operands. They are
still 32-bit additions in the model, so those proofs are run on z3 too. ``apb_regs`` has 32-bit products of the group number by 8 and 16 for
its part-selects, and no wide sum.

Procedure
---------

A table in ``proofs.toml`` can now list several engines (``engines``).
``make mutant-formal`` runs each proof on every engine of its table, each
in its own folder (``$(BUILD)/mutant_formal/NAME/ENGINE``), and passes only
if all of them pass. ``MUTANT_ENGINE`` runs the named proofs on one engine
alone, ``MUTANT_TIMEOUT`` sets the limit per proof, and ``MUTANT_PROOFS``
takes another file of tables. The eight tables of the four units with wide
sums list ``smtbmc yices`` and ``smtbmc z3``. An ``abc`` engine now has
its traces replayed by z3 (``aigsmt z3``), which changes no verdict of the
release proof, since PDR works on the bit level.

``variants.toml`` holds weakened tables that must fail. Each ``_equal``
table requires every register equal, so the mutant, or the separate
channel of the loop engine, breaks it in the first cycles, and
``default_7_lane_cut_open`` drops the assumption on the update's channel
and word. We ran (Z3 4.13.3, the same SymbiYosys and Yosys as run 015),
never more than two proofs at a time::

  make mutant-formal BUILD=build/z3_a THREADS=2 MUTANT_ENGINE="smtbmc z3" MUTANT_TIMEOUT=3600 MUTANT_FORMAL=default_7
  make mutant-formal BUILD=build/z3_b THREADS=2 MUTANT_ENGINE="smtbmc z3" MUTANT_TIMEOUT=900 MUTANT_FORMAL="default_7_lane_cut seed2_21_pair"
  make mutant-formal BUILD=build/z3_c THREADS=2 MUTANT_ENGINE="smtbmc z3" MUTANT_TIMEOUT=3468 MUTANT_FORMAL=seed2_21_loop
  make mutant-formal BUILD=build/z3_d THREADS=2 MUTANT_ENGINE="smtbmc z3" MUTANT_TIMEOUT=3308 MUTANT_FORMAL=default_105
  make mutant-formal BUILD=build/z3_e THREADS=2 MUTANT_ENGINE="smtbmc z3" MUTANT_TIMEOUT=3016 MUTANT_FORMAL=seed2_105
  make mutant-formal BUILD=build/z3_bad THREADS=2 MUTANT_ENGINE="smtbmc z3" MUTANT_TIMEOUT=600 MUTANT_FORMAL=killed_default_5
  make mutant-formal BUILD=build/z3_bad THREADS=2 MUTANT_PROOFS=tests/mutants/formal/variants.toml MUTANT_TIMEOUT=600 \
    MUTANT_FORMAL="default_7_lane_cut_open seed2_21_pair_equal default_7_equal seed2_21_loop_equal default_105_equal seed2_105_equal"

Results
-------

.. list-table::
   :header-rows: 1

   * - Proof
     - Yices
     - z3
     - Bad variant on z3
   * - default_7
     - PASS, 1833 s
     - PASS, 719 s
     - default_7_equal: FAIL in 11 s, step 1 on ``context_valid``
   * - default_7_lane_cut
     - PASS, 76 s
     - PASS, 447 s
     - default_7_lane_cut_open: FAIL in 6 s, step 1 on ``frequency[7]``
   * - seed2_21_loop
     - PASS, 1128 s
     - PASS, 325 s
     - seed2_21_loop_equal: FAIL in 1 s, step 1 on ``hold_index[0]`` and
       the context read address
   * - seed2_21_pair
     - PASS, 154 s
     - PASS, 246 s
     - seed2_21_pair_equal: FAIL in 29 s, step 1 on ``count_chan``
   * - default_105
     - PASS, 1482 s
     - TIMEOUT, 3316 s (base case passed, induction without answer)
     - default_105_equal: FAIL in 49 s, step 1 on ``fill[1]``
   * - seed2_105
     - PASS, 972 s
     - TIMEOUT, 3024 s (base case passed to depth 3, induction without
       answer)
     - seed2_105_equal: FAIL in 45 s, step 1 on ``jc2[0]``
   * - default_7_lane (uncut, not in the default list)
     - TIMEOUT, 3604 s
     - not run
     - 
   * - seed2_21 (uncut, replaced by its three parts)
     - FAIL, 287 s
     - not run
     - 
   * - killed_default_5 (no wide sum)
     - FAIL, 2 s
     - FAIL, 2 s, step 1 on ``pslverr``
     - 

z3 proves the lane and loop engine proofs of survivors 7 and 21, so their
verdicts no longer rest on Yices alone. It gave no answer on the two proofs
of survivor 105 within the time left, so they stay open::

  default_105: TIMEOUT in 3316 s (pair_engine, smtbmc z3)
    no answer within 3308 s
  seed2_105: TIMEOUT in 3024 s (pair_engine, smtbmc z3)
    no answer within 3016 s

The Yices figures are those of run 015 (the one-command run at commit
2e6888e, four proofs at a time, where there is one), not run again. The z3
figures are from two proofs at a time, so the times compare only roughly.
Every z3 base case passed within 15 s, and the time went into the
induction step.

The weakened tables fail in the base case, as they did on Yices, which
shows that z3 sees the patch and finds a counterexample in each unit::

  default_7_equal: FAIL in 11 s (loop_engine, smtbmc z3)
    engine_0 (smtbmc z3) returned FAIL for basecase
    step 1: assert (gold_context_valid == gate_context_valid);
  default_7_lane_cut_open: FAIL in 6 s (lane, smtbmc z3)
    engine_0 (smtbmc z3) returned FAIL for basecase
    step 1: assert (gold_frequency_7_ == gate_frequency_7_);

They do not reach the induction step. The two loop engine variants of run
015 that fail only there (no assumption on slot 0's channel, or on the
reset length, UNKNOWN on Yices after 887 and 1277 s) were not run on z3,
because the two pair engine proofs held both solver slots until their
limits ran out.

Not checked
-----------

- default_7_lane and seed2_21 were not run on z3. Neither is in the
  default list, since default_7_lane_cut and the three parts of survivor 21
  replace them, and seed2_21 is a failing proof, which a solver that passes
  false properties does not put at risk.
- The variants of run 015 that were patches applied by hand (the lane's
  ``in_word`` inverted, pair engine 1's channel inverted, the two clock
  generator variants) were not run again. The clock generator has no wide
  sum.
- The Yices figures were not measured again on this branch.
- ``abc pdr`` with ``aigsmt z3`` was not tried on the two proofs that z3
  left undecided, for lack of time.

Open
----

- default_105 (survivor 105 of the default draw) and seed2_105 (survivor
  105 of seed 2) are proved by Yices only. Their sums are 32-bit index
  arithmetic, narrower than the 64-bit sum on which Yices is known to fail, but
  until z3 or ``abc pdr`` with ``aigsmt z3`` passes them, both survivors
  are open. The next step is a limit of several hours on smtbmc z3, or
  ``abc pdr``.
- Their tables list z3, so ``make mutant-formal`` fails until then.
