Bench on the derivative and the new mutant draws
================================================

The testbench drives either top: ``DESYNC_TOP`` names the module of
``dut`` and ``DESYNC_GROUPS`` the size that the design file gives, so
``desync`` (six groups) and ``desync_odu4`` (ten groups, five ``odu2_pair``
partitions) run the same twelve runs. The RTL is that of the hierarchy
with the loop engine fix for ``a_no_overwrite``, which did not change in
this run. The bench commits are 5fe65ef (reset at the capture phase),
148cfd0, 5123d19 and bf5732a (tests for survivors).

All twelve runs pass on both tops in Verilator at the last bench commit.
In the four-state simulator on ``desync``, ``test=apb`` passes on the bench
of 5fe65ef and ``test=errors`` on the last bench. The other runs were not
repeated there.

Checks of review rows D2 and D3
-------------------------------

The status checks read every per-group word and ODU2_LOCK as one
snapshot, and the reset check holds every lane's ``lane_valid`` low from 13
``clk`` cycles after ``rst_n`` falls. Each was seen to fail on a
hand-edited copy of the RTL in ``build/``:

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 34

   * - Copy
     - Change
     - Run
     - First failure
   * - spoil
     - ``desync`` before the hierarchy: ODU2_LOCK takes the locks of
       groups 4 and 5 from the previous status copy
     - reset_line
     - ODU2_LOCK reads 000f003f, which no single snapshot gives (27 clk
       cycles apart)
   * - spoil4
     - partition 2 answers local word 6 from the bank not being read
     - reset_line
     - ODU2_LOCK frame lock 4 reads 1, expected 0
   * - spoil4b
     - as spoil4, with both banks cleared by ``rst_d4``
     - reset_line
     - ODU2_LOCK reads 00000010, which no single snapshot gives (27 clk
       cycles apart)
   * - spoil7
     - the last Cm of a channel word from the other bank, its seen bit
       from the bank being read
     - reset_line
     - COUNT[23] reads 00003b40, which no single snapshot gives (1 clk
       cycle apart); apb and workload pass
   * - spoil5
     - the partition's lanes reset one ``clk_d4`` stage later (D3)
     - reset_line
     - lane_valid 0000001111 at 13 clk cycles into the line reset
   * - spoil6
     - PARAM reads GROUPS - 2
     - workload
     - PARAM reads 00000008 on a top with 10 groups
   * - spoil_ack
     - the acknowledge rises one cycle after the bank write whatever
       ``rst_clk`` is
     - apb
     - see below

Reset at the capture phase
--------------------------

A copy of ``apb_regs`` whose acknowledge ignores ``rst_clk`` passed the
apb run at seeds 1 to 5. The twelve line resets of that run fall at
different points of the handshake, but none can expose the copy. In
steady state the capture edge E follows the ``pclk`` edge of the request
by 8 to 12 ``clk`` cycles. The copy shows a wrong status only if a ``pclk``
edge samples its acknowledge (rising at E+8) before ``line_ready`` falls
(E+12 for a reset that starts at E to E+3, E+16 for E+4 to E+7). That
window lies between 11.3 and 19.9 ns after the request edge, so the
``pclk`` edges at 10 and 20 ns never fall in it.

The first capture after a line reset, at A+39, does not follow the
``pclk`` phase. ``status_around_capture`` therefore holds a first reset
until it can place its release A so that a ``pclk`` edge falls between
clk edges A+48 and A+49, starts a second reset of minimum length at
A+39+offset for offsets -4 to 7 (the ``clk_d4`` cycles of the capture,
the bank write and the acknowledge), and reads LINE_STATUS back to back
with one setup phase three ``pclk`` edges after that edge, where an
acknowledged snapshot first reads as valid. The reads are judged by the
same rules as the other line resets, with zero as the status from
before, since no snapshot may be acknowledged between the two resets.

.. list-table::
   :header-rows: 1

   * - RTL
     - Top
     - Seeds
     - Capture offsets failed
     - Run
   * - as committed
     - desync, desync_odu4
     - 1 to 5
     - 0 of 12
     - BENCH PASS
   * - spoil_ack
     - desync, desync_odu4
     - 1 to 5
     - 8 of 12 (offsets 0 to 7)
     - BENCH FAIL

The copy fails with ``LINE_STATUS reads 00000001 51 clk cycles into the
line reset, neither the snapshot from before it (00000000) nor zero``.
Offsets -4 to -1 can't tell the copy from the RTL: ``line_ready`` then
falls at the same edge as the copy's acknowledge rises, so ``pclk`` never
sees the acknowledge alone and status stays invalid.

Coverage and mutants
--------------------

Each design was run with the function checks, and both tops once more
on the last bench::

  signoff run signoff/desync.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_mut_desync
  signoff run build/cfg/desync_odu4.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_mut_desync_odu4
  signoff run signoff/odu2_pair.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_mut_pair
  signoff run signoff/desync.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_mut_desync_final
  signoff run build/cfg/desync_odu4.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_mut_desync_odu4_final

The top's configuration is not in this tree yet. The run used a copy of it
in ``build/cfg/`` and uncommitted copies of its two constraint files,
which its design check needs. Its first attempt failed the design check,
since ``designs/desync_odu4.json`` did not list ``odu2_pair`` among the
macros that the configuration declares. That is fixed in 80c9f24. The
partition is tested where it stands, as ``dut.g_pair[0].u_odu2_pair`` of
the ``desync_odu4`` bench with its defines, as its design file says.

.. list-table::
   :header-rows: 1

   * - Design
     - Bench
     - Lines
     - Branches
     - Mutants, all (bar 26)
     - Control (bar 14)
     - Result
   * - desync
     - 5fe65ef
     - 99.2% (922 of 929)
     - 98.0% (349 of 356)
     - 26 of 30, 2 proved
     - 17 of 20
     - PASS
   * - desync
     - bf5732a
     - 99.2% (922 of 929)
     - 98.0% (349 of 356)
     - 30 of 30, 2 proved
     - 19 of 20
     - PASS
   * - desync_odu4
     - 5fe65ef
     - 99.0% (928 of 937)
     - 97.8% (348 of 356)
     - 24 of 30
     - 15 of 20
     - FAIL (all)
   * - desync_odu4
     - bf5732a
     - 99.0% (928 of 937)
     - 97.8% (348 of 356)
     - 25 of 30
     - 17 of 20
     - FAIL (all)
   * - odu2_pair
     - 148cfd0
     - 99.8% (484 of 485)
     - 98.5% (193 of 196)
     - 26 of 30, 1 proved
     - 18 of 20, 1 proved
     - PASS

Survivors
---------

Every survivor was run again on the draw's own mutated netlist with the
bench of bf5732a, all twelve runs, next to the netlist with no mutant on,
which passes. The caught ones fail in the run named.

.. list-table:: ``desync``
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 10
     - partition 0 answers local words 4 and 5 without the lane count
       arm, which corrupts the low byte of the underflow count
     - caught by apb: one channel per lane runs 3 us with an empty buffer
       and its 55 to 183 underflows are judged from two still counts
   * - 11
     - group 0 also takes engine 0's updates for group 2
     - caught by offsets: the channels of the even groups sit at the two
       ends of the Cm range, alternating from group to group, so lane 0
       runs at group 2's rate and overflows
   * - 25
     - a CRC-8 constant of the CnD check
     - caught by every run with traffic: the reserved bits of JC4 and JC5
       carry junk under a matching JC6
   * - 29
     - bit 7 of one stored Cm stuck at 0 in the gap
     - caught by offsets: the Cm range ends (15,232 and 15,101) have bit 7
       set, now on every channel position
   * - 94 (control)
     - group 2's ODU4 JC CRC count never steps
     - caught by errors: a second ODU4 multiframe of errors gives every
       group a JC3 CRC error or a range error, whichever it lacked
   * - 97 (control)
     - an ODU4 frame start out of place counts as a multiframe start
     - open, argued to change no output: the start also raises ``bad``,
       so the lock falls one cycle later, and everything that the start
       loads is cleared by the loss of lock or loaded again at the first
       multiframe start after the relock
   * - 104 (control)
     - ``overhead`` set on an idle input cycle
     - caught by errors: an idle cycle now comes ahead of every OMFI word,
       paid back at the next idle cycle of the pacing

.. list-table:: ``desync_odu4``
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 6
     - bit 1 of group 2's bad-frame count inverted
     - open, argued to change no output: the count is read only at a
       frame end, and an ODU2 frame is 1,912 words, an even number, so the
       inverted bit has flipped back to its true value at every frame end
       (four wrong FAS on every group don't show it either)
   * - 7
     - loop engine 1's ``context_valid`` kept through a line reset
     - proved equal in run 015 (the same change in the ``desync`` draw)
   * - 9
     - partition 1 without the lane count arm
     - caught by apb (the underflow window)
   * - 15
     - the test pin of the ``clk`` gate stuck at 0
     - open, changes no output: that gate's enable is a register that is 1
       from the first ``clk`` edge, so it passes every edge either way
   * - 27
     - a constant write address of one lane's backlog
     - open
   * - 29
     - one channel's fill counts another channel's fetch
     - open
   * - 91 (control)
     - group 4's r2 taken with a wrong JC6
     - open: a trial with a JC6 error on every group in the second round
       did not fail, and was not followed further
   * - 93 (control)
     - bit 0 of group 7's bad-frame step inverted
     - caught by enables: four frames with a wrong FAS on every group
   * - 100 (control)
     - ``in_toggle`` of a lane inverted
     - open, changes no output: ``seen_toggle`` copies ``in_toggle``, so an
       arrival is their difference and only the first cycle after power
       up differs, when every channel enable is still 0
   * - 105 (control)
     - ``frame_timed`` held at 1 between frame starts
     - caught by errors: LINE_STATUS is polled after the early frame start
       and shows the lock one frame too early
   * - 109 (control)
     - reset value of one ``hold_full`` bit
     - open: the stale word goes out right after the reset, before the
       first capture loads the channel enables, so the lane should drop
       it; not proved

.. list-table:: ``odu2_pair`` (the bench of 148cfd0)
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 27, 30
     - stream 1's aligner: ``state[1]`` stuck in its frame start, and
       ``primed`` stuck in its first offset
     - open
   * - 28
     - a constant write address of ``gap_valid``
     - open
   * - 29
     - lane 0's ``need`` with ``fetch_valid`` stuck at 1
     - open
   * - 101 (control)
     - lane 1 takes no loop update for one channel
     - open
   * - 109 (control)
     - the condition of ``count_toggle`` inverted
     - open, changes no output of the top: the port then toggles in every
       other ``clk_d2`` cycle, but the top samples it at ``clk_d4`` edges,
       two ``clk_d2`` cycles apart, where its parity still changes once
       per count

With the last bench sign-off gives 30 of 30 and 19 of 20 for the
``desync`` draw (survivor 97 left), and 25 of 30 and 17 of 20 for the
``desync_odu4`` draw, as the trials did. The top still misses the bar of
all modules by one (``fail all: 83.333 % (at least 85), 25 of 30
caught``).

Not checked
-----------

- ``odu2_pair`` was not run again on the last bench. Its six survivors
  were tried on it and all live.
- The top's sign-off configuration holds no long-counter bench, which
  ``desync`` has as an extra bench.
- Gate-level runs of the new checks wait for the next whole sign-off.
- No proof was run for the survivors argued above to change no output.

Second pass on the survivors of ``desync_odu4``
-----------------------------------------------

Each of the open survivors 27, 29 and 91 was applied to a copy of the RTL
in ``build/``, switched on in the one instance that the draw names, and
all twelve runs were compared with the unmutated copy through probes on
the mutated register, its neighbours and the outputs behind them.

- 91 (group 4's r2 taken with a wrong JC6). Group 4 never had a JC6 error:
  its first-round error is a range error and its second a JC3 CRC error,
  so its r2 was equal in every run. A JC6 error alone in the second round
  does not show it either, because the source keeps its remainder through
  an errored multiframe, so the CnD of the second round repeats the one
  that r2 already holds. The errors run now adds a JC6 CRC error on every
  group in the second round, under a CnD four from the last one sent, and
  every r2 must hold. The mutated copy fails with ``ODU4_ERR[4] ODU2
  residue reads 6, expected 2``.
- 29 (lane 1's channel 0 adds any channel's fetch to its fill). The fill
  differs only while channel 0 has no word buffered or staged and another
  channel's fetch is in flight. The NCO then adds 2^SHIFT more. The fill
  differs in ten of the twelve runs, and lane 1 sends in other cycles in
  the workload and enables runs, but no word, count or rate that the bench
  judges moves. Under START 1 the false fill
  lets the empty channel start, and each carry then counts an underflow.
  The offsets run now sets START 1 for 4 us once group 1 sends again on
  ODU0 7 after its reframe but not yet on ODU0 0, and no lane may count an
  underflow. The mutated copy fails with ``lane 1 counted 149 underflows
  under START 1 with a channel that has no data``.
- 27 (a write of lane 3's ``backlog`` lands on the wrong channel). The
  mutated port is the write of channel 4's branch for a channel that does
  not run, which now clears channel 5's backlog. Channel 4 loses nothing,
  since its backlog is already zero whenever it does not run. Channel 5
  loses a due in every cycle where channel 4 is enabled and idle and
  channel 5 writes no backlog of its own, which happens when a due waits
  for its turn or for staging, or when a carry meets a send. Only the
  enables run reaches this, after group 3's wrong MFAS: channel 4 of group
  3 waits for its relock while channel 5 runs, and from clk edge 228,492 on
  lane 3 sends channels 5, 6, 7 where the RTL sends 6, 7, 5. No word is
  lost and the fill feedback makes up the lost dues, so only the send
  cycles differ. The round-robin check does not judge lane 3 there,
  because its channel 4 had no data when it was to send alone. A trial in
  offsets held channel 4 of every lane idle under START 63 for 30 us and
  judged the rates of the other channels, and it did not fail: the carries
  of a lane came in bursts that ended before channel 5, so none of its dues
  waited. Catching it needs a due of channel 5 that waits behind another
  channel's send while channel 4 is idle, judged by its send cycles or by
  its rate to a few half-words, which takes a cycle model of the scheduler
  or frequency words that the bench cannot set. It stays open, and it does
  change an output.

The long-counter bench (``tb/desync_long_tb.sv`` with ``DESYNC_TOP``)
passes on ``desync_odu4`` in 23 s (``CHECK counters: 65 losses of frame on
groups 0 and 1, 390 and 384 JCs out of range on groups 2 and 3, 390 and
384 with a CRC error on groups 4 and 5: pass``). It is now an extra bench of the
top and of ``odu2_pair``, whose pair 0 carries groups 0 and 1.
``signoff/pending`` is empty: nothing has failed under the rows of
``odu2_pair`` for bench, coverage and mutants since the loop engine fix,
and the partition now catches 26 of 30.

::

  signoff run signoff/desync.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_top_desync
  signoff run signoff/desync_odu4.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_top_odu4
  signoff run signoff/odu2_pair.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_top_pair

All three pass. In the draws of sign-off's own netlists survivor 29 fails
offsets and 91 fails errors with the messages above, and 27 lives. The
long bench raises the top's coverage and changes no figure of
``odu2_pair``.

.. list-table::
   :header-rows: 1

   * - Design
     - Bench
     - Lines
     - Branches
     - Mutants, all (bar 26)
     - Control (bar 14)
     - Result
   * - desync
     - bf5732a
     - 99.2% (922 of 929)
     - 98.0% (349 of 356)
     - 30 of 30, 2 proved
     - 19 of 20
     - PASS
   * - desync
     - bb53e43
     - 99.2%
     - 98.0%
     - 30 of 30, 2 proved
     - 19 of 20
     - PASS
   * - desync_odu4
     - bf5732a
     - 99.0% (928 of 937)
     - 97.8% (348 of 356)
     - 25 of 30
     - 17 of 20
     - FAIL (all)
   * - desync_odu4, with the long bench
     - bb53e43
     - 99.3%
     - 98.0%
     - 26 of 30
     - 18 of 20
     - PASS
   * - odu2_pair
     - 148cfd0
     - 99.8% (484 of 485)
     - 98.5% (193 of 196)
     - 26 of 30, 1 proved
     - 18 of 20, 1 proved
     - PASS
   * - odu2_pair, with the long bench
     - bb53e43
     - 99.8%
     - 98.5%
     - 26 of 30, 1 proved
     - 18 of 20, 1 proved
     - PASS

The top's survivors are now 6, 7, 15 and 27 of all modules and 100 and
109 of control logic, with the reasons given in the first table and above
(7 was proved equal in run 015, but sign-off's own proof ran out of time
in this run). The ``desync`` draw keeps survivor 97, and ``odu2_pair``
keeps 27, 28, 29, 30, 101 and 109, which were not looked at again.

The top's configuration came into this tree from main during the work.
A first round of the three runs, with the top on a copy of it in
``build/cfg/``, gave the figures above, and the runs were repeated on the
merged tree with the committed configurations, with the same figures
and survivors. No gate-level run of the new checks was made.
