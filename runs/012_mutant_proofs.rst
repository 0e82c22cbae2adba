Mutant proofs
=============

The rule for this round is that every survivor of the three mutant draws
(default seed, ``--seed 2`` and ``--seed 3``) either gets a test that catches
it or is proved equal to the RTL by the equivalence checker. Only a verdict
of "equivalent" counts, and an undecided proof leaves a survivor. The final
draws wait for the RTL changes in progress, so this run builds the procedure
and tries it on the three survivors that run 009 argued equivalent by
reading, and on one mutant that the bench catches.

What the mutant check leaves
----------------------------

We ran the default draw once (``signoff run signoff/desync.toml -j 4 --only
mutants``, 478 s, at commit 29fdcbe) and got the five survivors of run 009,
with the same numbers. The check names each mutant by file, line, change and
the register whose logic holds it, for example::

  note: survivor 19 (all): rtl/odu4_stage.sv:263: bit 0 of a constant inverted in 'if (rst_q) begin', in the logic of u_odu4_stage.mf_count (Yosys's $mux, pin B, bit 0 of 19)

``mutants/mutants.csv`` in the output folder gives the same text with the
number, draw, verdict and the run that caught it. The only mutated design
that it writes is ``mutants/mutated.v``, one flat netlist that holds all
mutants behind a simulation plusarg (``+signoff_mutant=N``). That is not RTL,
so each patch is written by hand from the description. Where the module has
several instances, the patch limits the change to the named one through the
instance's own parameter (``ENGINE == 1``, ``PAIR != 0``).

Procedure
---------

A survivor is a unified diff of the RTL under ``tests/mutants``, named after
its draw and number, whose first line is a comment with the check's own
description. ``make mutant-proofs`` takes every such patch (or those in
``MUTANT_PATCHES``) and runs ``tests/mutants/prove.sh``:

#. The design's source files are copied to ``$(BUILD)/mutants/reference``,
   synthesized there as the flow does, and proved equal to their own netlist
   from reset. This is redone only when the RTL changes.
#. For each patch, the copy is copied again and the patch applied with no
   fuzz. A patch that no longer applies fails.
#. The mutated RTL, written flat, is proved against the netlist of step 1.

The checker accepts word-level cells only in the golden design, and refuses
a flat RTL as candidate. The mutated RTL is therefore proved through the
netlist of the RTL, and both proofs must pass. Both start from reset with
free registers, ``rst_n`` and ``presetn`` low, and a wall-clock budget of
900 s. The checker takes the resets as the clears of the
reset synchronizers and counts no clock tick, so the release sequence is
compared as well and no output is left out. Its exit code gives the verdict
(0 equivalent, 1 not equivalent, 2 undecided). The tool's keys and messages
are in ``tools/README.rst``.

One patch is proved with::

  make mutant-proofs BUILD=build/mut_h5 MUTANT_PATCHES=tests/mutants/default_19.patch

Results
-------

All proofs ran on the RTL of commit 4557564 with four threads. Step 1 took
32 s (synthesis 11 s, the proof about 20 s)::

  reference: equivalent in 32 s

.. list-table::
   :header-rows: 1

   * - Mutant (default draw)
     - Change
     - Verdict
     - Time
   * - 7 (all modules)
     - loop engine 1 ``context_valid`` kept through the line reset
     - undecided
     - 903 s
   * - 19 (all modules)
     - ``mf_count`` reset to 1
     - undecided
     - 902 s
   * - 105 (control)
     - pair engine 0 ``fill`` kept through the line reset
     - undecided
     - 903 s
   * - 5 (all modules), caught by the apb run
     - ``pslverr`` inverted
     - not equivalent
     - 178 s

The three survivors ran in one run of ``make mutant-proofs`` (45 minutes),
and the checker's own lines for it are in ``tools/log_excerpts.rst``.

None of the three survivors is proved, so all three stay survivors under
this round's rule, and each needs a test or a proof that the checker can
finish.

Why the proofs stay open
------------------------

The checker proves a sequential claim by finding a relation between the
registers of the two designs. Its help lists no key for a bounded search or
for induction to a given depth. For survivor 19 the needed relation is an
implication and not an equality. ``mf_count`` differs only until the first
multiframe start after a reset, while ``mf_marked`` is low, and ``pending``
differs only while ``pending_valid`` is low. The search found no such
relation, and said so for the ODU4 stage alone as well. It named
``mf_count[1]`` as a register that differs in a state the mutated design can
reach (the line is in ``tools/log_excerpts.rst``).

Survivors 7 and 105 need relations of the same kind, across the
configuration shadow and the aligners. We also tried these settings on
survivor 19, all undecided:

.. list-table::
   :header-rows: 1

   * - Scope and setting
     - Verdict
     - Time
   * - ODU4 stage alone, mutated netlist against the RTL
     - undecided
     - 554 s
   * - ODU4 stage alone, registers without reset paired between the designs
     - undecided
     - 274 s
   * - whole block, registers without reset chosen after the reset
     - undecided
     - 786 s

The last setting lets the checker pick the values of registers without a
reset after the reset, which weakens the claim, and would not have counted.
The checker's help asks for relation lines in its hint files, which could
state the missing relation, but the pages that describe the hint files are not
installed on the machine.

The checker also gave no answer for mutant 1 of the draw (``last_word``
stuck at 0 in the ODU4 stage), which the errors run catches, after 903 s. Its
difference needs a framed ODU4 multiframe at the input, so "not equivalent"
is found only for a mutant that shows within a few cycles. The caught mutant
of this record is therefore 5.

Not checked
-----------

- The draws with ``--seed 2`` and ``--seed 3`` were not run here, and the
  default draw ran on the RTL before commits 4ee1aee and 4557564. The final
  draws come after the RTL changes.
- Survivors 92 and 99 of the default draw were not tried. Both differ at the
  ports (run 009), so no proof can pass for them, and they need tests.
- A budget beyond 900 s was not tried for the top-level proofs.
- The second proof alone says nothing about the RTL. A mutant counts as
  equivalent only with the first proof passed in the same folder, which
  ``prove.sh`` checks before it tries any patch.
