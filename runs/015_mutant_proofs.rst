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

Survivors 7 and 21 with cut macros
----------------------------------

Both open survivors were taken up again on the same RTL, with two changes
to ``prove.py``. A table can now list a macro model as ``cut``. Yosys then
keeps the macro as a black box and turns it inside out (``expose
-evert``), so its input pins become outputs of the unit, compared like any
other output, and its read data becomes an input. The macro registers its
read data, which depends only on its contents and on the history of its
pins. Both copies start with the same contents, so as long as their pins
are equal in every cycle they read the same data, and one read-data input
shared by both copies is exact. A table whose pins may differ gives each
copy its own read data (``separate``) and states in its invariants when the
two are equal. The second change escapes port names that are not plain
identifiers, such as the pins of a cut macro. The miters and scripts of
default_7, default_105, default_7_lane, default_19, seed2_21 and seed2_105
were generated again and are identical to those of the runs above.

``default_7_lane_cut`` states the claim of default_7_lane with the lane's
buffer cut. Without the 8192 memory bits the induction is quick. This
closes the fourth part of survivor 7. The uncut table stays in
``proofs.toml`` but leaves ``MUTANT_FORMAL``.

Survivor 21 is split in three proofs, which meet at the count ports of pair
engine 1 and at the reset of loop engine 1. A channel is called fresh from
an edge with reset until the next change of its toggle.

- ``seed2_21_pair`` compares pair engine 1 with its patch, buffer cut.
  Stream 1's ``count_chan`` differs only while fresh with respect to the
  pair engine's ``rst_q``, every other output is equal, and
  ``count_toggle`` is zero after every edge with ``rst_q``.
- ``seed2_21_release`` takes ``clock_gen`` in multiclock mode with two
  monitors. One follows the pair engine on ``clk_d2``: its ``rst_q`` loads
  ``rst_d2``, its toggle is free but zero after a reset edge, and its
  channel may differ as ``seed2_21_pair`` allows. The other samples at
  every ``clk_d4`` edge, as loop engine 1 does. The proof shows that a
  channel that may differ is fresh with respect to ``rst_d4`` at every
  such edge, and that ``rst_d4`` stays high for at least two ``clk_d4``
  edges. It starts with ``rst_n`` low, all three resets high and ``clk``
  low, and holds ``test_mode`` at 0. Engine ``abc pdr``.
- ``seed2_21_loop`` compares loop engine 1 with itself, context memory cut
  and ``count_chan`` given to each copy on its own. Slot 0's channel may
  differ while fresh with respect to ``rst``, the other slots' are equal,
  and ``rst`` lasts at least two cycles. The read data of the two copies
  are equal unless the last enabled read used different addresses. The
  proof shows ``upd_valid`` and the context writes equal, and ``upd_chan``
  and ``upd_word`` equal while ``upd_valid`` is high. The index and filter
  values differ only while their valid is low. A slot that loads the
  mutant's channel during the reset holds it as pending only while
  ``rst_q`` is high, since ``seen_toggle`` catches up in the second cycle
  of the reset.

``default_7_bus`` and ``default_7_lane_cut`` carry the loop engine's
result on to the ports, as for survivor 7. The pair engine's
``count_chan`` goes to the loop engines only.

We ran::

  make mutant-formal BUILD=build/proof2 THREADS=2 MUTANT_FORMAL="default_7_lane_cut seed2_21_release seed2_21_pair seed2_21_loop"

.. list-table::
   :header-rows: 1

   * - Proof
     - Unit
     - Verdict
     - Time
   * - default_7_lane_cut
     - ``lane``, buffer cut
     - PASS
     - 64 s
   * - seed2_21_release
     - ``clock_gen``
     - PASS
     - 2 s
   * - seed2_21_pair
     - ``pair_engine``, pair 1, buffer cut
     - PASS
     - 158 s
   * - seed2_21_loop
     - ``loop_engine``, engine 1, context memory cut
     - PASS
     - 1506 s

The same four passed before through ``prove.py`` (70, 2, 162 and 1172 s).
These variants failed as they should:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - lane, buffer cut, without the assumption on ``upd_chan`` and
       ``upd_word``
     - FAIL in 8 s, step 1 on ``frequency[7]``
   * - lane, buffer cut, ``in_word`` inverted in bit 0 in one copy
     - FAIL in 8 s, step 1 on the buffer's ``wdata`` pin
   * - pair engine 1 with stream 1's channel inverted in bit 0 at every
       count, in place of the survivor's patch
     - FAIL in 35 s, step 1 on stream 1's ``count_chan``
   * - clock generator, with the loop engine's reset taken one
       ``clk_d4`` edge late
     - FAIL in 3 s, step 84 on the fresh channel
   * - clock generator, with ``rst_d4`` required high at every ``clk_d4``
       edge at which ``rst_clk`` is high, which is false for the first edge
       after a reset is asserted
     - FAIL in 2 s, step 70
   * - loop engine 1 without the assumption on slot 0's channel
     - UNKNOWN in 887 s, base case passed to its depth of 2, induction
       failed
   * - loop engine 1 without the assumption on the reset length
     - UNKNOWN in 1277 s, base case passed to its depth of 2, induction
       failed on the pending and index invariants

The last two variants show only that the induction needs the assumptions.
A base case deep enough to reach an update with the wrong channel (about
ten cycles) was not run.

Survivors 7 and 21 are therefore equal to the RTL at the ports, under the
conditions of all proofs here: both copies start in one state with the
reset applied, the block runs in mission mode, and the memories behave as
their model (a cut macro only needs read data that follow from its pins).
Both failing variants of the clock generator reach a reset asserted again
after a release, so its monitors are not vacuous.

How to rerun
------------

::

  make mutant-formal BUILD=build/proof
  make mutant-formal BUILD=build/proof MUTANT_FORMAL=killed_default_5

The first runs the tables that prove the survivors, two proofs at a time.
default_7_lane and seed2_21 are left out of it, as the cut lane proof and
the three parts of 21 replace them. The second must fail.

The whole list in one command
-----------------------------

After the last tables were committed, the whole list ran in one command
from committed files, at commit 2e6888e, four proofs at a time::

  make mutant-formal BUILD=build/formal_all THREADS=8

It took 30.6 minutes and passed (exit 0)::

  default_7: PASS in 1833 s (loop_engine, smtbmc yices)
  default_7_shadow: PASS in 105 s (apb_regs, smtbmc yices)
  default_7_bus: PASS in 2 s (freq_mux, smtbmc yices)
  default_7_lane_cut: PASS in 76 s (lane, smtbmc yices)
  default_19: PASS in 16 s (odu4_stage, smtbmc yices)
  default_105: PASS in 1482 s (pair_engine, smtbmc yices)
  seed2_21_pair: PASS in 154 s (pair_engine, smtbmc yices)
  seed2_21_release: PASS in 2 s (clock_gen, abc pdr)
  seed2_21_loop: PASS in 1128 s (loop_engine, smtbmc yices)
  seed2_105: PASS in 972 s (pair_engine, smtbmc yices)

Before it, default_105 had passed once more on its own with the committed
``prove.py`` (1545 s), since its first pass ran on an earlier version.
The uncut lane table (default_7_lane) was also given to ``abc pdr`` with a
limit of 9,000 s. It had no answer after 88 minutes and was stopped once
the cut table had passed.

Not checked
-----------

- The proofs take each unit at the parameters of six groups. Other sizes
  were not proved.
- The memories are the macro's behavioural model, so a proof holds for the
  macro only as far as the model is right.
- The checker was not run again on 7, 19 and default 105. Its runs in run
  012 stay undecided.
- Survivors 7 and 21 are proved only with the cut macros and the split of
  their last section. Scan mode (``test_mode`` = 1) is outside the release
  proof. Survivor 96 of seed 3 and the lane survivors of run 013 were not
  tried.
- The killed mutant's table and the variants that must fail are run by
  hand, not by the default list.
