Interface
=========

``desync`` takes the ODU4 payload on its west edge, sends ten lanes of
ODU0 data and the frequency words on its east edge, and is configured over
APB on its north edge. Its one line clock and line reset enter on the west
edge at the south end, and the test ports sit on the south edge. Every
output comes straight from a register. Widths follow the parameter
``GROUPS`` (4 to 10, default 6), and channel ``c = 8*g + k`` is ODU0 ``k``
of group ``g``. The derivative ``desync_odu4`` has the ports of ``desync``
at ``GROUPS`` = 10, and what it does differently is at the end of this
note.

This note states what is seen at the ports and registers. The data formats,
the loop arithmetic and the register fields are the specification's, and
are referred to here by section.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 10 14 12 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west, south end
     - line clock, 1.41 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west, south end
     - line reset, low active, asserted at any time, released
       synchronously to ``clk``
   * - ``odu4_data``
     - in
     - 80
     - ``clk``
     - west
     - ten OPU4 bytes, byte lane ``b`` in bits ``79-8*b -: 8``
   * - ``odu4_valid``
     - in
     - 1
     - ``clk``
     - west
     - ``odu4_data`` holds a word
   * - ``odu4_sof``
     - in
     - 1
     - ``clk``
     - west
     - the word is the first of row 1 of an ODU4 frame
   * - ``lane_data``
     - out
     - 32 x ``GROUPS``
     - ``clk_d4``
     - east
     - four ODU0 bytes of lane ``g`` in bits ``32*g +: 32``, first byte in
       the top eight bits
   * - ``lane_chan``
     - out
     - 3 x ``GROUPS``
     - ``clk_d4``
     - east
     - ODU0 number ``k`` of lane ``g``'s half-word, bits ``3*g +: 3``
   * - ``lane_valid``
     - out
     - ``GROUPS``
     - ``clk_d4``
     - east
     - lane ``g`` carries a half-word, bit ``g``
   * - ``freq_chan``
     - out
     - 7
     - ``clk_d4``
     - east
     - channel ``c`` of the frequency word
   * - ``freq_word``
     - out
     - 32
     - ``clk_d4``
     - east
     - NCO increment of channel ``c``
   * - ``freq_valid``
     - out
     - 1
     - ``clk_d4``
     - east
     - a frequency word is on the bus
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - north
     - APB reset, low active, asserted at any time
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address, bits 1 and 0 ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB transfer control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data, valid in the access phase of a read
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - north
     - high in the access phase of every transfer, and in the cycle after
       a setup phase that has no access phase
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - high in the access phase of a refused transfer
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in function, 1 in scan shift (every clock gate passes ``clk``)
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - selects the scan path of every flop, 0 in function
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``pclk``
     - south
     - chain inputs, chain 15 on ``pclk`` and the others on ``clk``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``pclk``
     - south
     - chain outputs, low until the chains are stitched

The east outputs are launched by ``clk_d4`` and timed against the virtual
clock ``vclk_d4`` (below). When ``lane_valid[g]`` is low, lane ``g``'s data
and channel bits are zero, and when ``freq_valid`` is low so are
``freq_chan`` and ``freq_word``. The port budgets are in the integration
notes.

Divider phase at the east ports
-------------------------------

Edge ``A`` is the first rising edge of ``clk`` at which ``rst_n`` is sampled
high. ``clk_d2`` rises at the ``clk`` edges ``A+5+2n`` and ``clk_d4`` at
``A+7+4n``, as the specification states (Divider phase), so the east
outputs change only after ``clk`` edges whose distance from ``A`` is 3
modulo 4. The divided clocks run through the reset, so the phase before
``A`` is not defined, and the east outputs are low then (see Resets).

The client mapper runs its own clk/4 from the same ``clk``. We time the
east outputs against ``vclk_d4``, a clock of four ``clk`` periods whose
edges coincide with ``clk_d4``'s at our boundary. A word launched at one
``clk_d4`` edge is captured by the mapper at the next one. The mapper is in
phase when its clk/4 also rises at the edges ``A+7+4n``:

- it samples the release of ``rst_n`` at the same ``clk`` edge ``A`` as we
  do, which the integration notes arrange, and
- its divider rises first ``D`` edges after its own sampling edge, with
  ``D`` equal to 3 modulo 4 (3, 7, 11 and so on).

A mapper one ``clk`` period early keeps only 571 ps of the 1,280 ps that
its side of the budget assumes, and one period late it sees the next word
arrive before its capture edge. The phase is therefore checked at
integration and not left to chance.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Reset
     - Minimum length
     - Clears
     - First accepted input after it
   * - ``rst_n`` alone
     - 32 ``clk`` cycles low
     - all logic in ``clk``, ``clk_d2`` and ``clk_d4``, the line side of
       both crossings, the status counts
     - the ODU4 word sampled at ``clk`` edge ``A+32``
   * - ``presetn`` alone
     - 4 ``pclk`` cycles low
     - the APB registers (back to their reset values) and the ``pclk``
       side of both crossings
     - the transfer whose setup phase is sampled at ``pclk`` edge ``P+2``,
       where ``P`` is the first ``pclk`` edge at which ``presetn`` is
       sampled high

Both resets can also be applied together, in any order and overlap. Each
then behaves as if alone, and the line side takes the reset values of the
registers with the first copy after both have ended.

Line reset alone
~~~~~~~~~~~~~~~~

- ``lane_valid`` and ``freq_valid`` can stay high for up to 13 ``clk``
  cycles after ``rst_n`` falls, for words already in the output pipeline.
  From then on they are low until the first lane half-word or frequency
  word after the release, which follows new ODU2 alignment and can't come
  before ``A+32``.
- ODU4 words are ignored while ``rst_n`` is low and up to edge ``A+31``.
- Every ODU2 buffer, ODU0 buffer and loop context is treated as empty, so
  the first update of every channel starts from the loop's initial state.
- The APB port keeps working. Reads and writes complete as usual, and
  writes are held and carried across by the first configuration copies
  after the release.
- While the line side is in reset it uses the reset values of LOOP_CFG and
  LANE_CFG with every channel disabled. The first configuration copy after
  the release comes at ``clk`` edge ``A+39`` or later. A write made during
  the line reset is in effect within 1 us after the release.
- Status reads (addresses ``0x030`` to ``0x2FC``) return zero from at
  most five ``pclk`` cycles after ``rst_n`` falls until the first snapshot
  after the release. The status counts restart from zero. LOOP_HOLD0 to
  LOOP_HOLD2 are configuration and read back what was written throughout.
- The status bank being read stays still through the reset, and a bank
  written near the start of the reset is never acknowledged, so no read
  returns a mix of values from before and during the reset. The
  specification (Register crossing) gives the handshake.

APB reset alone
~~~~~~~~~~~~~~~

- ``pready``, ``pslverr`` and ``prdata`` are low from the first ``pclk``
  edge after ``presetn`` falls. A transfer in progress is abandoned.
- Transfers must start no earlier than edge ``P+2``. A transfer whose setup
  phase is sampled before ``P+2`` is not answered, so ``pready`` stays low
  while the master waits in its access phase. The APB master must
  therefore leave its own reset no earlier than the block does.
- The line side keeps running on its last configuration copy until the
  first copy after the APB reset, which carries the reset values within
  1 us after ``presetn`` rises. Every channel is then disabled, with the
  effects listed under Channel enable below. On ``desync_odu4`` from
  release 2.2 a held channel stays held until that copy, which clears
  every hold bit.
- Status reads return zero until the first snapshot after the APB reset.

Registers
---------

The register map, the fields and their reset values are in the
specification (Registers). Transfers take two ``pclk`` cycles without wait
states. ``prdata``, ``pready`` and ``pslverr`` come from registers that are
loaded in the setup phase, so they are valid in the access phase and
``prdata`` holds its value until the next setup phase of a read. A refused
transfer (address outside the map, group or channel index at ``GROUPS`` or
above, write to a read-only register) sets ``pslverr``, changes nothing and
reads zero. LOOP_HOLD0 to LOOP_HOLD2 (``0x300`` to ``0x308``) are in the
map only on ``desync_odu4`` from release 2.2, where they can be written
and read and never set ``pslverr``. On ``desync`` they are addresses
outside the map.

A transfer takes effect only in its access phase, as the specification
states (Registers). A setup phase that is not followed by its access phase
in the next ``pclk`` cycle (``psel`` drops, or a new setup phase starts
with any address) is seen at the ports only as follows:

- ``pready`` is high in the next cycle, and ``pslverr`` too if the
  transfer would have been refused. Outside an access phase these carry no
  meaning.
- A read setup phase loads ``prdata`` as a completed one does.

The next complete transfer behaves normally, including one whose setup
phase is the cycle right after the abandoned one.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Registers
     - Access
     - Seen at the ports
   * - ID, PARAM
     - RO
     - constant
   * - CHAN_EN0 to CHAN_EN2, LOOP_CFG, LANE_CFG
     - RW
     - read back at once from the ``pclk`` register. In effect in the line
       logic within 1 us after the access phase, or within 1 us after the
       end of a line reset, whichever is later
   * - LOOP_HOLD0 to LOOP_HOLD2 (``desync_odu4`` from release 2.2)
     - RW
     - as CHAN_EN0 to CHAN_EN2
   * - LINE_STATUS, RESIDUE, ODU2_LOCK, ODU4_ERR, ODU2_ERR, LANE_ERR, COUNT
     - RO
     - taken from the last status snapshot, at most 1 us old. Zero from a
       line or APB reset until the first snapshot after it

Latency
-------

Bytes and counts wait for later input words in three places: the entity
packing of an ODU4 tributary, the byte aligner of a pair engine, which
releases a word when the next ODU2 word is read, and the ODU0 packing.
While ``odu4_valid`` stays low they wait there, also across a disable and
enable of their channel, and leave with the next words. Every other stage
moves on its clock whatever ``odu4_valid`` is. So does a CnD, which changes
``r2`` 3 ``clk`` cycles after its OMFI word in ``desync`` and 7 in
``desync_odu4``.

The largest latencies below count only the ``clk`` cycles in which
``odu4_valid`` is high, from the ODU4 word named to its effect. Cycles with
``odu4_valid`` low can only shorten them, since the clocked stages go on
meanwhile. They are derived stage by stage from the RTL, and the bench's
runs on both tops stayed within them (run 042).

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - From the ODU4 word that carries
     - To
     - ``desync``
     - ``desync_odu4``
   * - the last byte of an ODU0 word
     - the word's write into its lane buffer
     - 73
     - 77
   * - the JC3 byte of an ODU0 count
     - its word on ``freq_*``, with the FIFO empty
     - 79
     - 83
   * - the JC3 byte of an ODU2-level JC with an error
     - the error count in the status registers
     - 35
     - 39
   * - the sixth FAS byte of the fifth wrong ODU2 frame
     - loss of frame, its count and the multiframe lock in the status
       registers
     - 35
     - 39
   * - the MFAS byte of a wrong MFAS in frame
     - multiframe lock cleared in the status registers
     - 34
     - 38
   * - the word at which an ODU4 frame turns bad
     - ODU4 lock and loss count in the status registers
     - 2
     - 2
   * - the OMFI word ``70 + g`` of a JC with an error or a valid CnD
     - the ODU4-level error count or the ODU2 residue
     - 3
     - 7
   * - the OMFI word of the OMFI-0 frame
     - the ODU4 residue in the status registers
     - 2
     - 2

A read shows the status registers from the next snapshot (Registers). An
engine 1 frequency word can also wait in the FIFO behind engine 0's words
(Where requests meet).

Where requests meet
-------------------

Every place where two requests can meet on one address or resource is
listed here with its outcome. Where the order is free, the testbench must
accept every order that the row allows.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Place
     - Requests in one cycle
     - Outcome
   * - Context memory of a loop engine
     - the read of one update and the write of an earlier one
     - Both are served. The addresses always differ, because one channel is
       never in two pipeline stages at once (asserted). A read and a write
       of one address would return the old word.
   * - ODU2 buffer of a pair engine
     - a word write and a read
     - Both are served. A read happens only when the half holds a word, so
       it never meets the write address.
   * - ODU0 buffer of a lane
     - an arriving word and a fetch
     - Both are served. A full buffer refuses the word and an empty one is
       not fetched, so the addresses never meet.
   * - Frequency-word bus
     - words from both loop engines
     - Engine 0's word is sent in the next cycle and engine 1's waits in
       the FIFO (8 entries, at most 5 used). The FIFO drains in order in
       the first cycles without an engine 0 word, so no word is lost and
       the words of one channel leave in the order of their updates. One
       word leaves per ``clk_d4`` cycle.
   * - Count capture in a loop engine
     - a count and a change of ``r2`` or ``r4``
     - A count captured at ``clk_d4`` edge ``E`` is fused with the residues
       that the engine's inputs held at edge ``E-1``. A residue that
       arrives at ``E`` applies from the next count on. At the ports, a
       count is fused with the ``r2`` of an OMFI word ``70 + g`` that comes
       before its JC3 word or at most 10 valid ``clk`` cycles after it,
       and never with one that comes more than 31 after it. For ``r4``,
       from the OMFI word of the OMFI-0 frame, the bounds are 11 and 32.
       Between them the outcome depends on the ODU2's byte offset and the
       clock phases. The first bound holds with ``odu4_valid`` high from
       the JC3 word on, and the second at any input rate.
   * - Lane input
     - two words for one lane
     - Can't happen. A lane has one producer, which holds each word for at
       least two ``clk_d2`` cycles, so at most one word arrives per
       ``clk_d4`` cycle. A lane also belongs to one loop engine, so it
       receives at most one frequency word per cycle.
   * - Lane channel
     - a data word and a frequency word for one channel
     - Both are applied. The NCO uses the old frequency word in that cycle
       and the new one from the next, each in the saturated increment that
       the specification gives (Lanes).
   * - Lane output
     - several channels due at once
     - One half-word leaves per cycle, in round-robin order starting after
       the last channel that sent.
   * - Context write of a loop engine (``desync_odu4`` from release 2.2)
     - a count and a change of its channel's hold bit
     - The count is applied if its channel is enabled and not held in the
       cycle of its context write, and dropped otherwise. The
       specification (Loop hold) gives the outcome for a count in each
       pipeline stage.
   * - Configuration copy
     - an APB write and a copy in progress
     - The copy carries the registers as they were when it started, and the
       write goes with the next copy. Every copy changes all enables and
       settings at one ``clk_d4`` edge, and a later write never takes
       effect before an earlier one.
   * - Status snapshot
     - an APB read and a change of the bank being read
     - A read whose setup phase is sampled at the ``pclk`` edge that moves
       the read bank returns the previous snapshot. All fields of one read
       come from one snapshot, while two reads can come from different
       snapshots. This holds through a line or APB reset at any point of
       the handshake.
   * - Status counter
     - an increment and the bank write
     - The increment at the ``clk_d4`` edge that writes the bank shows in
       the next snapshot.

Channel enable
~~~~~~~~~~~~~~

A write to CHAN_EN0 to CHAN_EN2 reaches the line logic at one ``clk_d4``
edge within 1 us after its access phase. The testbench can't tell that
edge from the ports, so it accepts either state for events in that window.

- Disabling a channel empties its ODU0 buffer and drops its later words
  without counting overflows. One more half-word of the channel can still
  leave after the edge. Its NCO stops with the frequency word back at
  ``F0``, and its context-valid flag is cleared.
- A count of a disabled channel is dropped and gives no frequency word. A
  count already in the loop pipeline is applied when its channel is
  enabled in the cycle of its context write, and dropped otherwise.
- Enabling a channel accepts its words from the next one that arrives.
  The lane sends once the fill reaches START, and the first count applied
  starts from ``p = 0`` and ``i = Y0 << 8``, as after a reset.
- Re-enabling a channel therefore resumes its byte stream at a later word,
  and no byte that reached the lane before the disable leaves after the
  enable. A word whose bytes came in before the disable can still wait in
  the pipeline (Latency) and then leaves after the enable, as the stream's
  own next data.

Scan shift
----------

In mode ``shift`` (``test_mode`` = 1) all three clock gates pass ``clk``,
and ``clk`` and ``pclk`` run at 100 MHz. ``scan_en`` selects the scan path.
Chains 0 to 14 hold the line flops and chain 15 the ``pclk`` flops. After
scan shift the block is started with both resets, and the divider phase
above holds as after power-up.

Derivative ``desync_odu4``
--------------------------

``desync_odu4`` has the ports, edges and port budgets of ``desync`` at
``GROUPS`` = 10 (``lane_data[319:0]``, ``lane_chan[29:0]``,
``lane_valid[9:0]``, and the same ODU4, frequency-word, APB and test
ports). PARAM reads 10 up to release 2.1. The register map, the refusal
rules and the APB timing are unchanged apart from loop hold (below), and
every row of this note holds for it, with these additions.

- Resets. The reset lengths and bounds above are unchanged, because every
  unit stands as deep behind the reset synchronizer as in ``desync``.
  ``lane_valid`` and ``freq_valid`` are low from at most 13 ``clk`` cycles
  after ``rst_n`` falls, ODU4 words are accepted from edge ``A+32`` and
  the first configuration copy comes at ``A+39`` or later.
- Latency. The ODU4 bytes pass four more ``clk`` registers before the
  tributaries, and the ODU4 residue four more before the loop engines.
  Every ODU0 word reaches its lane, and every count its loop engine, one
  ``clk_d4`` cycle later than in ``desync`` at ten groups, and the latest
  cycle at which a half-word or frequency word can leave grows by one
  ``clk_d4`` cycle.
- Outputs. Each ODU0's bytes and each channel's frequency words are those
  of ``desync`` at ten groups, in the same order and with the same values.
  The slot rotation and the NCOs keep their phase from the reset, so a
  loop engine finishes an update in the same cycle as in ``desync`` or
  five cycles later, the frequency-word FIFO can move a word by a few
  cycles either way, and a lane half-word can leave some cycles earlier or
  later. The
  testbench compares each channel's stream in order, and not the cycle of
  each word.
- The exception. If ``odu4_sof`` is sampled at one of the edges ``A+28`` to
  ``A+31``, ``desync`` at ten groups with its input four cycles later would
  take it, while ``desync_odu4`` ignores it and aligns on the next frame.
- Status. LINE_STATUS and RESIDUE show the front four ``clk`` cycles ahead
  of what the loop engines see. Each read still comes from one snapshot,
  taken at one ``clk_d4`` edge in every partition.

The ports of the partition ``odu2_pair`` are in the Microarchitecture
document (Partition ports). They are internal to ``desync_odu4`` and not
seen by the chip.

Loop hold from release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 of ``desync_odu4`` adds loop hold, which the specification
describes (Loop hold). No port, width, edge, pin or port budget changes.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Address
     - Name
     - Access
     - Seen at the ports
   * - ``0x004``
     - PARAM
     - RO
     - reads ``0x0000010A`` (bit 8, loop hold present, and GROUPS = 10)
   * - ``0x300``, ``0x304``, ``0x308``
     - LOOP_HOLD0 to LOOP_HOLD2
     - RW
     - one hold bit per channel, channels 0 to 31, 32 to 63 and 64 to 79,
       reset 0. Bits 31 to 16 of LOOP_HOLD2 read zero and ignore writes.
       No access sets ``pslverr``.

- A write to LOOP_HOLD0 to LOOP_HOLD2 reaches the loop engines at one
  ``clk_d4`` edge within 1 us after its access phase, like a CHAN_EN write
  (Configuration copy above). The testbench can't tell that edge from the
  ports, so it accepts either outcome for a count of the channel captured
  by its loop engine from nine ``clk_d4`` cycles before the access phase
  to the end of that window.
- A held channel sends no word on the frequency bus. Its lane keeps
  sending the channel's bytes, with the NCO on its last frequency word and
  the fill term. After the bit clears, the channel's next count updates
  the kept context and gives its next frequency word.
- The words read back what was written also during a line reset (Line
  reset alone), so a read, modify and write of LOOP_HOLD then keeps the
  other channels' bits.
- A line reset leaves the hold bits set, and an APB reset clears them, as
  the specification states (Resets).
