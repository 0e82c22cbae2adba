Microarchitecture
=================

The units and the signals between them. Names and widths here are binding
for the RTL. A crossing among ``clk``, ``clk_d2`` and ``clk_d4`` is always a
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

``clock_gen``
  ``clk``, ``rst_n``, ``test_mode`` in. Out: ``clk_core`` (``clk`` through
  its always-open gate), ``clk_d2``, ``clk_d4``, ``rst_clk``, ``rst_d2``,
  ``rst_d4``. ``rst_clk`` is 1 after every ``clk`` edge before ``A+30`` and 0
  from edge ``A+30`` on, where ``A`` is the first edge that samples
  ``rst_n`` high. ``rst_d2`` and ``rst_d4`` fall only after the divider is
  loaded and the divided clocks run in their final phase. The three clock
  gates are instances of ``clock_gate``. The count and the enable registers
  are clocked by the ungated ``clk``; the enable register of the ``clk``
  gate resets to one and is kept through synthesis.

``odu4_stage #(GROUPS)`` (``clk_core``)
  In: ``odu4_data[79:0]``, ``odu4_valid``, ``odu4_sof``. The input registers
  sample the ports every cycle; a word sampled at edge ``E`` is accepted when
  ``rst_q`` was low before ``E``. Out, per group ``g`` (``[64*GROUPS-1:0]``
  and so on, group ``g`` in the ``g``-th slice): ``odu2_word`` (64 bits),
  ``odu2_toggle`` (inverts when a new word is presented; the word is held
  until the next inversion, at least eight ``clk`` cycles later), ``r2`` (3
  bits, ODU2 residue). Also ``r4[11:0]`` and the status of the ODU4 level
  (below).

``pair_engine #(.PAIR(p), .TWO(1 or 0))`` (``clk_d2``)
  Serves groups ``2p`` and ``2p+1`` (``TWO`` = 0 when the second is absent).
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
  (from ``clk_d2``) and ``r2`` (from ``clk``), and ``r4`` (from ``clk``). The
  engine captures ``r2`` and ``r4`` into residue registers every cycle, and
  captures a count into its slot's holding register when its toggle differs
  from the last one seen, latching the residue registers' current values
  beside it. Config in: ``chan_en[8*n-1:0]``, ``kp[2:0]``, ``ki[3:0]``,
  ``w2[7:0]``, ``w4[7:0]``. Holds one ``sram_128x64``. Out: ``upd_valid``,
  ``upd_chan[6:0]`` (global channel ``c``), ``upd_word[31:0]``, registered.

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
  APB ports, ``presetn`` (synchronized inside by ``reset_sync``), ``clk_d4``
  and ``rst_d4``. Out (``clk_d4``): ``cfg_chan_en[79:0]``, ``cfg_kp``,
  ``cfg_ki``, ``cfg_w2``, ``cfg_w4``, ``cfg_target``, ``cfg_shift``,
  ``cfg_start``. In: the status bundle, captured straight into the
  ``clk_d4`` snapshot register when a snapshot is taken.

``desync #(GROUPS)``
  The top. Instances and wiring only.

Status bundle
-------------

Counters saturate and are cleared by the line reset.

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
