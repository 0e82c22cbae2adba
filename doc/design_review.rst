Design review
=============

The block plan was reviewed before design work by readers who had only the
requirements and the plan, and again after the plan changed its reset and
count paths. Each row is a fault shown with a worked case. "Planned" marks
a covering test that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With three context words per ODU0 and one read port, an update needed
       three reads. A lone count four slots from its turn wrote its last
       word in cycle 12, and five coincident counts in cycle 20, against a
       bound of 9.
     - high
     - Fixed. One 64-bit word holds everything an update reads and writes,
       and the specification tabulates the memory ports cycle by cycle.
     - RTL assertion of the 9-cycle bound on every count (in place), bench
       runs ``test=workload`` and ``test=burst`` (planned)
   * - R2
     - ODU0 counts and the ODU2 residue shared one holding register per
       group. They met inside the slot wait about 20 times a second per
       group, so a count was lost or waited 14 cycles.
     - high
     - Fixed. Counts have a holding register with one producer, the
       residues have registers of their own, and the order of same-cycle
       events is specified and modelled.
     - bench run ``test=residue`` against the model's trace (planned)
   * - R3
     - After reset, scan shift or a channel disable, the context memories
       held stale or random words, so the first frequency word of a
       channel differed from the model.
     - high
     - Fixed. A context-valid flop per ODU0, cleared by reset and disable,
       starts the first update from the initial state. Buffers are empty by
       their pointers.
     - bench runs ``test=reset_mid`` and ``test=enable`` (planned),
       sign-off's netlist simulation from random starts
   * - R4
     - An ODU2 frame can start at any byte of the packed words. At an
       offset of 3, ODU0 ``k`` sat in byte ``(k+3) mod 8``, and seven of
       eight offsets sent every ODU0 to the wrong buffer.
     - high
     - Fixed. Each pair engine has a byte aligner per ODU2, counted in the
       per-group cells.
     - bench run ``test=reframe`` with a random offset per ODU2 and a
       reframe in traffic (planned)
   * - R5
     - Pin channels of 10 um between macros get no well taps, and nine
       macros with 14 um channels would fill 201 of the 215 um of a row.
     - medium
     - Fixed. Macros stand in facing pairs that share one channel of at
       least 20 um, and the backs of neighbouring pairs abut.
     - sign-off tap rule in ``--early``, floorplan check (planned)
   * - R6
     - The ``clk`` gate's enable was clocked behind that gate. From a random
       start or a scan load it could hold 0 and never reopen, and a
       constant 1 would leave the gate passing no edge in the timer.
     - medium
     - Fixed. The count and the enable registers run on the ungated root,
       and the ``clk`` gate's enable is a register kept through synthesis.
     - divider phase check ``tests/divider_phase`` from random starts and
       after scan shift (RTL in place, netlist planned), CI's check for
       unclocked endpoints
   * - R7
     - The timer gives ``clk_d2`` to ``clk_d4`` crossings one ``clk_d2``
       period, so a 1,000 ps crossing would pass against the one-``clk``
       rule.
     - medium
     - Fixed. The constraints hold them to 709 ps with a written reason.
     - sign-off ``timing`` in mode ``func``, ``crossings``
   * - R8
     - Feeding the grid along the whole length of every top strap hides
       the drop, and the 2.5 mW per SRAM comes on top of the Liberty power.
     - medium
     - Fixed in part. Feed points sit at the stated landing pitch. The
       2.5 mW stays on top of the Liberty figure, which errs high, and the
       limit stays at 3% with the block's drop given to the chip.
     - sign-off ``ir``, grid run record (planned)
   * - R9
     - Fitting GROUPS to the planned cell count could cut the block to 64
       ODU0 although 95,000 cells still fit sign-off.
     - medium
     - None. The requirements make GROUPS the knob for the planned size,
       and the choice is recorded with its reason.
     - first synthesis run record (planned)
   * - R10
     - A phase output launched by ``clk_d4`` and timed against clk/4 can't
       be sampled reliably by a receiver on ``clk``.
     - medium
     - Fixed. The output is dropped, the east ports are timed against
       ``vclk_d4``, and the receiver's divider is put in phase by the timed
       synchronous release of ``rst_n``.
     - ``tests/divider_phase`` (in place), sign-off ``timing`` on the east
       port budgets
   * - R11
     - While the count was held during reset, ``clk_d2`` and ``clk_d4``
       pulsed at the ``clk`` rate. Live logic in the divided domains then
       ran faster than it was timed for, and the release of its reset was
       timed against a period up to four times longer than the one it had.
     - high
     - Fixed. The count keeps dividing during reset, is loaded once at the
       synchronized release, and the divided domains stay in reset until
       after the load.
     - ``tests/divider_phase`` (in place), bench run ``test=reset_mid``
       (planned)
   * - R12
     - Depending on the slot rotation, a count could wait for its slot
       while a later residue arrived, and was then fused with that later
       residue.
     - medium
     - Fixed. Both residues are latched beside the count at crossing
       capture, and a residue arriving in the capture cycle applies to
       later counts only, in RTL and model alike.
     - model check ``make -C model check`` (in place), bench run
       ``test=residue`` (planned)
