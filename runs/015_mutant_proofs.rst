Mutant proofs in the open formal tools
======================================

Run 013 left five survivors that we believed equivalent by reading: 7, 19
and 105 of the default draw, and 21 and 105 of the ``--seed 2`` draw. The
equivalence checker had left the first three undecided (run 012). This run
gives the two ``--seed 2`` survivors to the checker as well, and proves
the survivors where it gave no proof with a sequential equivalence proof
in Yosys and SymbiYosys. All runs are on the RTL of commit 4557564.

Equivalence checker on the seed 2 survivors
-------------------------------------------

Both patches are limited to pair engine 1 through ``PAIR == 1``, as the
others are limited to their instance. Survivor 21 resets bit 0 of stream
1's ``count_chan`` to 1. Survivor 105 writes ``jc1`` and ``jc2`` on every
word at column 1, because the mutated term is shared by both enables in
the check's netlist. We ran::

  make mutant-proofs BUILD=build/proof THREADS=2 MUTANT_PATCHES="tests/mutants/seed2_21.patch tests/mutants/seed2_105.patch"

.. list-table::
   :header-rows: 1

   * - Survivor
     - Verdict
     - Time
   * - reference (RTL against its own netlist)
     - equivalent
     - 46 s
   * - seed 2, 21
     - not equivalent, at the read address of loop engine 1's context memory
     - 212 s
   * - seed 2, 105
     - undecided
     - 903 s

The checker compares the macros at their pins, so the difference that it
names for 21 is at a memory pin and not at a port of the block. Its lines are
in ``tools/log_excerpts.rst``. Neither verdict proves a survivor.

Procedure
---------

``make mutant-formal`` runs ``tests/mutants/formal/prove.py`` on the tables
of ``tests/mutants/formal/proofs.toml``. A table names the patch, the design
unit with the parameters that it has in ``desync`` at six groups, the
registers that may differ, a file of invariants and the proof depth. For each
table:

#. Yosys reads the unit twice with ``read_slang``, from the tree and from a
   patched copy, flattens it, maps the memories to registers (the macro's
   behavioural model from ``sim/``) and exposes every register as a port.
#. A miter feeds both copies the same inputs, the reset among them, and
   starts them from one state, whatever it is, by assuming every register
   and memory word equal in the first cycle.
#. Every output must be equal in every cycle, and every register from the
   second cycle on. The registers that the mutant changes are listed as
   free, and the file of invariants says when they are equal. All of these
   are assertions, proved together by k-induction (SymbiYosys 0.68, smtbmc with
   Yices 2.7.0, Yosys 0.69).
#. Only PASS passes. FAIL, UNKNOWN, a time-out (3600 s) or an error fails the
   target.

The solver first checks that the assumptions of each step can be met, so a
proof can't pass on contradictory assumptions. No input is constrained
except where a table says so:

- default_7, seed2_21 and seed2_105 hold the reset input in the first
  cycle, which is the reset that the unit sees.
- default_7 assumes a property of ``chan_en`` that default_7_shadow proves
  of its driver.
- default_7_bus and default_7_lane give each copy its own update channel
  and word, and assume them equal while the update's valid is high.
The RTL's own assertions are left out of the miters, since they rest on the
block's input sequences. The installed Yices can pass a false property on a
64-bit sum. The widest sum in these units has 39 bits (the lane's NCO
increment), so we kept Yices.

Results
-------

``killed_default_5`` is mutant 5 of the default draw (``pslverr``
inverted), which the apb run catches. Its proof fails at once::

  killed_default_5: FAIL in 2 s (apb_regs, smtbmc yices)
    engine_0 (smtbmc yices) returned FAIL for basecase
    step 1: assert (gold_pslverr == gate_pslverr);

The proofs of the pair engines, the loop engine and the lane take 20 to 40
minutes each, so the whole target was not run in one go. default_19,
default_7_bus, default_7_shadow, seed2_105 and killed_default_5 ran through
``make mutant-formal BUILD=build/proof THREADS=2``. The others ran one at a
time through ``prove.py`` with the committed tables and invariants.
default_105 ran on an earlier ``prove.py`` that called the start flag
``checking`` in place of ``settled``, which is the same signal for a proof
without reset cycles.

.. list-table::
   :header-rows: 1

   * - Proof
     - Unit
     - Invariant
     - Verdict
     - Time
   * - default_19
     - ``odu4_stage``
     - ``mf_count`` equal while ``mf_marked``, ``pending`` equal while
       ``pending_valid``
     - PASS
     - 14 s
   * - default_105
     - ``pair_engine``, pair 0
     - each stream's ``fill`` equal, or ``pack_forget`` pending for it, or
       neither ``mframe_lock`` nor ``mfas_good`` set and no
       ``pack_valid`` for it
     - PASS
     - 1684 s
   * - seed2_105
     - ``pair_engine``, pair 1
     - ``jc1`` and ``jc2`` equal in a locked frame once its aligner is past
       word 0 of their row, and ``jc_cm`` equal while ``jc_valid``
     - PASS
     - 1060 s
   * - default_7
     - ``loop_engine``, engine 1
     - ``context_valid`` equal except in the cycle after ``rst_q``, the
       pipeline values equal while their valid is high
     - PASS
     - 2363 s
   * - default_7_shadow
     - ``apb_regs``
     - ``cfg_chan_en`` zero after a cycle with ``rst_q``
     - PASS
     - 95 s
   * - default_7_bus
     - ``freq_mux``
     - outputs equal when engine 1's channel and word differ only while
       ``upd1_valid`` is low
     - PASS
     - 1 s
   * - default_7_lane
     - ``lane``
     - outputs equal when the update's channel and word differ only while
       ``upd_valid`` is low
     - TIMEOUT (base case passed, induction without answer)
     - 3604 s
   * - seed2_21
     - ``pair_engine``, pair 1
     - none
     - FAIL
     - 287 s

Four checks of the harness itself failed as they should:

- With every register of survivor 19 required equal, the proof fails at
  step 1 on ``mf_count``, which shows that the patch reaches the copy.
- Without the invariants of ``default_19.sv``, induction fails (UNKNOWN in
  13 s).
- default_7_bus without its assumption fails at step 1 on ``entry[0]``.
- default_7_shadow with ``cfg_chan_en`` required zero in every cycle fails
  at step 1.

Survivor 19 needs no reset assumption. The mutant's count differs only until
the first multiframe start, which sets ``mf_marked``, and the residue taken
from it is used only once ``pending_valid`` is set.

For survivor 105 of the default draw the first word of a stream after a
reset is never locked, so ``pack_forget`` clears the kept fill before a
``pack_valid`` can use it.

Survivor 105 of seed 2 needs the reset and depth 3. A write to ``jc1`` on a
word that is not valid names the position after the one in the aligner, so
it comes only while the aligner holds word 0 of the row. The frame's own
word 1 then writes the byte again before row 2 reads it, or clears
``mframe_lock`` if it is not locked. An aligner that finds a new frame in
between goes back to row 0.

The proof of survivor 7 has four parts. At the scope of the loop engine the
mutant's flags differ in the cycle after ``rst_q``, and the filter values
that follow from the context read in that cycle reach ``upd_word`` while
``upd_valid`` is low. ``default_7`` therefore compares ``upd_word`` only
while ``upd_valid`` is high, and assumes that ``chan_en`` is zero in every
cycle after one with ``rst_q``. ``default_7_shadow`` states that assumption
on the APB registers, whose configuration shadow is cleared by their own
``rst_q``. Both ``rst_q`` load ``rst_d4`` on ``clk_d4``, so they are the same
flag from the first ``clk_d4`` edge on. ``default_7_bus`` and
``default_7_lane`` state that the frequency bus and the lanes, the only
readers of engine 1's updates, ignore the channel and word of an update
whose valid is low. A lane's own valid is ``upd1_valid`` gated by the
channel, so it is low in both copies whenever the channels may differ.
Together the four would carry the equality to the ports of the block.

Three of the four parts pass. The lane proof ran into the one-hour limit
with its base case passed and the induction still in the solver, so
survivor 7 stays open. The lane uses ``upd_word`` only in ``frequency[c]
<= upd_word`` under ``upd_valid``, and its miter has no invariant beyond
equal registers. The next step is a smaller unit for it, or a longer
limit.

Survivor 21 stays open. ``count_chan`` is a port of the pair engine, and
the proof fails at once::

  seed2_21: FAIL in 287 s (pair_engine, smtbmc yices)
    engine_0 (smtbmc yices) returned FAIL for basecase
    step 1: assert (gold_count_chan == gate_count_chan);

Loop engine 1 loads the value into ``hold_index`` while no count is
pending, and from there it reaches the read address of the context memory,
where the checker saw the difference, and ``upd_chan``. We expect both to
differ only in cycles without a read or an update, because the value is
read only if a count is pending right after the reset. Whether one can be
depends on how the resets of pair engine 1 and loop engine 1 overlap, so a
proof needs both engines on their own clocks with the release sequence of
``clock_gen``, and the two consumer proofs of survivor 7 for ``upd_chan``.
We did not build it.

How to rerun
------------

::

  make mutant-formal BUILD=build/proof
  make mutant-formal BUILD=build/proof MUTANT_FORMAL=killed_default_5

The first runs every table but the killed mutant, two proofs at a time,
and fails while survivors 7 and 21 are open. The second must fail.

Not checked
-----------

- The proofs take each unit at the parameters of six groups. Other sizes
  were not proved.
- The memories are the macro's behavioural model, so a proof holds for the
  macro only as far as the model is right.
- The checker was not run again on 7, 19 and default 105. Its runs in run
  012 stay undecided.
- Survivors 7 and 21 are neither proved nor caught (see above). Survivor 96 of
  seed 3 and the lane survivors of run 013 were not tried.
