Lane survivors of the mutant draws
==================================

Four of the survivors left by run 013 sit in the output lane
(``rtl/lane.sv``) and change what the ports show, so each needed a test
rather than a proof. Run 013 gave the reason they lived: the bench did not
know when an NCO starts, nor which channels are due in a given cycle, so it
judged carry timing only to within one carry and could not check the order
of the lane. We made both known from the ports without reaching inside the
lane, and wrote the three rules that this relies on into the specification
(Lanes). They are the RTL's rules, and the RTL did not change:

- an NCO accumulator is zero after reset and while its channel is disabled,
- the round robin starts after the channel that sent last, however many
  idle cycles lie between,
- the sending channel takes the buffer's fetch ahead of every other
  channel, so its next half-word is staged two cycles after the send, and
  an empty staging register is filled only in a cycle without such a fetch.

All four are now caught. The fourth, an inverted accumulator bit, is caught
by the round-robin check only through the parity of a cycle count, as
described below.

New checks
----------

``nco_start_windows`` in the APB run, which carries no ODU0 data, uses the
fill-0 increment ``F0 - (TARGET << SHIFT)``. TARGET 56 and SHIFT 23 give
3,964,928, so with START 0 a channel carries, and underflows, first in the
1,084th cycle after its enable. Eight windows on that setting, each at most
982 ``clk_d4`` cycles long including the crossing's 1 us, are framed by
increment 0 (TARGET 63, SHIFT 31) and a disable and new enable of every
channel. No lane may count an underflow. An accumulator that keeps its value
across the disables adds the windows up. The windows lasted about 430
cycles each, so such an accumulator carries about once in every two and a
half windows.

``lane_order`` at the end of the enables run stops every lane on increment
0, lets channel 4 of each lane send alone on saturated increments (TARGET 0,
SHIFT 31, so every fill of 2 or more gives 2^32-1), and stops the lanes
again. All channels are then disabled, and all but channel 0 of each lane
enabled again under increment 0, so their accumulators stay at zero while
their buffers fill. Saturated increments then make every full channel due
in the same cycle after an idle lane. They must leave one per cycle in the
order 5, 6, 7, 1, 2, 3, 4, thirty times each, which keeps every fill at 3 or
more when it sends. Channel 0 is enabled once the lane sends again, and its
first words must wait for a fetch while the others hold data. A lane is
judged only where channel 4 sent last and each of channels 1 to 7 got either
no data or at least 400 bytes in the 4 us of filling. Lanes 0, 1, 2, 4 and
5 are judged, and lane 3 is not, since group 3's channel 28 had no data
after its wrong MFAS.

Each check was seen to fail on a hand-edited copy of the RTL (all lanes
changed) in ``build/lane_hand`` and on the draw's own mutated netlist in
Verilator, and to pass on the RTL in Verilator and in ``make bench``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Survivor
     - Change
     - Check
     - First failure line on the mutated netlist
   * - seed 3, 91 (control)
     - lane 5's NCO accumulator not cleared on reset or disable
     - APB run, NCO start windows
     - ``lane 5 counted 3 underflows in enable windows shorter than the
       first carry``
   * - seed 2, 94 (control)
     - lane 0's round robin restarts at channel 1 after an idle cycle
     - enables run, lane order
     - ``lane 0, round robin 5671234 after channel 4: channel 1 sent 0
       cycles after the first, expected channel 5 0 cycles after it``
   * - seed 2, 4
     - lane 1's sending channel loses the fetch to a lower channel
     - enables run, lane order
     - ``lane 1, round robin 5671234 after channel 4: channel 0 sent 31
       cycles after the first, expected channel 1 31 cycles after it``
   * - seed 2, 27
     - bit 3 of channel 2's accumulator in lane 2 inverted at every write
     - enables run, lane order
     - ``lane 2, round robin 5671234 after channel 4: channel 2 sent 0
       cycles after the first, expected channel 5 0 cycles after it``

On the hand-edited copies every lane fails in the same way (for survivor 91
``lane 0 counted 24 underflows in enable windows shorter than the first
carry``). On the copy for survivor 4, channel 0 leaves 30 to 58 cycles
after the round robin starts, well inside the 210 judged cycles. Because the bench writes that
enable only after it has seen the lanes send again, channel 0 can never be
fetched in one of the idle cycles before the first send, which the RTL would
allow.

Survivor 27
-----------

The draw names seed 2 survivor 27 by the flat bit ``nco_sum[168]``, which
the failing run shows to be bit 3 of channel 2's accumulator in lane 2 (a
hand-edited copy that inverts channel 5's bit instead passes). We had not
expected a test for it. Carries move only where a sum lands close to 2^32,
and the slow fill-0 increments are multiples of 2^15, so the underflow
count can't show the change. The round-robin check catches it through
increment 0 instead. There the accumulator should stay at zero, but the
mutant's alternates between 0 and 8. If it holds 8 when the increments
saturate, channel 2 carries a cycle ahead of the other channels and leaves
first. Whether it holds 8 depends on the parity of the cycles between the
enable and the saturating copy. In the hand-edited copy, which changes
channel 2 in every lane, lanes 0 to 2 fail and lanes 4 and 5, enabled by a
later register write, pass. The kill therefore rests on that parity for
lane 2 and could be lost by a change of the run's timing. A channel whose
early carry does not change the order (channel 5, first in the order)
would not be caught this way.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Result
   * - seed 2, before (run 013)
     - 27
     - 17
     - PASS
   * - seed 2, after
     - 29
     - 18
     - PASS
   * - seed 3, before (run 013)
     - 28
     - 18
     - PASS
   * - seed 3, after
     - 28
     - 19
     - PASS

The draws ran with ``--only mutants`` on the RTL of commit 4557564, seed 2
on the bench of commit a539345 and seed 3 on that of commit 9a6fb8b (the
same checks, with a plainer failure message)::

  PASS  mutants      2 of 2 items passed, 524 s      (seed 2)
  96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
  PASS  mutants      2 of 2 items passed, 444 s      (seed 3)
  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Seed 2 now leaves survivors 21, 95 and 105, and seed 3 survivors 16, 29 and
96, all outside the lane and unchanged from run 013.

On the bench of commit 9a6fb8b, ``make bench`` and ``make groups10`` pass,
and sign-off's bench and coverage checks pass with the twelve runs taking
12.8 s together in Verilator::

  PASS  bench        16 of 16 items passed, 79 s
  PASS  coverage     3 of 3 items passed, 80 s
  lines 98.857 % (at least 90), 865 of 875 covered
  branches 97.941 % (at least 90), 333 of 340 covered

Not checked
-----------

- The default draw was not run again. None of its survivors is in the lane.
- Gate-level simulation of the new checks runs in the next whole sign-off.
- The enables run is not part of ``make groups10``, so the lane order was
  seen only at six groups. Lane 3 is not judged there, because channel 28
  had no data when channel 4 was to send last.
- Survivor 27's kill depends on the parity described above and was not
  made independent of it.
