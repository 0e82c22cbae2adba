Survivor 7 of desync_odu4 at ten groups
=======================================

Survivor 7 of the top's default draw is ``'!rst_q'`` stuck at 1 in the
update of ``context_valid`` (``rtl/loop_engine.sv`` line 284,
``u_loop_engine_1``). Loop engine 1 then keeps its context flags through a
line reset. Runs 015 and 021 proved it at six groups on release 1.1. Here it
is proved at the derivative's size on its frozen RTL (d51fa09), where
``desync_odu4`` gives loop engine 1 ``ENGINE`` 1, ``SLOTS`` 5 and ``BASE``
5 (groups 5 to 9, channels 40 to 79).

What changed since release 1.1
------------------------------

``git diff 5283bdf d51fa09 -- rtl/`` touches three of the four units of the
proof:

- ``loop_engine``: only the reset condition of the assertion
  ``a_no_overwrite``, which the miters leave out. The mutated line is the
  same, so ``tests/mutants/odu4/survivor_7.patch`` is the patch of release
  1.1 under its new name, and it applies to d51fa09 with no fuzz.
- ``apb_regs``: new status path (banks in the partitions) and a
  ``rst_clk`` input. The configuration shadow is still cleared by its own
  ``rst_q``, which loads ``rst_d4`` on ``clk_d4``, so the part proof was
  redone at ``GROUPS`` 10.
- ``lane`` and ``freq_mux``: unchanged and without a size parameter. Both
  proofs were run again on d51fa09 so that the derivative's set stands on
  its own RTL.

In ``desync_odu4`` the loop engines, ``apb_regs`` and ``freq_mux`` take the
same ``clk_d4`` and ``rst_d4`` nets. Engine 1's update reaches the lanes of
groups 5 to 9 through the decode in ``desync_odu4`` (``group_upd_valid`` is
``upd1_valid`` gated by the group of ``upd1_chan``) and through
``odu2_pair``, which wires it to ``u_lane`` without a register. The decode
is combinational and was checked by reading, not proved.

Proofs
------

The tables are in ``tests/mutants/formal/odu4.toml``:

- ``odu4_7`` compares loop engine 1 at ``SLOTS`` 5 with its patch. The
  context memory is cut (the read data is one input shared by both copies),
  since the write data may differ only while the write enable is low, which
  the model ignores. Invariants ``odu4_7.sv``: the flags differ only in the
  cycle after ``rst_q``, the pipeline values are equal while their valid is
  high, and ``chan_en`` is assumed zero in every cycle after one with
  ``rst_q``. ``upd_valid``, ``upd_chan`` and every macro pin but the write
  data are compared in every cycle.
- ``odu4_7_shadow`` proves that assumption of ``apb_regs`` at ``GROUPS`` 10
  (``default_7_shadow.sv``, all 80 bits of ``cfg_chan_en``).
- ``odu4_7_bus`` and ``odu4_7_lane`` (lane buffer cut) prove that the
  frequency bus and a lane ignore an update's channel and word while its
  valid is low (``default_7_bus.sv``, ``default_7_lane.sv``).

Every table runs on smtbmc with z3. The loop engine has sums of 37 and 38
bits and the lane of 33 and 39 bits (run 021). The sums of ``apb_regs`` and
``freq_mux`` were not listed again, so they run on z3 as well.

::

  make mutant-formal-odu4 THREADS=2 BUILD=build/f7 MUTANT_TIMEOUT=3600 MUTANT_ODU4_FORMAL=odu4_7
  make mutant-formal-odu4 THREADS=2 BUILD=build/f7s MUTANT_TIMEOUT=3600 MUTANT_ODU4_FORMAL=odu4_7_shadow
  make mutant-formal-odu4 THREADS=2 BUILD=build/f7b MUTANT_TIMEOUT=900 MUTANT_ODU4_FORMAL=odu4_7_bus
  make mutant-formal-odu4 THREADS=2 BUILD=build/f7l MUTANT_TIMEOUT=3600 MUTANT_ODU4_FORMAL=odu4_7_lane
  make mutant-formal-odu4 THREADS=2 BUILD=build/f7v MUTANT_TIMEOUT=900 \
    MUTANT_ODU4_PROOFS=tests/mutants/formal/odu4_variants.toml \
    MUTANT_ODU4_FORMAL="odu4_7_shadow_always odu4_7_bus_open"
  make mutant-formal-odu4 THREADS=2 BUILD=build/f7v2 MUTANT_TIMEOUT=900 \
    MUTANT_ODU4_PROOFS=tests/mutants/formal/odu4_variants.toml \
    MUTANT_ODU4_FORMAL="odu4_7_equal odu4_7_lane_open odu4_7_open"

The other tables ran one at a time beside the induction of ``odu4_7``,
so no more than three solver processes ran at once.

.. list-table::
   :header-rows: 1

   * - Table
     - Unit
     - Verdict
     - Bad variant, same engine
   * - odu4_7
     - ``loop_engine``, engine 1, ``SLOTS`` 5, context memory cut
     - PASS, 852 s (smtbmc z3)
     - odu4_7_equal (flags required equal): FAIL in 1 s, step 1 on
       ``context_valid``; odu4_7_open (no assumption on ``chan_en``,
       depth 4): FAIL in 2 s, step 3 on ``context_valid``
   * - odu4_7_shadow
     - ``apb_regs``, ``GROUPS`` 10
     - PASS, 3 s (smtbmc z3)
     - odu4_7_shadow_always (``cfg_chan_en`` zero in every cycle): FAIL
       in 2 s, step 1
   * - odu4_7_bus
     - ``freq_mux``
     - PASS, 2 s (smtbmc z3)
     - odu4_7_bus_open (no assumption on the update): FAIL in 1 s, step 1
       on ``entry[5]``
   * - odu4_7_lane
     - ``lane``, buffer cut
     - PASS, 540 s (smtbmc z3)
     - odu4_7_lane_open (no assumption on the update): FAIL in 7 s, step 1
       on ``frequency[7]``

``odu4_7_open`` shows that the patch reaches the copy at ``SLOTS`` 5 and
that the proof rests on the shadow: with a channel left enabled, the
mutant's flag is still set two cycles after the reset::

  odu4_7_open: FAIL in 2 s (loop_engine, smtbmc z3)
    engine_0 (smtbmc z3) returned FAIL for basecase
    step 3: assert (gold_context_valid == gate_context_valid || reset_seen);

The apb proof took 3 s on z3, against 95 s on Yices for release 1.1. The
unit has lost its status copy to the partitions since then, which we take
to be most of the difference, but the two runs differ in solver as well.

Whole target
------------

After the Makefile change was committed (fa083a8), the whole target ran
from committed files with its default list, one proof at a time::

  make mutant-formal-odu4 THREADS=2 BUILD=build

It took 42 min and passed (exit 0)::

  odu4_6: PASS in 454 s (pair_engine, smtbmc z3)
  odu4_100: PASS in 549 s (lane, smtbmc z3)
  odu4_15: PASS in 1 s (clock_gen, abc pdr)
  odu4_7: PASS in 882 s (loop_engine, smtbmc z3)
  odu4_7_shadow: PASS in 3 s (apb_regs, smtbmc z3)
  odu4_7_bus: PASS in 2 s (freq_mux, smtbmc z3)
  odu4_7_lane: PASS in 630 s (lane, smtbmc z3)

Survivor 7 is therefore equal to the RTL at the ports of ``desync_odu4``
at ten groups, under the conditions of run 015: both copies start in one
state with the reset applied, the block runs in mission mode, and the
memories behave as their model.

Not run
-------

- The uncut loop engine (context memory as registers, as ``default_7``)
  was not run at ten groups.
- The proofs were not run on Yices or on ``abc pdr``.
- The target ran with ``THREADS=2`` (one proof at a time), not 4, to keep
  to three solver processes.
- Loop engine 0 and sizes other than ten groups were not proved. At an
  odd ``GROUPS`` loop engine 1 has other ``SLOTS`` and ``BASE``.
- The mutant draw was not run again, so survivor 7 still counts as a
  survivor there. Scan mode stays outside the proof, as in run 015.
