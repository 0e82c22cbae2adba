Microarchitecture
=================

The units and the signals between them. Names and widths here are binding
for the RTL. Both tops are built from these units. ``desync_odu4`` is the
structural top, and ``desync`` holds one instance of it at six groups with
no OPU4 pipeline. A crossing among ``clk``, ``clk_d2`` and ``clk_d4`` is always a
register in the launching clock feeding a register in the capturing clock,
with at most a 2:1 select (a hold enable) in front of the capture.

Constants
---------

``desync_pkg`` holds the shared constants:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``Y0``
     - 15168 * 256
     - nominal ODU0 count in 1/256 byte per ODU2 multiframe
   * - ``KF``
     - 122
     - NCO increment per 1/256 byte of count
   * - ``F0``
     - 473,726,976 (``Y0 * KF``)
     - nominal NCO increment of one ODU0
   * - ``ODU4_CM_MIN``, ``ODU4_CM_MAX``
     - 14,500, 14,800
     - valid Cm of an ODU2 in the ODU4
   * - ``ODU2_CM_MIN``, ``ODU2_CM_MAX``
     - 15,100, 15,232
     - valid Cm of an ODU0 in the ODU2
   * - ``ODU4_MF_CYCLES``
     - 131,720
     - nominal ``clk`` cycles of an OPU4 multiframe
   * - LOOP_CFG reset
     - kp 3, ki 13, w2 32, w4 -4
     - defaults of the loop settings
   * - LANE_CFG reset
     - TARGET 16, SHIFT 16, START 16
     - defaults of the lane settings

Units and ports
---------------

Every unit takes one active-high synchronous reset ``rst`` in its own clock
from ``clock_gen`` and registers it once more inside (``rst_q``) before use.

``clock_gen #(COPIES)``
  ``clk``, ``rst_n``, ``test_mode`` in. Out: ``clk_core`` (``clk`` through
  its always-open gate), ``clk_d2``, ``clk_d4``, ``rst_clk``, ``rst_d2``,
  ``rst_d4`` for the top's own units, and ``part_rst_clk``,
  ``part_rst_d2``, ``part_rst_d4`` (``[COPIES-1:0]``), one copy of each
  reset register per partition. A copy is loaded by the same expression as
  its original (``rst_d2`` and ``rst_d4`` and their copies from
  ``rst_clk``), so the copies change at the same edges. ``rst_clk`` is 1 after every ``clk`` edge before ``A+30`` and 0
  from edge ``A+30`` on, where ``A`` is the first edge that samples
  ``rst_n`` high. ``rst_d2`` and ``rst_d4`` fall only after the divider is
  loaded and the divided clocks run in their final phase. The three clock
  gates are instances of ``clock_gate``. The count and the enable registers
  are clocked by the ungated ``clk``; the enable register of the ``clk``
  gate resets to one and is kept through synthesis.

``odu4_front #(GROUPS)`` (``clk_core``)
  In: ``odu4_data[79:0]``, ``odu4_valid``, ``odu4_sof``. The input registers
  sample the ports every cycle, and a word sampled at edge ``E`` is accepted
  when ``rst_q`` was low before ``E``. Out: ``odu2_byte[8*GROUPS-1:0]``
  (byte lane ``(g+2) mod 10`` in bits ``8*g +: 8``), ``present_low`` and
  ``index_low[2:0]`` (entity strobe and byte index of lanes 2 to 9, groups
  0 to 7), ``present_high`` and ``index_high[2:0]`` (lanes 0 and 1, groups
  8 and 9), ``extract``, ``multiframe_start``, ``jc_select[GROUPS-1:0]``
  (the JC of group ``g`` is applied in this cycle), ``jc_cm_good``,
  ``jc_cm_in_range``, ``jc_gap[9:0]`` (``15200 - Cm``), ``jc_cnd_good``,
  ``jc_r2[2:0]``, ``r4[11:0]``, and the status ``odu4_lock`` and
  ``odu4_lom_count[15:0]``.

``odu4_tributary`` (``clk_core``)
  One ODU2. In: ``data_byte[7:0]``, ``present``, ``index[2:0]``,
  ``extract``, ``multiframe_start``, ``lock``, ``jc_select`` and the decoded
  JC (``jc_cm_good``, ``jc_cm_in_range``, ``jc_gap[9:0]``, ``jc_cnd_good``,
  ``jc_r2[2:0]``). Out: ``odu2_word[63:0]``, ``odu2_toggle`` (inverts when a
  new word is presented; the word is held until the next inversion, at
  least eight ``clk`` cycles later), ``r2[2:0]`` (ODU2 residue), and the
  status ``crc_count[7:0]`` and ``range_count[7:0]``. It registers its own
  ``rst`` once, as the released ODU4 stage did for all groups, so its
  reset depth is unchanged.

``pair_engine`` (``clk_d2``)
  Serves the two groups of its partition, ``2p`` and ``2p+1`` in partition
  ``p``.
  In: the two groups' ``odu2_word`` and ``odu2_toggle`` (from ``clk``). Holds
  one ``sram_128x64``, addresses 0 to 63 for the first group and 64 to 127
  for the second. Out per group: ``odu0_word[63:0]``, ``odu0_chan[2:0]``,
  ``odu0_toggle`` (inverts for each new word; held at least two ``clk_d2``
  cycles, so that ``clk_d4`` samples each word exactly once), and
  ``count_cm[13:0]``, ``count_chan[2:0]``, ``count_toggle`` (inverts for each
  valid Cm, held until the next). Status per group below.

``loop_engine #(.ENGINE(e), .SLOTS(n))`` (``clk_d4``)
  ``n`` groups, starting at group ``BASE`` (0 for engine 0, ``ceil(GROUPS/2)``
  for engine 1). In per slot: ``count_cm``, ``count_chan``, ``count_toggle``
  (from ``clk_d2``) and ``r2`` (from ``clk``), and ``r4`` (from ``clk``,
  after the OPU4 pipeline). The
  engine captures ``r2`` and ``r4`` into residue registers every cycle, and
  captures a count into its slot's holding register when its toggle differs
  from the last one seen, latching the residue registers' current values
  beside it. Config in: ``chan_en[8*n-1:0]``, ``kp[2:0]``, ``ki[3:0]``,
  ``w2[7:0]``, ``w4[7:0]``. Holds one ``sram_128x64``. Out: ``upd_valid``,
  ``upd_chan[6:0]`` (global channel ``c``), ``upd_word[31:0]``, registered.
  From release 2.2 of ``desync_odu4`` it also takes ``hold[8*n-1:0]`` beside
  ``chan_en``, read at the context write stage.

``lane`` (``clk_d4``)
  In: ``odu0_word``, ``odu0_chan``, ``odu0_toggle`` of its group (from
  ``clk_d2``), and ``upd_valid``, ``upd_chan[2:0]``, ``upd_word[31:0]`` (the
  top decodes the group from its engine's ``upd_chan``). Config in:
  ``chan_en[7:0]``, ``target[5:0]``, ``shift[4:0]``, ``start[5:0]``. Holds
  one ``sram_128x64``. Out, registered: ``lane_data[31:0]``,
  ``lane_chan[2:0]``, ``lane_valid``; status ``overflow_count[15:0]``,
  ``underflow_count[15:0]``.

``freq_mux`` (``clk_d4``)
  In: both engines' ``upd_*``. Out, registered: ``freq_valid``,
  ``freq_chan[6:0]``, ``freq_word[31:0]``.

``apb_regs #(GROUPS)`` (``pclk`` and ``clk_d4``)
  APB ports, ``presetn`` (synchronized inside by ``reset_sync``), ``clk_d4``,
  ``rst_d4`` and ``rst_clk`` (which gates the acknowledge). Out
  (``clk_d4``): ``cfg_chan_en[79:0]``, ``cfg_kp``, ``cfg_ki``, ``cfg_w2``,
  ``cfg_w4``, ``cfg_target``, ``cfg_shift``, ``cfg_start``, and the strobe
  ``stat_capture`` with ``stat_bank``. Out (``pclk``):
  ``stat_addr[5:0]``, with the read bank in bit 5 and the local word in
  bits 4 to 0. In: ``stat_data[32*ceil(GROUPS/2)-1:0]``, one word per
  partition, and its own status fields ``odu4_lock``,
  ``odu4_lom_count[15:0]`` and ``r4[11:0]`` from the front, which it keeps
  in two banks of its own. From release 2.2 of ``desync_odu4`` it also
  drives ``cfg_hold[79:0]`` (``clk_d4``), the shadow of LOOP_HOLD0 to
  LOOP_HOLD2, which a line reset leaves as it is.

``odu2_pair``
  The hardened partition: two ``odu4_tributary``, one ``pair_engine``, two
  ``lane`` and the status banks of all of them. It has no parameter, so
  every copy is the hardened one. With an odd ``GROUPS`` the last partition
  gets zero on its second group's inputs, and that group's tributary,
  stream state, lane and ODU0 buffer stay idle, which costs cells and one
  register file at odd sizes only. Ports below.

``desync_odu4 #(GROUPS, PIPE)``
  The structural top: ``u_clock_gen`` (``COPIES`` = ``ceil(GROUPS/2)``),
  ``u_odu4_front``, the OPU4 pipeline, ``g_pair[p].u_odu2_pair`` for every
  partition, ``u_loop_engine_0``,
  ``u_loop_engine_1``, ``u_freq_mux`` and ``u_apb_regs``. It decodes the
  engines' updates into the lanes' ``upd_*`` and maps APB words onto the
  partitions' local words.

``desync #(GROUPS)``
  One instance ``u_core`` of ``desync_odu4 #(.GROUPS(GROUPS), .PIPE(0))``
  and nothing else.

OPU4 pipeline
-------------

The front's outputs to the tributaries and ``r4`` to the loop engines pass
``PIPE`` ``clk_core`` registers without reset. Stages 1 to ``PIPE``-1
carry the whole front bundle along the spine and are shared. Stage
``PIPE`` is one register per partition, holding only what that partition
takes, and one register for ``r4``. With ``PIPE`` = 0 the front drives the
partitions and the loop engines directly, as in the released design.

A partition takes from the spine:

- ``opu4_data[15:0]``, the bytes of groups ``2p`` (bits 7 to 0) and
  ``2p+1`` (bits 15 to 8);
- ``present_low`` and ``index_low`` for partitions 0 to 3, and
  ``present_high`` and ``index_high`` for partition 4 (groups 8 and 9 ride
  on byte lanes 0 and 1);
- ``jc_select[2p+1:2p]``, and the rest of the bundle, common to all.

The specification (Derivative ``desync_odu4``) derives why every partition
and ``r4`` take the same number of stages.

Partition ports
---------------

Every width is fixed, so the five copies are one design. Group, stream and
lane ``t`` of partition ``p`` is group ``2p+t``, held in the low half of
each port for ``t`` = 0. Counts carry only the 3-bit channel, since the
loop engine knows the slot.

.. list-table::
   :header-rows: 1
   :widths: 34 6 10 25 25

   * - Ports
     - Dir
     - Clock
     - Launch
     - Capture
   * - ``clk``, ``clk_d2``, ``clk_d4``
     - in
     -
     - top clock gates
     - partition trees
   * - ``rst_clk``, ``rst_d2``, ``rst_d4``
     - in
     - each its own
     - the partition's copies in ``clock_gen``
     - each unit's ``rst_q``
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - static, chain clocks
     - the top (``scan_in`` tied low in the RTL)
     - the partition's chains, stitched in the layout
   * - ``scan_out[3:0]``
     - out
     - chain clocks
     - last flop of each chain (tied low in the RTL)
     - the top's chains
   * - ``opu4_data[15:0]``, ``opu4_present``, ``opu4_index[2:0]``,
       ``opu4_extract``, ``opu4_mf_start``, ``opu4_lock``,
       ``opu4_jc_select[1:0]``, ``opu4_cm_good``, ``opu4_cm_in_range``,
       ``opu4_gap[9:0]``, ``opu4_cnd_good``, ``opu4_jc_r2[2:0]``
     - in
     - ``clk``
     - pipeline stage ``PIPE`` in the top (the front at ``PIPE`` = 0)
     - tributary registers
   * - ``resid_r2[5:0]``
     - out
     - ``clk``
     - tributary ``r2`` registers
     - residue registers of the loop engine (``clk_d4``)
   * - ``count_cm[27:0]``, ``count_chan[5:0]``, ``count_toggle[1:0]``
     - out
     - ``clk_d2``
     - pair engine
     - holding registers of the loop engine (``clk_d4``)
   * - ``upd_valid[1:0]``, ``upd_chan[5:0]``, ``upd_word[63:0]``
     - in
     - ``clk_d4``
     - loop engine output registers, decoded per lane in the top
     - lane frequency words
   * - ``cfg_chan_en[15:0]``, ``cfg_target[5:0]``, ``cfg_shift[4:0]``,
       ``cfg_start[5:0]``
     - in
     - ``clk_d4``
     - shadow configuration in ``apb_regs``
     - lane registers
   * - ``stat_capture``, ``stat_bank``
     - in
     - ``clk_d4``
     - ``apb_regs``
     - status banks
   * - ``stat_addr[5:0]``
     - in
     - ``pclk``
     - ``read_bank`` and the decode of ``paddr`` in ``apb_regs``
     - through the read select to ``stat_data``
   * - ``stat_data[31:0]``
     - out
     - ``pclk``
     - combinational from ``stat_addr`` and the banks (held data)
     - ``prdata`` in ``apb_regs``
   * - ``lane_data[63:0]``, ``lane_chan[5:0]``, ``lane_valid[1:0]``
     - out
     - ``clk_d4``
     - lane output registers
     - the top's east ports, against ``vclk_d4``

At ``PIPE`` = 0, ``opu4_index`` of partitions 0 to 3 passes a 2:1 select
in the front (forced to 0 at the multiframe start), which stays within the
rule for a path in one clock.

Status snapshot
---------------

Counters saturate and are cleared by the line reset. Each partition writes
its sources below into bank ``stat_bank`` at the ``clk_d4`` edge at which
it sees ``stat_capture``. The sources in ``clk`` and ``clk_d2`` go straight
from their registers into the banks, crossings timed in one ``clk`` period
inside the partition. ``apb_regs`` writes ``odu4_lock``,
``odu4_lom_count`` and ``r4`` into its own two banks at the same edge.
Per-group fields are listed at their width in ``desync``; in a partition
each is two groups wide.

The pair engine reports frame lock from a register one ``clk_d2`` cycle
behind its aligner's state. Multiframe lock and the loss-of-frame count
follow from the aligned-word stage, one cycle after the aligner, so the
three fields of a group change at the same edge at a loss of frame, and
every snapshot holds them consistent.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Source
   * - ``odu4_lock``
     - ``clk``
     - ODU4 multiframe lock
   * - ``odu4_lom_count[15:0]``
     - ``clk``
     - ODU4 losses of multiframe
   * - ``odu4_crc_count[8*GROUPS-1:0]``
     - ``clk``
     - ODU4-level JC CRC errors per group
   * - ``odu4_range_count[8*GROUPS-1:0]``
     - ``clk``
     - ODU4-level Cm range errors per group
   * - ``r2``, ``r4``
     - ``clk``
     - residues
   * - ``odu2_frame_lock[GROUPS-1:0]``, ``odu2_mframe_lock[GROUPS-1:0]``
     - ``clk_d2``
     - ODU2 alignment
   * - ``odu2_lof_count``, ``odu2_crc_count``, ``odu2_range_count`` (8 bits
       per group)
     - ``clk_d2``
     - ODU2 errors
   * - ``last_cm[14*8*GROUPS-1:0]``, ``cm_seen[8*GROUPS-1:0]``
     - ``clk_d2``
     - last valid Cm per channel
   * - ``overflow_count``, ``underflow_count`` (16 bits per group)
     - ``clk_d4``
     - lane errors

``stat_data`` answers the local word ``stat_addr[4:0]`` of bank
``stat_addr[5]``. The top sends the same ``stat_addr`` to every partition
and selects partition ``g/2`` (per-group words) or ``c/16`` (per-channel
words).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Local word
     - Fields
     - APB word
   * - 0, 1
     - tributary ``t``: [7:0] ODU4 JC CRC errors, [15:8] ODU4 Cm range
       errors, [18:16] ``r2``
     - ODU4_ERR, ``16+g``
   * - 2, 3
     - stream ``t``: [7:0] losses of frame, [15:8] JC CRC errors, [23:16]
       Cm range errors
     - ODU2_ERR, ``32+g``
   * - 4, 5
     - lane ``t``: [15:0] overflows, [31:16] underflows
     - LANE_ERR, ``48+g``
   * - 6
     - [1:0] frame lock of streams 0 and 1, [3:2] their multiframe lock
     - ODU2_LOCK, ``14``, from every partition at once
   * - 16 to 31
     - channel ``k`` = word - 16 of the partition (channel ``16p+k``):
       [13:0] last valid Cm, [31] a Cm was seen
     - COUNT, ``64+c``
   * - others
     - zero
     -

For ODU2_LOCK the top places partition ``p``'s bits [1:0] at ``2p`` and
bits [3:2] at ``16+2p`` of the word, and reads every partition's local word
6 in the same cycle.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Contents
   * - ``sram_128x64``
     - ``clk``, ``ren``, ``raddr[6:0]``, ``rdata[63:0]``, ``wen``,
       ``waddr[6:0]``, ``wdata[63:0]``, ``wmask[63:0]``
     - one ``fakeregfile_128x64``, both clock pins on ``clk``. Read data
       appears after the edge that samples ``ren`` and holds until the next
       read. A read and a write of one address at one edge return the old
       word.
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - one ASAP7 integrated clock gate cell
   * - ``sync_2ff #(WIDTH)``
     - ``clk``, ``d``, ``q``
     - two flip-flops per bit, no reset
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``rst_n_out``
     - two asynchronous-reset flip-flops, asserted at once, released on
       the second ``clk`` edge
