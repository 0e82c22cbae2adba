Mutant survivors of desync_odu4 and survivor 105 on z3
======================================================

The top's default mutant draw was run again on the frozen RTL (d51fa09,
unchanged at d22b971)::

  signoff run signoff/desync_odu4.toml --only mutants -j 4 --out build/so_mut_odu4

It took 15 min and passed (26 of 30 and 18 of 20), with the six survivors
of run 023 under the same numbers. The draw takes each mutant from its
expression's own text, but the partitions are flattened into the draw, so a
new netlist or partition layout can renumber it and move a mutant to
another copy of ``odu2_pair``. Each survivor is therefore named below by
its site, and found again in ``mutants/mutants.csv`` of a new draw by the
text in the last column. In ``mutants/mutated.v`` the mutant's net is the
one that reads ``on[N]`` of ``signoff_select``.

.. list-table::
   :header-rows: 1
   :widths: 8 36 28 28

   * - Mutant
     - Site and change
     - Found again by
     - Outcome
   * - 27 (all)
     - ``lane``, ``backlog``: bit 0 of the constant address of a write
       inverted, so channel 4's write for a channel that does not run
       clears channel 5's backlog (lane 3, ``g_pair[1]`` lane 1)
     - ``u_lane.backlog`` with ``memwr_v2``, ``pin ADDR``
     - caught by the lane bench, ``aligned_dues``
   * - 109 (control)
     - ``pair_engine``, ``hold_full``: the write that sets bit 2 of
       ``hold_full[pack_stream]`` enabled in reset (``rtl/pair_engine.sv``
       line 465, ``g_pair[1]``)
     - ``u_pair_engine.hold_full`` with ``if (rst_q) begin``
     - caught by the lane bench, ``reset_idle``
   * - 6 (all)
     - ``byte_aligner``, ``bad_frames``: bit 1 of the ``in_valid`` select's
       output inverted, ahead of the reset (line 132, stream 0 of
       ``g_pair[1]``)
     - ``u_aligner.bad_frames``, ``bit 1 of the value after``
     - proved, ``odu4_6``
   * - 100 (control)
     - ``lane``, ``in_toggle`` inverted where every reader takes it (line
       44, ``g_pair[4]`` lane 0)
     - ``u_lane.in_toggle inverted``
     - proved, ``odu4_100``
   * - 15 (all)
     - ``clock_gen``, test enable of the ``clk`` gate stuck at 0 (pin
       ``SE`` of ``u_gate_clk.u_cell``)
     - ``u_gate_clk.test_enable stuck at 0``
     - proved from the first ``clk`` edge, ``odu4_15``
   * - 7 (all)
     - ``loop_engine``, ``context_valid`` kept through the reset (line
       284, engine 1)
     - ``u_loop_engine_1.context_valid``
     - not taken up here (proved at six groups in runs 015 and 021)

Survivor 27: a test
-------------------

Run 023 found that the mutant moves a send of lane 3's channel 5 only
where channel 4 is enabled but not running and a due of channel 5 waits.
The new bench ``tb/desync_lane_tb.sv`` makes that wait certain. The eight
channels of each lane are enabled by one register write, with LANE_CFG
SHIFT 0, so every NCO of a lane starts from zero in one cycle. Every ODU0 gets Cm
15,168 and every ODU2 residue is 4, and the framer is paced to exactly
131,720 cycles an OPU4 multiframe (ODU4 Cm 14,651), so every frequency word
is ``F0`` and every running channel of a lane is due in the same cycle.
ODU0 4 of every group gets a JC with a CRC error in every multiframe, so
its channel is enabled but never runs. The round robin then serves
channels 0 to 3 ahead of 5 in every burst, and each due of channel 5 waits
four cycles in its backlog. Over 20 us every channel must send its
carries to within two half-words, channel 4 nothing, and no lane may count
an overflow or underflow.

On the draw's own mutated netlist with the bench (``+signoff_mutant=27``)::

  FAIL 170.634 us: channel 29 sent 0 half-words where its frequency words give 777.9
  FAIL 173.774 us: LANE_ERR[3] reads 671 overflows and 0 underflows

On the RTL all 70 running channels send their 778 carries exactly.

Survivor 109: a test, where a proof was expected
------------------------------------------------

Run 023 argued that the stale word that this mutant sends after a line
reset reaches the lane before the first configuration capture, so the lane
drops it. We started a proof of that in four parts (pair engine, lane,
clock generator, configuration shadow). The clock generator's part failed
at once (``abc pdr``, step 78): the pair engine's ``rst_q`` falls at
``clk`` edge A+33 and its first cycle ends at A+35, while the lane's
``rst_q`` falls at A+35. The lane samples the stale toggle at A+39, and the
first capture after a long reset loads the enables at that same edge, so
the lane takes the word in the next cycle for any enabled channel 2.

The second run of the lane bench, ``reset_idle``, has no ODU4 input at
all. Every channel is enabled under START 1, a line reset of 1 us starts
3 us later, and for 10 us after it no lane may send and none may count an
underflow. With ``+signoff_mutant=109``::

  FAIL 14.137 us: lanes sent in 8 clk cycles of the 10 us after a line reset, though no word arrived
  FAIL 17.194 us: LANE_ERR[2] reads 0 overflows and 1 underflows after a line reset without traffic

The proof's parts were dropped. The mutant puts a word that no ODU2 brought
into the buffer of a channel that stays enabled across a line reset, and
the lane sends it, alone under START 1 or ahead of the stream after the
relock.

Survivors 6, 100 and 15: proofs
-------------------------------

``make mutant-formal-odu4`` runs the tables of
``tests/mutants/formal/odu4.toml`` on the RTL of d51fa09, as
``make mutant-formal`` does for release 1.1. Each patch in
``tests/mutants/odu4/`` restates its mutant in RTL, in the one stream or
gate that the draw names.

- ``odu4_6`` (pair engine, buffer cut, z3). The mutant inverts bit 1 of
  stream 0's count in every cycle without a word and writes the inverse in
  every cycle with one. Words of stream 0 come only in cycles where
  ``read_stream`` is 0, which alternate with stream 1's, and the pair
  engine reads aligner 0's outputs only in those cycles. In lock the bit
  differs exactly where ``read_stream`` is 1, and out of lock every word
  clears the count. The proof starts in the engine's reset.
- ``odu4_100`` (lane, buffer cut, z3). ``seen_toggle`` holds the inverse
  of the RTL's, so every arrival is the same from the lane's reset on. From
  a start out of reset the first cycle's arrival differs.
- ``odu4_15`` (clock generator, multiclock, ``abc pdr``). The ``clk``
  gate's enable register loads 1 at every edge of the ungated ``clk``, so
  from the first edge the gate passes every pulse in either mode. Only a
  cold start in scan mode with that register at 0 differs, in one pulse.

::

  make mutant-formal-odu4 BUILD=build/f_6 THREADS=2 MUTANT_TIMEOUT=3600 MUTANT_ODU4_FORMAL=odu4_6
  make mutant-formal-odu4 BUILD=build/f_100 THREADS=2 MUTANT_TIMEOUT=3600 MUTANT_ODU4_FORMAL=odu4_100
  make mutant-formal-odu4 BUILD=build/f_15 THREADS=2 MUTANT_TIMEOUT=900 MUTANT_ODU4_FORMAL=odu4_15
  make mutant-formal-odu4 BUILD=build/f_bad THREADS=2 MUTANT_TIMEOUT=900 \
    MUTANT_ODU4_PROOFS=tests/mutants/formal/odu4_variants.toml \
    MUTANT_ODU4_FORMAL="odu4_15_cold odu4_100_equal odu4_100_awake odu4_6_equal"

.. list-table::
   :header-rows: 1

   * - Table
     - Verdict
     - Bad variant, same engine
   * - odu4_6
     - PASS, 361 s (smtbmc z3)
     - odu4_6_equal: FAIL in 29 s, step 1 on ``bad_frames``
   * - odu4_100
     - PASS, 467 s (smtbmc z3)
     - odu4_100_equal: FAIL in 5 s, step 1 on ``seen_toggle``;
       odu4_100_awake (no start in reset): FAIL in 6 s, step 0 on the
       buffer's ``wen``
   * - odu4_15
     - PASS, 1 s (abc pdr)
     - odu4_15_cold (no start after the first edge): FAIL in 1 s, step 1
       on the gate's latch

Survivor 105 of release 1.1
---------------------------

The two proofs of survivor 105 (``default_105``, ``seed2_105``) had no
answer from z3 within an hour (run 021). Both are now stated again with
the ODU2 buffer cut out (``default_105_cut``, ``seed2_105_cut``). The
mutants change nothing ahead of the buffer's read data, and the buffer's
pins are compared in every cycle, so both copies read the same data. We
ran the cut tables on ``abc pdr``, whose traces z3 replays (``aigsmt
z3``) and which needs no invariants, so those of run 015 are proved there
as properties, and on ``smtbmc z3`` with the same invariants as before.

::

  make mutant-formal BUILD=build/pdr_105 THREADS=4 MUTANT_TIMEOUT=10800 MUTANT_FORMAL="default_105_cut seed2_105_cut"
  make mutant-formal BUILD=build/z3_105 THREADS=2 MUTANT_ENGINE="smtbmc z3" MUTANT_TIMEOUT=7200 MUTANT_FORMAL=seed2_105_cut
  make mutant-formal BUILD=build/z3_105d THREADS=2 MUTANT_ENGINE="smtbmc z3" MUTANT_TIMEOUT=7200 MUTANT_FORMAL=default_105_cut
  make mutant-formal BUILD=build/z3_bad THREADS=4 MUTANT_PROOFS=tests/mutants/formal/variants.toml MUTANT_TIMEOUT=900 \
    MUTANT_FORMAL="default_105_cut_equal seed2_105_cut_equal"

.. list-table::
   :header-rows: 1

   * - Proof
     - Run 021 (whole unit)
     - abc pdr, buffer cut
     - smtbmc z3, buffer cut
     - Bad variant (``_cut_equal``)
   * - default_105
     - Yices PASS, z3 TIMEOUT at 3316 s
     - PASS, 370 s
     - PASS, 771 s
     - FAIL on both engines in 36 to 53 s, step 1 on ``fill[0]``
   * - seed2_105
     - Yices PASS, z3 TIMEOUT at 3024 s
     - no answer after 74 min (60 of 101 properties proved), stopped
     - PASS, 804 s
     - FAIL on both engines in 37 to 54 s, step 1 on ``jc1[1]`` (z3)
       and ``jc2[0]`` (PDR)

Both survivors 105 are therefore proved with z3 as the solver, and
``make mutant-formal`` now runs ``default_105_cut`` (PDR and z3) and
``seed2_105_cut`` (z3) in place of the whole-unit tables, which stay in
``proofs.toml``. PDR was stopped on ``seed2_105_cut`` once z3 had passed
it, to free its thread.

The draw with the lane bench
----------------------------

With both runs of the lane bench as an extra bench of the top::

  signoff run signoff/desync_odu4.toml --only mutants -j 3 --out build/so_mut_odu4_final

.. list-table::
   :header-rows: 1

   * - Benches
     - All modules (bar 26)
     - Control (bar 14)
     - Survivors
   * - main and long-counter bench (first draw of this run, as run 023)
     - 26 of 30
     - 18 of 20
     - 6, 7, 15, 27; 100, 109
   * - with the lane bench
     - 27 of 30
     - 19 of 20
     - 6, 7, 15; 100

The check names the catching runs (``desync_lane_tb.test=aligned_dues``
for 27, ``desync_lane_tb.test=reset_idle`` for 109) and still reports
26 of 30 and 18 of 20 for the main bench alone, which is what binds at a
release, since an extra bench does not count there.

``make mutant-formal-odu4 BUILD=build/f_all2 THREADS=2`` ran the three
proofs of the top's survivors in 15 min from committed files: ``odu4_6``
PASS in 445 s, ``odu4_100`` PASS in 456 s, ``odu4_15`` PASS in 1 s. The
variants ran through the same target with
``MUTANT_ODU4_PROOFS=tests/mutants/formal/odu4_variants.toml``.

Not run
-------

- Survivor 7 of the top's draw was not proved at the top's size. Runs 015
  and 021 prove it at six groups (``SLOTS`` 3), and ``apb_regs``, whose
  shadow one part of that proof rests on, has changed since release 1.1.
- The lane bench is an extra bench of ``desync_odu4`` only. It passes on
  ``desync`` with its own defaults, but ``desync``'s and ``odu2_pair``'s
  configurations and draws were not changed or run again.
- No gate-level run and no coverage run of the lane bench was made.
- The bench for survivor 27 holds channel 4 idle behind channel 5. A
  redraw that moves the mutant to another channel's write is caught only
  if that channel pair fits the same pattern.
- ``make mutant-formal`` was not run whole. Its new tables ran alone, and
  the other tables and their verdicts are those of runs 015 and 021.
