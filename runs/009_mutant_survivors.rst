Mutant survivors
================

The mutant check of the last whole sign-off (default seed) passed its bars
but left eight survivors, three of the 30 mutants drawn over all modules and
five of the 20 in control logic. We went through each of them against the
specification and the interface document, and either added a test that sees
it at the ports or wrote down why no input can.

New checks
----------

- Slot rotation, in every run. Each loop engine takes slot ``s`` of its
  five-slot rotation once every five ``clk_d4`` cycles, and a count then
  passes five fixed stages, so all frequency words of one engine leave in
  one phase of the rotation between two line resets. The bench learns each
  engine's phase from its first word and checks every later one. Engine 1
  words are judged only after an idle bus cycle, because only those can't
  have waited in the FIFO. This catches loop engine 1's rotation cut to
  four cycles (survivor 95).
- Lane drain, a new run (``+test=drain``). One ODU0 per lane, a different
  one in each, holds its first sixteen words behind a START of 63. The ODU4
  then loses its multiframe, so no word arrives, and START 0 with TARGET 9
  and SHIFT 27 empties each buffer. Without arrivals the fill, and so every
  NCO increment, follows from the half-words already sent, and only the
  accumulator's start value is unknown. The bench counts the carries twice,
  from an empty and from a full accumulator, and checks that no half-word
  leaves ahead of its carry and that no carry stays unserved while the
  buffer holds data. The NCO runs at 0.83 carries per cycle at a full buffer,
  so dues pile up and carries meet the channel's own sends. This catches
  the backlog that loses a due when a carry meets a send (survivor 0, lane 1)
  and the one that counts it twice (survivor 97, lane 2).
- Frequency bus FIFO, in the workload run. The first run with seed 2 left
  three survivors in engine 1's FIFO, which no run filled, since no run made
  both loop engines finish in one cycle. The workload now gives engine 1's
  groups the frame timing of engine 0's, and the existing frequency checker
  then sees every word that passes the FIFO. The lane figure stays at
  9.9567 Gb/s.

Each check was seen to fail on the drawn mutants, built from the mutant
check's own netlist, and the first two also on hand-edited copies of the RTL
(``send`` inverted in the backlog logic of every lane, and engine 1's
rotation cut to four slots)::

  FAIL 188.393 us: drain of channel 14: 25 half-words after the first, down to fill 6, against 30 to 31 carries, up to 0 ahead of them
  FAIL 188.393 us: drain of channel 19: 25 half-words after the first, down to fill 6, against 21 to 22 carries, up to 3 ahead of them
  FAIL 45.793 us: loop engine 1: word of channel 31 (slot 0) left in rotation phase 2, earlier words in phase 1
  FAIL 45.756 us: frequency word 0 for channel 0 without a count

On the RTL every drained channel sends 25 half-words after the first against
24 to 25 carries, so every carry is served as soon as the gearbox allows.
The rotation check sees 8 to 63 frequency words per run, and none in the
apb run.

Equivalent at the ports
-----------------------

- Survivor 7, loop engine 1 ``context_valid`` kept through the line reset.
  The flags are also cleared by the channel enables, and the configuration
  shadow, which resets with the same ``rst_d4``, holds every channel
  disabled from the second cycle of a line reset until the first copy after
  it. A flag is set only by a context write of an enabled channel. Every
  flag is therefore zero when the reset ends, with or without the term.
- Survivor 19, ``mf_count`` reset to 1 instead of 0. The count reaches r4
  only through ``pending``, and ``pending`` is copied to r4 only when
  ``pending_valid`` is set. That happens at the second multiframe start in
  lock after a reset or a loss of lock, and ``mf_count`` is loaded at every
  multiframe start, so the reset value never gets to r4.
- Survivor 105, pair engine 0 ``fill`` kept through the line reset. The
  aligner restarts in its hunt state and multiframe lock is cleared, so the
  first word of each stream after the reset is unlocked. That word clears
  the stream's ``fill`` through ``pack_forget`` before any payload word,
  which needs the lock, reaches the packer.

Left open
---------

Two survivors differ at the ports only in behaviour that the specification
does not define, so we wrote no test for them:

- Survivor 92, APB ``access`` stuck at 1 for the SHIFT field. The write
  flag comes from the setup phase, and in the next cycle a compliant master
  is always in its access phase with ``pready`` high. The two differ only
  when a setup phase is not followed by its access phase, which APB does not
  allow and the specification does not describe.
- Survivor 99, loop engine 1 not reset. Counts caught in the reset are
  dropped, since every channel is disabled and the frequency bus and lanes
  are in reset. What is left is the phase of engine 1's rotation after a
  line reset. The specification fixes neither that phase against edge ``A``
  nor against engine 0. If it stated that both engines take slot ``s`` in
  the same cycle, the rotation check could compare the two phases and catch
  this mutant.

The specification also leaves open what the NCO does when the frequency word
plus the fill term is negative. The drain therefore judges only fills whose
increment is positive (down to fill 6 here).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Result
   * - before, default seed
     - 27
     - 15
     - PASS
   * - rotation and drain, default seed
     - 28
     - 17
     - PASS
   * - rotation and drain, seed 2
     - 22
     - 14
     - FAIL
   * - with the FIFO test, default seed
     - 28
     - 17
     - PASS
   * - with the FIFO test, seed 2
     - 23
     - 16
     - FAIL

The last default-seed run reported::

  PASS  coverage     3 of 3 items passed, 89 s
  PASS  bench        15 of 15 items passed, 91 s
  PASS  mutants      2 of 2 items passed, 505 s
        note: survivor 7 (all): rtl/loop_engine.sv:284: '!rst_q' stuck at 1, in the logic of u_loop_engine_1.context_valid
        note: survivor 19 (all): rtl/odu4_stage.sv:263: bit 0 of a constant inverted in 'if (rst_q) begin', in the logic of u_odu4_stage.mf_count (Yosys's $mux, pin B, bit 0 of 19)
        note: survivor 92 (control): rtl/apb_regs.sv:155: u_apb_regs.access stuck at 1 as the condition of 'end else if (access) begin', in the logic of u_apb_regs.lane_shift
        note: survivor 99 (control): rtl/loop_engine.sv:32: u_loop_engine_1.rst_q stuck at 0
        note: survivor 105 (control): rtl/pair_engine.sv:426: g_pair[0].u_pair_engine.rst_q stuck at 0 in 'rst_q || (pack_forget && pack_stream == 1'(s))', in the logic of g_pair[0].u_pair_engine.fill

and the last run with seed 2::

  FAIL  mutants      1 of 2 items passed, 642 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The eleven runs take 12.3 s together in Verilator (``rtl_simulation_s``),
measured while another sign-off shared the machine, and the drain run takes
1.5 s of that. All eleven runs also pass in the simulator.

Not checked
-----------

- The equivalence arguments above are reasoning from the RTL, not a proof
  by a tool.
- Gate-level simulation, which repeats every run on both netlists, was not
  run. The drain run enters it with the next whole sign-off.
- The drain covers one ODU0 per lane and one setting of TARGET and SHIFT.
  Lanes with several busy channels are judged only by the NCO rate window
  of the offsets run, which never saw a carry meet a send.
- Seed 2 fails its bar over all modules. Its survivors are left for later
  tests, with what we saw of each:

.. list-table::
   :header-rows: 1

   * - Survivor (seed 2)
     - Change
     - Why no run sees it
   * - 3
     - group 3 extracts on frame lock alone
     - no run sends a wrong MFAS, and only groups 1 and 5 are reframed
   * - 4
     - lane 1 refills the sending channel's staging register late
     - changes only the pacing, not analysed further
   * - 9
     - ``clk`` inverted at its own clock gate
     - not analysed
   * - 10, 106
     - lanes 1 and 3 ignore their frequency words
     - in the offsets run lane 1 carries no forced Cm, and lane 3's forced
       channel has the smaller one, so at F0 it runs dry and still sends at
       its data rate
   * - 15
     - a gap bit that is set only for Cm of 15,104 or less, on ODU0 4
     - no run sends such a Cm to that ODU0
   * - 21
     - reset value of stream 1's ``count_chan`` in pair engine 1
     - read only after a new count, so probably equivalent, not proven
   * - 27
     - bit 3 of one NCO accumulator inverted
     - a rate error of 2^-29, far below what any run can count
   * - 94
     - lane 0's round robin restarts at channel 1 after an idle cycle
     - the bench does not check the round-robin order
   * - 95, 105
     - an aligner's ``primed`` flag, and a JC byte taken without lock
     - not analysed
