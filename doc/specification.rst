Reggio-DESYNC specification
===========================

Reggio-DESYNC takes the OPU4 payload of one 100G line port, demaps its ten
ODU2 and their eighty ODU0, and hands the ODU0 to the client side as ten
32-bit lanes. A composite loop per ODU0 turns the justification counts of
both multiplexing levels into a frequency word for the client clock
synthesizers. The chip carries four instances, one per line port. The block
is hardened as one flat level ``desync`` on ASAP7 at six groups. The
derivative ``desync_odu4`` carries all ten groups of the ODU4 in two levels
and is built from the same units (Derivative ``desync_odu4`` below).
From release 2.2 ``desync_odu4`` also lets software hold the loop of each
ODU0 (Loop hold). ``desync`` stays at release 1.2 without it.

This document is the specification that the RTL, the reference model and
the testbench are written from. Port and register details are in the
Interface document, the floorplan and its sizes in the Physical plan.

Sizing
------

The top parameter ``GROUPS`` (4 to 10) sets the number of ODU2 groups. The
plan's ten groups synthesize to 145,600 cells, well above the planned
82,000, and six groups to 88,200, the nearest (five give 72,400). The
default is therefore 6, with 48 ODU0, three pair engines, six lanes and
11 memories (the first synthesis run record in runs/ has the figures). The
saturated NCO increment later brought six groups to 98,765 cells.
Group ``g`` carries ODU2 ``g`` with its eight ODU0, one output lane
and one half of a pair engine. Channel ``c = 8*g + k`` is ODU0 ``k`` of
ODU2 ``g``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - pin, south-west corner
     - 709 ps
     - ODU4 input stage, divider, reset distribution
   * - ``clk_d2``
     - clock gate, every second ``clk`` pulse
     - 1,418 ps
     - pair engines and ODU2 buffers
   * - ``clk_d4``
     - clock gate, every fourth ``clk`` pulse
     - 2,836 ps
     - loop engines, lanes, ODU0 buffers, context memories, frequency bus,
       line side of the register crossings
   * - ``pclk``
     - pin, control fabric
     - 10 ns
     - APB registers, asynchronous to the line clocks

``clk_d2`` and ``clk_d4`` rise with ``clk`` and their high phase is one
``clk`` high phase. ``clk`` itself also passes a clock gate of the same
cell, whose enable is held high, so that the three trees start alike. In
mode ``shift`` (``test_mode`` = 1) all three gates pass every ``clk`` pulse.

Divider phase
~~~~~~~~~~~~~

The integration drives ``rst_n`` synchronously to ``clk``. Let edge ``A``
be the first rising edge of ``clk`` at which ``rst_n`` is sampled high.
From then on:

- ``clk_d2`` rises exactly at the ``clk`` edges ``A+5+2n`` and ``clk_d4``
  exactly at ``A+7+4n`` (``n`` >= 0), so both rise together at ``A+7``.
- While reset is asserted the divider keeps counting, so ``clk_d2`` and
  ``clk_d4`` run at their own periods during reset. The count is loaded
  once, when the synchronized release arrives. Between ``A`` and ``A+7``
  one shortened divided period can occur. Every unit in a divided clock is
  held in reset through that period.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n`` (low)
     - 32 ``clk`` cycles
     - all line logic in ``clk``, ``clk_d2`` and ``clk_d4``, including the
       line side of the register crossings
   * - ``presetn`` (low)
     - 4 ``pclk`` cycles
     - the APB registers and the ``pclk`` side of the crossings

Flip-flops have synchronous resets. Only the two reset synchronizers use
asynchronous-reset cells. ``rst_n`` is synchronized to ``clk`` and then
reaches every unit through pipelined reset registers in the unit's own
clock. The divided domains leave reset only after the divider load, so they
never see the shortened period outside reset.

- The ODU4 input is accepted from the word sampled at ``clk`` edge
  ``A+32``. Words sampled earlier are ignored, as is every word while
  ``rst_n`` is low.
- Outputs ``lane_valid`` and ``freq_valid`` are low while the line is in
  reset and until the first valid data or word after it.
- ``rst_n`` alone clears the line side. The APB registers keep their
  values, and the configuration is copied across again by the next
  handshake once the line side leaves reset.
- ``presetn`` alone returns the APB registers to their defaults. The line
  side keeps running on its last configuration copy until the handshake
  brings the defaults across (within 1 us after ``presetn`` rises).
- While the ``pclk`` side is in reset, including two ``pclk`` cycles after
  ``presetn`` rises, ``pready`` is low and no transfer completes.

On ``desync_odu4`` from release 2.2 the two resets treat the hold bits
differently:

- A line reset clears the contexts' valid flags as before and leaves the
  hold bits, both the APB registers and their ``clk_d4`` copy. A channel
  held through a line reset is still held after the first configuration
  copy that follows it, and its first update after the bit clears starts
  from ``p = 0`` and ``i = Y0 << 8``.
- An APB reset clears the hold bits with the other APB registers. Held
  channels stay held until the next copy carries the cleared bits to
  ``clk_d4``, together with every channel disabled.

Data path
---------

ODU4 input format
~~~~~~~~~~~~~~~~~

The framer delivers columns 15 to 3824 of every ODU4 row as 381 words of
ten bytes (3,810 bytes) on ``odu4_data`` with ``odu4_valid``. Byte lane
``b`` (0 to 9) is ``odu4_data[79-8*b -: 8]``, so lane 0 is the first byte
in time. ``odu4_sof`` is high with the first word of row 1. An ODU4 frame
is 4 x 381 = 1,524 valid words. Word ``w`` of a row carries column
``15 + 10*w + b`` in lane ``b``.

- Word 0, lanes 0 and 1 (columns 15 and 16) hold OPU4 overhead.
- Word 380, lanes 2 to 9 (columns 3817 to 3824) are fixed stuff.
- Every other byte is a tributary-slot byte. Column ``17 + i`` belongs to
  tributary slot ``(i mod 80) + 1``. ODU2 ``g`` occupies slots ``g+1``,
  ``g+11`` up to ``g+71``, which always fall on byte lane ``(g+2) mod 10``.
  Each lane therefore carries exactly 380 bytes of its ODU2 per row, in
  order, and no byte steering is needed.

OPU4 overhead per frame (column 15 is lane 0, column 16 is lane 1 of word 0):

.. list-table::
   :header-rows: 1

   * - Row
     - Column 15
     - Column 16
   * - 1
     - JC4
     - JC1
   * - 2
     - JC5
     - JC2
   * - 3
     - JC6
     - JC3
   * - 4
     - unused (ignored)
     - OMFI, 0 to 79

ODU4 frame and multiframe
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is good when its ``odu4_sof`` comes exactly 1,524 valid words after
the previous one and its OMFI is the previous OMFI plus one, modulo 80. The
stage is in multiframe lock after two consecutive good frames. A frame is
bad when ``odu4_sof`` comes early or is missing at word 1,524, or when its
OMFI is wrong. A bad frame in lock drops it at once and counts one ODU4
loss of multiframe. Out of lock a bad frame counts nothing. The word that
carries an early ``odu4_sof``, and the word at which ``odu4_sof`` is
missing, extract nothing. The OMFI word of a frame with a wrong OMFI is
still extracted, and lock drops after it. At a loss of lock each tributary
drops the bytes of its partly packed 64-bit ODU2 word. Without lock no
ODU2 byte is extracted and every tributary forgets its Cm, so extraction
restarts only after a new valid JC. After a missing ``odu4_sof`` the words belong to
no frame until the next ``odu4_sof``, so none of their OMFI bytes is read.
The OPU4 multiframe starts with the frame whose OMFI is 0.

GMP of ODU2 into ODU4
~~~~~~~~~~~~~~~~~~~~~

The JC bytes of ODU2 ``g`` travel in the frame with OMFI ``70 + g`` (the
overhead of its last tributary slot). In other frames they are ignored.
A frame's JC is applied at its OMFI word when that OMFI is ``70 + g`` and
the stage is still in lock after it. The JC of the frame that completes
the lock is therefore applied, that of a bad frame is not, and a valid CnD
changes ``r2`` at that word.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - JC1
     - ``{2'b00, Cm[13:8]}``
   * - JC2
     - ``Cm[7:0]``
   * - JC3
     - CRC-8 over JC1 and JC2
   * - JC4
     - ``{5'b00000, CnD[2:0]}``
   * - JC5
     - ``8'h00``
   * - JC6
     - CRC-8 over JC4 and JC5

Both CRCs use the polynomial x^8 + x^3 + x^2 + 1, most significant bit
first, initial value zero, no final inversion. A Cm is valid when JC3
matches and 14,500 <= Cm <= 14,800. A CnD is valid when JC6 matches.

- A valid Cm received in OPU4 multiframe ``i`` controls the ODU2 bytes of
  multiframe ``i+1``. A CRC error counts a JC CRC error, and a Cm out of
  range with a good CRC counts a Cm range error. In both cases the previous
  Cm stays in use. A tributary that holds no valid Cm extracts nothing.
- Within one multiframe the lane of ODU2 ``g`` carries 380 x 4 x 80 =
  121,600 bytes, which form 15,200 entities of eight bytes in order. Entity
  ``j`` (1 to 15,200) carries ODU2 data when ``(j * Cm) mod 15200 < Cm``,
  and stuff otherwise.
- The data bytes of each ODU2 are packed in order into 64-bit words, the
  first byte in bits 63 to 56.
- The ODU2 residue of group ``g`` is the last valid CnD (0 to 7, reset 0).
- The ODU4 residue is the number of ``clk`` cycles that the last complete
  OPU4 multiframe took (from one OMFI-0 ``odu4_sof`` to the next, in lock
  throughout) minus 131,720, saturated to a 12-bit signed value (reset 0).

ODU2 framing and GMP of ODU0 into ODU2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ODU2 frame is 4 rows of 3,824 bytes (15,296 bytes, 1,912 words). It may
start at any byte of the packed words, and the offset changes when the far
end reframes.

- Frame alignment looks for the frame alignment signal ``F6 F6 F6 28 28 28``
  (columns 1 to 6 of row 1) at all eight byte offsets. The engine is in
  frame after two signals found 15,296 bytes apart, and out of frame after
  five consecutive frames whose signal is wrong at the expected place; each
  such loss counts one ODU2 loss of frame. Out of frame, it searches again
  at all offsets, and finds every signal that starts eight bytes or more
  after the expected place of the fifth wrong one. After a line reset the
  search starts with the first ODU2 byte extracted after it, so bytes from
  before the reset never complete a signal. A signal that is not found
  again 15,296 bytes later is dropped, and the search resumes with the
  signals that start eight bytes or more after the place where it was
  expected.
- MFAS is column 7 of row 1. Multiframe lock follows two consecutive frames
  in frame whose MFAS is the previous plus one, modulo 256. A wrong MFAS in
  frame drops multiframe lock. The ODU2 multiframe is eight frames, starting
  with ``MFAS[2:0] = 0``.
- Once aligned, every row is 478 words: two overhead words (columns 1 to 16)
  and 476 payload words (columns 17 to 3824). Payload column ``17 + i``
  belongs to tributary slot ``(i mod 8) + 1``, so each payload word holds
  exactly one byte of each ODU0, ODU0 ``k`` in byte ``k`` (bits
  ``63-8*k -: 8``).
- The JC of ODU0 ``k`` travels in the frame with ``MFAS[2:0] = k``, in
  column 16 of rows 1 to 3: JC1 = ``{2'b00, Cm[13:8]}``, JC2 =
  ``Cm[7:0]``, JC3 = CRC-8 over JC1 and JC2 (same polynomial). Column 15 of
  rows 1 to 3 and all of row 4's OPU2 overhead are ignored. A Cm is valid
  when JC3 matches and 15,100 <= Cm <= 15,232.
- A JC is read, and its errors counted, only in frame and multiframe lock.
  Counting the frame of the first signal found as frame 0, multiframe lock
  comes with the MFAS of frame 2, whose JC is the first one read.
- A valid Cm received in ODU2 multiframe ``i`` controls ODU0 ``k``'s bytes
  of multiframe ``i+1``. Errors keep the previous Cm, as at the ODU4 level,
  and count an ODU2 JC CRC error or an ODU2 Cm range error. An ODU0 that
  holds no valid Cm extracts nothing.
- Within one ODU2 multiframe ODU0 ``k`` has 476 x 4 x 8 = 15,232 byte
  positions. Byte ``j`` (1 to 15,232) is data when
  ``(j * Cm) mod 15232 < Cm``.
- Every valid Cm is also the ODU0's count, sent to its loop engine. It
  arrives once per ODU2 multiframe (about 97.5 us) for every ODU0.
- Without frame or multiframe lock the group extracts nothing, forgets its
  ODU0 Cm values and drops their partly packed 64-bit words, so each ODU0
  resumes on a word boundary of its own packing.
- The data bytes of each ODU0 are packed in order into 64-bit words, first
  byte in bits 63 to 56, and sent to the group's lane.

Count fusion and composite loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each count update of channel ``c`` takes its Cm, the ODU2 residue ``r2`` of
its group and the ODU4 residue ``r4``. Both residues are latched beside the
count when the count is captured into the loop engine's clock, and the
update uses only those copies. A residue that changes at the same
``clk_d4`` edge as the capture is not applied to that count; it applies to
later counts. The settings ``kp`` (0 to 7), ``ki`` (0 to 15), ``w2`` and
``w4`` (8-bit signed) come from register LOOP_CFG. Each stage reads
LOOP_CFG as it stands in its cycle: ``w2``, ``w4`` and the ``kp`` of
``yprev`` in the fusion sum, ``ki`` in the loop filter and the ``kp`` of
``y`` at the context write. An update that a configuration copy overtakes
can therefore mix old and new settings.

The context of a channel holds ``p`` (28-bit signed, bits 27 to 0) and
``i`` (36-bit signed, bits 63 to 28). All shifts of signed values are
arithmetic. ``sat(N, v)`` limits ``v`` to the N-bit signed range.

::

    x     = (Cm << 8) + w2 * (r2 - 4) + w4 * r4
    yprev = (i >>> 8) + (p >>> kp)
    p'    = sat(28, p + x - yprev)
    i'    = sat(36, i + ((p' << 8) >>> ki))
    y     = (i' >>> 8) + (p' >>> kp)
    f     = F0 + (y - Y0) * KF, limited to 0 .. 2^32-1

with the constants ``Y0 = 15168 * 256`` (the nominal ODU0 count in 1/256
byte), ``F0`` and ``KF`` as the reference model states them (``F0`` is the
nominal NCO increment of one ODU0, ``KF`` its gain per 1/256 byte).
Intermediate values are wide enough that nothing wraps before ``sat``.

- The first update of a channel after reset, after the channel is enabled,
  or after it is disabled and enabled again, starts from ``p = 0`` and
  ``i = Y0 << 8``, whatever the context memory holds.
- Every update writes ``{i', p'}`` back and sends the word ``f`` with
  channel number ``c`` on the frequency bus and to the channel's NCO.
- Counts of a disabled channel are dropped, and so are those of a held
  channel on ``desync_odu4`` from release 2.2 (Loop hold).
- The reference model (``model/``) is the arithmetic's definition, bit for
  bit, and shows that the loop's jitter-transfer peaking stays under
  0.1 dB with the default settings.

Loop engines
~~~~~~~~~~~~

Engine 0 serves groups ``0 .. ceil(GROUPS/2)-1`` and engine 1 the rest, five
groups each at the planned size. An engine visits its groups in a fixed
five-slot rotation, one slot per ``clk_d4`` cycle, and slot ``s`` serves the
engine's ``s``-th group. Each group has a holding register for one count,
filled at crossing capture. A count waits at most four cycles for its slot
and then takes five pipeline stages (context read, read data and residue
select, fusion sum, loop filter, context write). Context word ``8*s + k``
belongs to ODU0 ``k`` of slot ``s``. From crossing capture to context write
a count therefore takes at most nine ``clk_d4`` cycles. The same channel
cannot enter the pipeline twice within one pass, since its counts come a
multiframe apart. The RTL asserts both facts.

Both engines restart the rotation in the same ``clk_d4`` cycle after a line
reset, so slot ``s`` of engine 0 and slot ``s`` of engine 1 always fall in
the same cycle. ``rst_d4`` is first low after ``clk_d4`` edge ``A+31``, and
each engine registers it once more, so slot 0 is the next cycle, one
``clk_d4`` cycle after the end of the domain reset. Slot ``s`` is the cycle
that begins at ``clk`` edge ``A+35+4*(s+5n)`` (``n`` >= 0). A count taken
in that cycle leaves on the frequency bus in the cycle that begins at edge
``A+59+4*(s+5n)``, unless an engine 1 word waits in the FIFO.

Memory port table of a context memory, for a count of slot ``s`` captured
at cycle ``t0`` and taken at ``t1 <= t0 + 4``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read port
     - Write port
   * - ``t1``
     - address ``8*s+k``, enabled
     - free
   * - ``t1+1 .. t1+3``
     - data returned at ``t1+1``
     - free
   * - ``t1+4``
     - free
     - address ``8*s+k``, data ``{i', p'}``

Each port serves at most one update a cycle. A read and a write of one
address in the same cycle return the old word. The design relies on that
nowhere, because the same channel never sits in two stages at once.

Loop hold
~~~~~~~~~

This applies to ``desync_odu4`` from release 2.2 only. ``desync`` and
earlier releases of ``desync_odu4`` have no loop hold.

A protection switch on the line card moves an ODU0 from one source to
another, and the counts of the first multiframes after the switch belong
to neither source. The loop must not follow them. Software therefore sets
the channel's bit in LOOP_HOLD0 to LOOP_HOLD2 (Registers) for the length
of the switch and clears it afterwards.

While a channel is held:

- Its counts are captured and pass the loop engine in their slots as
  usual, but are dropped at the context write stage. The context is not
  written, no word goes on the frequency bus and the lane's NCO gets no new
  word.
- Its context and its context-valid flag stay as they are.
- Its NCO keeps adding its last frequency word, or ``F0`` if the channel
  has had no update since the line reset or its enable. The lane's fill
  term still acts on the increment (Lanes).
- COUNT[c] still shows every valid Cm received.

When the bit clears, the channel's next count updates from the kept
context, as if the held counts had not arrived. A count dropped during the
hold is never applied later.

The hold bit is sampled together with the channel enable, in the context
write stage (cycle ``t1+4`` of the memory port table above). A count is
applied only if its channel is enabled and not held in that cycle. The
bits change at the ``clk_d4`` edge ``E`` at which a configuration copy
loads the shadow (Register crossing). The outcome of a count depends on
the stage that it occupies in the cycle ending at ``E``:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Stage of the count before ``E``
     - Outcome
   * - Holding register, waiting for its slot
     - The new bit decides. The count is dropped if the bit is set when it
       reaches the context write stage, and applied otherwise.
   * - Context read, read data and residue select, fusion sum, loop filter
     - The same. The count reaches the context write stage at ``E`` or
       later, so it sees the new bit. A dropped count discards the context
       that it read.
   * - Context write
     - The old bit decides. A count that the old bit let through writes its
       context at ``E`` and sends its word, as if the bit had not changed.
   * - Past the context write (engine output register, ``freq_mux`` FIFO)
     - The word leaves on the frequency bus and reaches the NCO whatever
       the new bit is.

A held count takes its slot and its pipeline stages like any other, so
the rotation and the timing of every other count stay as they are.

A held channel can be disabled and enabled like any other, and its hold
bit stays set meanwhile. Disabling it clears its context-valid flag and
returns its frequency word to ``F0`` as usual. After it is enabled its NCO
runs on ``F0`` and the fill term while the bit is set, and its first
update, which can only come after the bit clears, starts from ``p = 0``
and ``i = Y0 << 8``.

The reference model drops a held channel's counts and keeps its state by
the same rule.

Frequency bus
~~~~~~~~~~~~~

``freq_mux`` puts both engines' words on ``freq_valid``, ``freq_chan`` and
``freq_word`` (registered, one word per ``clk_d4`` cycle). When both engines
finish in the same cycle, engine 0's word is sent first and engine 1's waits
in an eight-entry FIFO. The worst burst is five words from each engine in
five cycles (every group of both engines holding a count), which leaves at
most five words in the FIFO. The RTL asserts that the FIFO never overflows.
Words of one channel leave in the order of their updates.

Lanes
~~~~~

Lane ``g`` carries the eight ODU0 of group ``g``. Each ODU0 has a 16-word
buffer of 64-bit words in the lane's memory (address ``16*k + index``), a
32-bit NCO, and a fill level counted in 32-bit half-words (buffer words
times two plus a half-word waiting in the gearbox).

- A word from the pair engine for a disabled channel, or for a full buffer,
  is dropped. A dropped word of an enabled channel counts one overflow.
- Every ``clk_d4`` cycle each NCO adds its increment to its 32-bit
  accumulator, and a carry makes the channel due for one 32-bit half-word.
  The increment is given below. The frequency word is ``F0`` until the
  channel's first update.
- The accumulator is zero after reset and stays zero while the channel is
  disabled. An enabled channel therefore carries first in the ``n``-th
  cycle from its enable on, where ``n`` is the smallest number of its
  increments whose sum reaches 2^32.
- A channel starts sending when its fill reaches START (LANE_CFG). Until a
  channel first sends, and again after an underflow, its fill is at most
  32, so a START of 33 to 63 keeps it from starting and its later words
  count as overflows. A due channel that has no half-word ready counts one
  underflow and waits for START again, counting no further underflow while
  it waits.
- Each cycle the lane sends at most one half-word, from the due channels
  with data, in round-robin order. ``lane_data`` carries four ODU0 bytes
  (first byte in bits 31 to 24), ``lane_chan`` the ODU0 number ``k`` and
  ``lane_valid`` is high. The upper half of each 64-bit word goes first.
- The round robin starts after the channel that sent last, however many
  idle cycles lie between, and at channel 0 after a line reset.
- A channel has data when its next half-word waits in its staging register.
  The buffer fills one staging register per cycle. The channel that sends
  takes that fetch if its buffer still holds a half-word, so its next one
  is staged two cycles after the send. Only in a cycle without such a fetch
  does the lowest channel with an empty staging register and a word in its
  buffer get it. A channel whose staging register is empty therefore waits
  while every cycle has a sending channel with data left in its buffer.
- Disabling a channel empties its buffer, stops its NCO and clears its
  context-valid flag in the loop engine.

Every byte that leaves a lane is the next byte of that ODU0's stream, except
after a dropped word or a loss of lock, after which the stream resumes at
a later byte.

The increment of channel ``c`` is its last frequency word ``F`` plus the
fill term, with TARGET and SHIFT from LANE_CFG::

    increment = min(max(F + ((fill - TARGET) << SHIFT), 0), 2^32 - 1)

The sum is signed and wide enough not to wrap (39 bits), and is then
saturated. A negative sum gives an increment of 0, so the channel gets no
carries and sends nothing while it lasts. A sum above 2^32 - 1 gives
2^32 - 1. We saturate because a wrapped sum would reverse the sign of the
fill feedback at the ends of its range.

Registers
---------

APB (``pclk``) holds the configuration and shows status. Configuration
crosses to ``clk_d4`` as a shadow copy under a four-phase request and
acknowledge, which repeats continuously, so a write takes effect in the
line logic within 1 us. Status and counters come back the same way as one
snapshot, so a read returns line state that is at most 1 us old. Counts
above their width saturate.

Every transfer takes two ``pclk`` cycles (setup and access phase) with no
wait state, and ``prdata``, ``pready`` and ``pslverr`` come straight from
registers. ``paddr[1:0]`` is ignored. An address outside the map, a group
or channel index of ``GROUPS`` or above, or a write to a read-only register
sets ``pslverr`` in the access phase; such a write changes nothing and such
a read returns zero. Bits not listed read zero and ignore writes.

A transfer takes effect only in its access phase (``psel`` and ``penable``
high, with ``pready``). A setup phase (``psel`` high, ``penable`` low) that
is not followed by its access phase in the next ``pclk`` cycle, because
``psel`` drops or the master starts a new setup phase, has no effect at
all. No register or field changes, and no read has a side effect. The next
complete transfer behaves normally.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset)
   * - ``0x000``
     - ID
     - RO
     - ``0x44530001``
   * - ``0x004``
     - PARAM
     - RO
     - [3:0] GROUPS, [8] loop hold present (1 on ``desync_odu4`` from
       release 2.2, 0 before and on ``desync``)
   * - ``0x010``, ``0x014``, ``0x018``
     - CHAN_EN0 to CHAN_EN2
     - RW
     - one enable bit per channel, channels 0 to 31, 32 to 63 and 64 to 79
       (0); bits of absent channels read zero
   * - ``0x020``
     - LOOP_CFG
     - RW
     - [2:0] kp (3), [7:4] ki (13), [15:8] w2 (32), [23:16] w4 (-4)
   * - ``0x024``
     - LANE_CFG
     - RW
     - [5:0] TARGET (16), [12:8] SHIFT (16), [21:16] START (16)
   * - ``0x030``
     - LINE_STATUS
     - RO
     - [0] line side out of reset, [1] ODU4 multiframe lock, [31:16] ODU4
       losses of multiframe
   * - ``0x034``
     - RESIDUE
     - RO
     - [11:0] ODU4 residue
   * - ``0x038``
     - ODU2_LOCK
     - RO
     - [9:0] frame lock per group, [25:16] multiframe lock per group
   * - ``0x040 + 4*g``
     - ODU4_ERR[g]
     - RO
     - [7:0] ODU4-level JC CRC errors, [15:8] ODU4-level Cm range errors,
       [18:16] ODU2 residue of group ``g``
   * - ``0x080 + 4*g``
     - ODU2_ERR[g]
     - RO
     - [7:0] ODU2 losses of frame, [15:8] ODU2 JC CRC errors, [23:16] ODU2
       Cm range errors
   * - ``0x0C0 + 4*g``
     - LANE_ERR[g]
     - RO
     - [15:0] overflows, [31:16] underflows of lane ``g``
   * - ``0x100 + 4*c``
     - COUNT[c]
     - RO
     - [13:0] last valid Cm of channel ``c``, [31] a Cm has been received
   * - ``0x300``, ``0x304``, ``0x308``
     - LOOP_HOLD0 to LOOP_HOLD2 (``desync_odu4`` from release 2.2)
     - RW
     - one hold bit per channel, channels 0 to 31, 32 to 63 and 64 to 79
       (0); bits of absent channels read zero

Status reads zero while the line side is in reset and until its first
snapshot after it. The counts, COUNT[c] and the ODU2 residues are cleared
by the line reset only, and not by a loss of lock. A loss of ODU2 frame clears
the group's frame lock and multiframe lock and adds to its loss count in
the same snapshot, so no read shows multiframe lock without frame lock.

LOOP_HOLD0 to LOOP_HOLD2 lie above the group and channel windows
(``0x040`` to ``0x2FC``), so no group or channel index decodes them. They
are configuration and read back what was written at all times, also while
the line side is in reset and before its first snapshot. On ``desync`` and
on ``desync_odu4`` before release 2.2 their addresses are outside the map.

Register crossing
~~~~~~~~~~~~~~~~~

One handshake carries both directions. The configuration goes to
``clk_d4`` as a shadow copy, and the status is held on the line side in
two banks of ``clk_d4`` registers, which ``pclk`` reads in place. Every
ODU2 pair partition holds the two banks of its own units, and ``apb_regs``
holds those of the ODU4 front (LINE_STATUS and RESIDUE). One bank number
``read_bank``, a ``pclk`` register, selects the bank for every read.

- The ``pclk`` side raises the request with the configuration held still,
  and with it the bank to write, which is the one not being read.
- The ``clk_d4`` side captures when it sees the request high, its
  acknowledge low, no capture or bank write in progress and its own domain
  out of reset. At the capture edge it loads the shadow configuration and
  registers the strobe ``stat_capture`` with the bank number
  ``stat_bank``.
- At the next ``clk_d4`` edge every partition and ``apb_regs`` write that
  bank from their status registers. The strobe reaches all of them from
  one register, so every bank is written at the same edge.
- One ``clk_d4`` cycle after the write the acknowledge rises, but only if
  ``rst_clk`` is still low.
- The ``pclk`` side copies ``stat_bank`` into ``read_bank`` at the edge at
  which it sees the acknowledge, and drops the request in the same edge.
  The acknowledge falls once the ``clk_d4`` side sees the request low.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``clk_d4`` ``E``
     - capture: shadow configuration loaded, ``stat_capture`` = 1,
       ``stat_bank`` = the requested bank
   * - ``clk_d4`` ``E+1``
     - that bank written in every partition and in ``apb_regs``
   * - ``clk_d4`` ``E+2``
     - acknowledge rises if ``rst_clk`` is low
   * - second ``pclk`` edge after the acknowledge is sampled
     - ``read_bank`` takes ``stat_bank``, request falls
   * - next request
     - names the other bank

A read selects one bank number for all partitions and ``apb_regs``, and
that number changes only at a copy edge. The bank that it moves to was
written completely at one edge, at least one ``clk_d4`` cycle and two
``pclk`` edges earlier, and the next capture writes the other bank. The
bank being read therefore never changes, and all fields of one read, word
ODU2_LOCK included, come from one snapshot.

Status registers in ``clk`` start to clear two ``clk`` edges after
``rst_clk`` rises, and those in the divided clocks later still, so a bank
written within a few ``clk`` cycles of a line reset could mix values from
before and during the reset. Requiring ``rst_clk`` low at ``E+2`` means
that ``rst_clk`` rose no earlier than ``E+2``, so nothing cleared before
the write at ``E+1``. A bank write that is not acknowledged went to the
bank not being read, and the next capture writes it again.

No capture is taken in a line reset, and a raised acknowledge does not
fall before the request. The bank being read therefore stays still during
the reset and after it, while reads return zero as the Registers section
states. After the reset the first capture is at ``clk`` edge ``A+39`` or
later, its bank is written at ``A+43`` and the acknowledge rises at
``A+47`` at the earliest. An APB reset drops the request and sets
``read_bank`` to 0, so the acknowledge falls and the next snapshot is
written into bank 1 for the first request after the APB reset.

The hold bits of ``desync_odu4`` from release 2.2 travel in the shadow
copy under the same handshake, like CHAN_EN, so one copy changes enables
and hold bits at one ``clk_d4`` edge. A line reset returns the rest of the
shadow to its reset values, with every channel disabled, but does not clear
the ``clk_d4`` copy of the hold bits. This can't be seen at the ports,
because no channel is enabled in the shadow before the first copy after the
reset, and that copy brings the hold bits across again.

Apart from loop hold on ``desync_odu4`` from release 2.2, the register map
and the APB timing are those of the released ``desync``, and only the way
the status reaches ``prdata`` has changed.

Scan
----

Scan flops replace plain ones after the floorplan. Chains keep to one clock
tree, ``pclk`` flops have chains of their own, and no chain ends on the
first stage of a synchronizer. ``scan_in`` and ``scan_out`` (16 chains) are
declared in the RTL with the outputs tied low until the chains are
stitched.

Derivative ``desync_odu4``
--------------------------

``desync_odu4`` carries all ten ODU2 of the ODU4, 80 ODU0 on ten lanes,
with five ODU2 pair partitions ``odu2_pair`` under a top that keeps the
clock generator, the ODU4 front, both loop engines, ``freq_mux`` and
``apb_regs``. Its ports are those of ``desync`` at ``GROUPS`` = 10, so one
testbench drives either top. The flat ``desync`` is ``desync_odu4`` at six
groups with ``PIPE`` = 0, held as the single instance ``u_core``, so both
are built from the same units and ``desync`` behaves cycle for cycle as
before the split.

.. list-table::
   :header-rows: 1

   * - Parameter
     - ``desync_odu4``
     - ``desync``
     - Meaning
   * - ``GROUPS``
     - 10 (4 to 10)
     - 6 (4 to 10)
     - ODU2 groups
   * - ``PIPE``
     - 4
     - 0
     - ``clk`` stages between the ODU4 front and the tributaries

ODU4 stage in two parts
~~~~~~~~~~~~~~~~~~~~~~~

The ODU4 stage is split where its work stops being common to all groups.
``odu4_front`` (one, in the top) holds the input registers, the row and
column position, the OMFI multiframe lock, the decode of the justification
control (both CRCs, the Cm range, the gap ``15200 - Cm`` and the select of
the group whose JC is applied), the entity positions and the ODU4 residue
``r4``. It keeps the ODU4 status (multiframe lock and losses of
multiframe). ``odu4_tributary`` (one per group, two in each partition)
holds the sigma-delta data/stuff decision, the packing into 64-bit words,
the ODU2 residue ``r2`` and the group's JC CRC and Cm range counts. The
behaviour in the Data path section is unchanged by the split.

OPU4 pipeline
~~~~~~~~~~~~~

Every signal that the front sends to the tributaries (data bytes, entity
strobe and index, extract, multiframe start, lock, JC selects and decoded
JC) passes ``PIPE`` ``clk`` registers, and so does ``r4`` on its way to
the loop engines. Stages 1 to ``PIPE``-1 run along the spine and are
shared, and stage ``PIPE`` is repeated at the input pins of every
partition and once for ``r4``. Every partition has the same depth.

We derive what the pipeline changes at the ports.

- Only the front stands ahead of the pipeline, and every unit behind it
  sees the front's outputs ``PIPE`` cycles late, all by the same amount.
  ``desync_odu4`` is therefore ``desync`` at ten groups whose ODU4 input
  arrives ``PIPE`` cycles later, except that its front leaves reset
  ``PIPE`` cycles earlier relative to that input. ``desync_odu4`` accepts
  the words at its ports from edge ``A+32``, while the delayed top would
  accept them from ``A+32-PIPE``. The front ignores every word until it
  finds ``odu4_sof``, so the two differ only when ``odu4_sof`` comes in
  one of those ``PIPE`` words, and ``desync_odu4`` then aligns one ODU4
  frame later.
- ``PIPE`` = 4 is one ``clk_d4`` period. ``clk_d2`` and ``clk_d4`` rise at
  fixed ``clk`` edges (Divider phase), so a shift of four ``clk`` edges
  maps each divided edge onto a divided edge of the same clock. Every ODU2
  word, every ODU0 word into a lane's buffer and every count at its
  holding register therefore arrive exactly one ``clk_d4`` cycle later
  than in ``desync`` at ten groups.
- ``r2`` comes from the tributaries and ``r4`` passes the same number of
  stages, and both are latched beside the count at capture (Count fusion
  and composite loop). Every update therefore fuses the same count with
  the same residues, and each channel's frequency words have the same
  values in the same order, bit for bit those of the model. A partition
  one stage deeper than ``r4`` would pair its counts with a different
  ``r4`` near every residue change, which is why the depth is the same
  everywhere.
- The slot rotation of the loop engines and the NCOs of the lanes run
  from the line reset and do not move with the data. A count that arrives
  one cycle later meets its slot one step later in the five-cycle
  rotation, so a wait of ``w`` >= 1 cycles becomes ``w-1`` and a wait of 0
  becomes 4. The engine therefore finishes the update in the same cycle as
  in ``desync`` or five cycles later, and where both engines finish close
  together the FIFO of ``freq_mux`` can move a word by a few cycles either
  way. In a lane,
  each channel's NCO carries at the same cycles as before while its buffer
  fills one cycle later, so a half-word can leave some cycles earlier or
  later.

So every ODU0's byte stream and every channel's sequence of frequency
words equal those of ``desync`` at ten groups, while the cycle in which a
given half-word or frequency word leaves is not simply one ``clk_d4``
cycle later. The testbench compares each channel's bytes and frequency
words in order, which holds for both tops. The latest cycle at which an
ODU0 byte reaches its buffer, or a frequency word can leave, grows by one
``clk_d4`` cycle. The count path keeps its bound of nine ``clk_d4`` cycles
from capture to context write.

LINE_STATUS and RESIDUE show the front's status and ``r4`` as the front
holds them, ``PIPE`` cycles before the loop engines see ``r4``.

Status per partition
~~~~~~~~~~~~~~~~~~~~

Each partition holds the status of its two tributaries, its pair engine
and its two lanes in its own two banks, and answers one 32-bit word of the
bank that ``apb_regs`` names. The top decodes the APB word into a
partition and a local word and selects that partition's word (the
Microarchitecture document gives the local word map). ODU2_LOCK takes the
lock word of every partition in the same read. The banks, the capture and
the read follow the Register crossing section, so every field of one read
comes from one snapshot in both tops.

Resets in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The partitions add no reset stage in series. ``clock_gen`` holds a copy of
each of its reset registers (``rst_clk``, ``rst_d2``, ``rst_d4``) per
partition, loaded exactly as the original, so every unit stands as deep
behind the reset synchronizer as in ``desync``. The reset lengths and
bounds of the Resets section and of the Interface document hold unchanged
for ``desync_odu4``. The pipeline registers have no reset. A line reset
lasts at least 32 ``clk`` cycles, longer than ``PIPE``, so they hold the
front's reset outputs when the tributaries leave reset.

Release 2.2
~~~~~~~~~~~

Release 2.2 of ``desync_odu4`` adds loop hold (Loop hold) as a functional
ECO on the routed layout of release 2.1. The change lies in ``apb_regs``
(the three registers, their decode and read, the shadow bits and PARAM) and
in the context write stage of both loop engines, all in the top. No port of
the top or of ``odu2_pair`` changes, and the partition keeps the netlist,
layout and views of release 2.1. ``desync`` stays at release 1.2.
