Design review
=============

The block plan was reviewed before design work by readers who had only the
requirements and the plan, and again after the plan changed its reset and
count paths. The landed design was read once more after its first passing
sign-off, which gave rows R13 to R16. The plan of the derivative
``desync_odu4`` had a review of its own (Derivative plan below), and so
had the loop hold change of its release 2.2 (Loop hold ECO plan). Each row
is a fault shown with a worked case. The last column names the test, assertion or run that covers
the case now, and says where the cover is only partial.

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
     - RTL assertion ``a_count_bound`` (nine cycles from capture to
       context write) on every count of every bench run, and bench run
       ``test=burst``, in which every group of each loop engine sends its
       count in the same clk_d4 period. At six groups that is three
       coincident counts per engine. ``make groups10`` runs the same bench
       at ten groups, where each engine's five counts leave within five
       cycles.
   * - R2
     - ODU0 counts and the ODU2 residue shared one holding register per
       group. They met inside the slot wait about 20 times a second per
       group, so a count was lost or waited 14 cycles.
     - high
     - Fixed. Counts have a holding register with one producer, the
       residues have registers of their own, and the order of same-cycle
       events is specified and modelled.
     - bench run ``test=residue`` (a residue and a count captured in the
       same cycle, checked against the model), model check
       ``make model-check``
   * - R3
     - After reset, scan shift or a channel disable, the context memories
       held stale or random words, so the first frequency word of a
       channel differed from the model.
     - high
     - Fixed. A context-valid flop per ODU0, cleared by reset and disable,
       starts the first update from the initial state. Buffers are empty by
       their pointers.
     - bench runs ``test=reset_line`` (a line reset of random length with
       counts in the loop pipeline, first words after it checked against
       the model's initial state) and ``test=enables`` (channels disabled
       and enabled again), sign-off's netlist simulation from random starts
   * - R4
     - An ODU2 frame can start at any byte of the packed words. At an
       offset of 3, ODU0 ``k`` sat in byte ``(k+3) mod 8``, and seven of
       eight offsets sent every ODU0 to the wrong buffer.
     - high
     - Fixed. Each pair engine has a byte aligner per ODU2, counted in the
       per-group cells.
     - bench run ``test=offsets``: a different byte offset for every ODU2,
       and a live group reframed in traffic at a new offset drawn from the
       seed
   * - R5
     - Pin channels of 10 um between macros get no well taps, and nine
       macros with 14 um channels would fill 201 of the 215 um of a row.
     - medium
     - Fixed. Macros stand in facing pairs that share one channel of at
       least 20 um, and the backs of neighbouring pairs abut.
     - sign-off's tap rule in ``--early`` and the floorplan check
       ``make floorplan-check``, both in CI
   * - R6
     - The ``clk`` gate's enable was clocked behind that gate. From a random
       start or a scan load it could hold 0 and never reopen, and a
       constant 1 would leave the gate passing no edge in the timer.
     - medium
     - Fixed. The count and the enable registers run on the ungated root,
       and the ``clk`` gate's enable is a register kept through synthesis.
     - ``make divider-phase-netlist`` on the synthesized and final
       netlists from random starts and after scan shift, RTL test
       ``tests/divider_phase``, sign-off's ``constrained`` check for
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
     - sign-off ``ir`` with the feed points as sources, grid run records
       ``runs/005_grid_drc.rst`` and ``runs/008_signoff_pass.rst``
   * - R9
     - Fitting GROUPS to the planned cell count could cut the block to 64
       ODU0 although 95,000 cells still fit sign-off.
     - medium
     - None. The requirements make GROUPS the knob for the planned size,
       and the choice is recorded with its reason.
     - first synthesis run record ``runs/001_first_synthesis.rst``
   * - R10
     - A phase output launched by ``clk_d4`` and timed against clk/4 can't
       be sampled reliably by a receiver on ``clk``.
     - medium
     - Fixed. The output is dropped, the east ports are timed against
       ``vclk_d4``, and the receiver's divider is put in phase by the timed
       synchronous release of ``rst_n``.
     - ``tests/divider_phase`` and ``make divider-phase-netlist``, sign-off
       ``timing`` on the east port budgets against ``vclk_d4``
   * - R11
     - While the count was held during reset, ``clk_d2`` and ``clk_d4``
       pulsed at the ``clk`` rate. Live logic in the divided domains then
       ran faster than it was timed for, and the release of its reset was
       timed against a period up to four times longer than the one it had.
     - high
     - Fixed. The count keeps dividing during reset, is loaded once at the
       synchronized release, and the divided domains stay in reset until
       after the load.
     - ``tests/divider_phase`` and ``make divider-phase-netlist``, bench run
       ``test=reset_line`` (``freq_valid`` and ``lane_valid`` low through a
       line reset in traffic, and both loop engines in the specified
       rotation phase after it)
   * - R12
     - Depending on the slot rotation, a count could wait for its slot
       while a later residue arrived, and was then fused with that later
       residue.
     - medium
     - Fixed. Both residues are latched beside the count at crossing
       capture, and a residue arriving in the capture cycle applies to
       later counts only, in RTL and model alike.
     - model check ``make model-check``, bench run ``test=residue``
   * - R13
     - ``rst_n`` was bounded only by a maximum delay that ignored clock
       latency, with its hold cut. Its synchronizer is clocked about 270 ps
       after the mean ``clk`` arrival that the release budget counts from,
       so a release 0 ps after an edge landed in that edge's removal window
       and the divided clocks could start one ``clk`` early.
     - high
     - Fixed. ``rst_n`` is timed as a synchronous input, 0 to 250 ps after
       the mean ``clk`` arrival, in both modes, so recovery and removal are
       checked at the synchronizer and hold repair pads the path. The
       Liberty views carry the same arcs.
     - removal and recovery at both reset synchronizers in sign-off
       ``timing``, both modes, SS and FF (removal of ``rst_n`` -54.0 ps at
       SS before, +41.5 ps after), run record ``runs/011_reset_timing.rst``
   * - R14
     - The status snapshot was captured while ``request_sync`` was high and
       the acknowledge low, and a line reset forced the acknowledge low.
       A line reset between the snapshot and its copy in ``pclk`` reloaded
       the snapshot from clearing sources while ``pclk`` sampled it.
     - medium
     - Fixed. No snapshot is taken in a line reset, and the acknowledge
       falls only after the request, so the snapshot holds while ``pclk``
       may copy it.
     - RTL assertion ``a_snapshot_stable`` at every copy, bench run
       ``test=apb`` (twelve minimum line resets at different points of the
       status handshake, with status read back to back). On the RTL of the
       freeze the same run fails at the APB port.
   * - R15
     - The east outputs' crossing entry said their budget was expressed
       against ``clk``, which the constraints express against ``vclk_d4``,
       and the scan outputs' entry took every start point while naming only
       a ``clk_d4`` chain end.
     - low
     - Fixed in part. Each reason says what its entry does, and the scan
       entry is limited to mode ``func``. It still takes every start point,
       since the crossing check can name neither a clock nor chain ends that
       move with each placement.
     - sign-off ``crossings``
   * - R16
     - This table named covering runs that did not exist and marked landed
       runs as planned.
     - low
     - Fixed. Each row names what covers it now, or says what is open.
     - this table, read against ``design.json`` and ``runs/``

Derivative plan
---------------

The plan of ``desync_odu4`` was read against the requirements, the whole
plan and the released RTL and constraints, and cases were worked through
its floorplan, boundary timing, resets and floorplan rules. The cells per
level, the nine-cycle count path, the split of the IR limit and the
insertion caps held. The plan was changed for each row below before its
RTL was written, when none of its covering checks had run on
``desync_odu4``. The last column names what covers each row now.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - With three partitions by two, the spine was at most 16.9 um high.
       About 2,590 signals had to leave the west column (650 ODU2 word
       bits, 1,780 status bits into ``apb_regs``, 120 configuration bits
       and 42 residue bits), against about 790 horizontal tracks on M2, M4
       and M6 in that height, since M7 runs vertically. The east edge left
       to the top had 352 M4 tracks for 400 east pins.
     - high
     - Fixed. The ODU4 stage is split into a front in the top and a
       tributary module per group in the partition, so the spine carries
       the OPU4 bytes and the decoded JC (129 bits at ten groups) in place
       of 650 word bits. Each partition keeps its own status and is read
       one 32-bit word at a time (40 wires per partition). No partition
       reaches the east core edge, and a channel owned by the top carries
       the east pins. The spine and the channels are sized from a count of
       the signals across each cut before the outline is fixed.
     - The cut count per channel in the top's physical plan (671 signals
       across the widest cut of the 21.6 um spine, run 024). Open in part:
       global routing of the top left about 30 spine edges one track over
       capacity (runs 024 and 026), which detailed routing closed with no
       marker.
   * - D2
     - Pair engine status (146 bits per group, ``clk_d2``) went straight
       into the snapshot in ``apb_regs`` (``clk_d4``) at the north-west
       corner, a crossing of at least 150 um held to 709 ps, while the plan
       listed status as a ``clk_d4`` path with 2,836 ps. A partition budget
       derived from 2,836 ps passed the partition's sign-off and failed
       only flat, and the 1,460 crossing pairs lay outside the tree plan.
     - medium
     - Fixed. Each partition writes its own two status banks in ``clk_d4``
       through short crossings inside it, on one strobe that the top sends
       to every partition in the same cycle. The acknowledge rises one
       cycle after the bank write, and ``pclk`` reads the last completed
       bank as held data, as the specification states (Register
       crossing).
     - The bench's status reads across all partitions, each judged as one
       snapshot, with four spoiled copies of the RTL that fail (run 023);
       the RTL assertions ``a_snapshot_stable``, ``a_read_bank_stable`` and
       ``a_bank_apart`` in every bench run; the crossing-skew check on the
       flat netlist (run 025) and flat timing of both levels (run 026).
   * - D3
     - A ``clk_d4`` reset stage added in the partition moved the lane's
       reset from edge ``E0+9`` at the latest to ``E0+13``, so
       ``lane_valid`` fell at ``E0+17``, past the interface bound of 13
       ``clk`` cycles after ``rst_n`` falls. The flat design meets the
       bound with no margin.
     - medium
     - Fixed. The partition adds no reset stage in series. ``clock_gen``
       holds a copy of each reset register per partition, loaded as the
       original, so every unit keeps its depth behind the synchronizer.
     - Bench run ``test=reset_line`` on ``desync_odu4`` with its 13-cycle
       check on all ten lanes, which fails on a copy with one more reset
       stage in the partition (run 023).
   * - D4
     - A north-row partition placed MX turns its register files to MX and
       R180, which the floorplan rule (R0 or MY) and its check rejected,
       and the partition instances failed the same rule.
     - low
     - Fixed. The rule is that no macro or partition is turned by 90
       degrees. Inside an MX partition the register files may stand MX or
       R180, and the check accepts exactly these. A flipped partition has
       an even number of rows and starts on a row of matching orientation.
     - The floorplan check of both levels and its self-test, which fails a
       turned register file, a turned partition and a northern partition
       at R180 (run 024).

Review of the implemented derivative
------------------------------------

The decisions taken while the derivative was built (one OPU4 pipeline depth
for every partition, two status banks per partition, reset copies in
``clock_gen``, no parameter on ``odu2_pair``, the partition's hold budget and
square outline) were read again against the requirements, the plan and the
RTL, constraints and run records, by a reader who had no part in them.
Nothing was run. The status banks, the acknowledge rule, the reset depth
and the pipeline depth held when worked cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D5
     - The outline at 63% of the cells and macros of both levels (a core of
       255 x 170 um) cannot hold five partitions at any utilization that
       routes. With the spine, the west column and the east channel, each
       partition would have a core of about 70 x 70 um, less than its own
       5,039 um2 of cells and register files. The sixth slot of the 3:2
       grid also goes to the loop engines, whose cells fill little of it.
     - high
     - None within the plan's arrangement. The miss is recorded with its
       figure, and the partition was made square so that the top's 3:2
       outline is as small as the grid allows.
     - Open. RTL freeze record ``runs/027_rtl_freeze_desync_odu4.rst``
       (the outline at 63%, about 45,150 um2), the top's floorplan check
       and its pending row.
   * - D6
     - The partition's hold budget on the crossings from ``clk`` (28 ps)
       covers the derates outside the common tree path but not a capture
       pin that arrives later than the launch pin at the top. A top whose
       ``clk_d2`` pin comes 19 ps after its ``clk`` pin would miss hold in
       flat timing by about 1 ps.
     - medium
     - Not changed in the partition. Flat timing of both levels on every
       rebuilt top decides, and the own crossing-skew check bounds the
       launch and capture skew at 60 ps.
     - Flat timing of run 026 (``make DESIGN=desync_odu4 flat-timing``).
   * - D7
     - The partition's lane outputs leave the top 920 ps, but the top times
       its east ports against the smallest mean ``clk_d4`` arrival of the
       loaded corners, so at SS the top keeps about 805 ps.
     - low
     - None. The difference is pessimism in the top's own timing, not a
       path that passes and fails later.
     - Sign-off timing of the top.
   * - D8
     - Without a parameter on ``odu2_pair``, an odd ``GROUPS`` leaves the
       last partition's second group idle, with its tributary, stream
       state, lane and ODU0 buffer. At nine groups that is ten ODU0
       buffers.
     - low
     - Accepted. The partition is hardened once and every copy is
       identical, and sign-off's design check refuses a parameter override
       of a hardened block. Six and ten groups, the built sizes, are not
       affected. The microarchitecture document states it.
     - ``make groups10`` with ``GROUPS`` 5 and 7 (burst and workload runs)
   * - D9
     - The partition's record of its hold budget cited the top's layout
       under the wrong run number.
     - low
     - Fixed. It cites run 024.
     - ``runs/022_odu2_pair_hold_outline.rst``

Review of the derivative's second floorplan
-------------------------------------------

The 3 x 2 grid of the first layout was replaced by one row of five tall
partitions over a spine along the south edge, with the top's logic in a
west column. The new floorplan was reviewed by a reader who had no part in
it, against the requirements, the plan and the figures of the first layout.
Nothing was run. The outline arithmetic, the spine's cut count at its west
end, the pin counts of the east edge and of the partition's pin edge, the
OPU4 taps, the lane outputs' budget from partition 0 and the reset copies
held. The rows continue the numbering of the project's own rows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D10
     - The 63% outline needs the partition at about 80% of its core at
       synthesis. Cells grew about 15% from synthesis to the routed
       partition of the first layout (repair, tree and 1,413 hold buffers),
       so that is about 90% routed, and a density judged at placement
       would look routable while the tree and the hold buffers arrive
       later.
     - high
     - The partition's density was judged on the partition alone through
       the tree, hold repair and detailed routing, after its crossing hold
       budget was derived from the single-row top's trees (30 ps from
       ``clk_d2`` to ``clk_d4``, 35 ps from ``clk``). 80% routes clean at
       93% and meets setup and hold; 82% misses setup by 3.6 ps and 84%
       overflows. The third arrangement stayed 2.9% over the outline goal;
       the fourth, with the east pins beside the spine and no east channel,
       meets it with the partition at 80.1% on a new aspect.
     - Run 032 (each density tried), runs 033 and 038 (the top on it), and
       the floorplan check of both levels.
   * - D11
     - A west column sized only by its cells is about 20.3 um. Beside an
       8.36 um register file that leaves rows of 11.9 um, under the 14 um
       tap limit, and the column must also carry about 625 nets north from
       the spine's west end.
     - medium
     - The column is at least a register file, its halo and a 15.12 um
       tapped row (24.624 um) and takes the width left by the 3:2 core
       (25.92 um on the final layout). Its register files stand MY at the
       west core edge with their pin edges east.
     - The floorplan check (the column's front of at least 15.08 um and
       its taps) and early sign-off's tap rule. The congestion report of
       run 033 puts 3 of its 107 edges over capacity in the column, at its
       corner with the spine, so the column's share of the overflow is open
       with the spine's.
   * - D12
     - The plan said counts return to the pin edge on ``clk_d4`` paths,
       while the interface launches ``count_*`` on ``clk_d2``. Brought
       into ``clk_d4`` inside the partition, the count path would take ten
       ``clk_d4`` cycles against nine; budgeted as a ``clk_d4`` port, a
       crossing held to 709 ps would get 2,836 ps.
     - low
     - Counts leave pair engine registers in ``clk_d2`` and residues
       tributary registers in ``clk``, and the top's holding register is
       their crossing capture. The partition bounds both as crossings of
       one ``clk`` period (``set_max_delay 709`` from ``clk_d2`` to
       ``clk_d4``, and the ``clk`` to ``clk_d4`` relation of 709 ps for the
       residues) into that register.
     - The partition's constraints (COUNTS, RESIDUES and CROSSINGS AMONG THE
       LINE CLOCKS), the bench's nine-cycle bound in its burst run on
       ``desync_odu4`` (run 023), and flat timing of both levels (run 034).

Review of the fourth arrangement
--------------------------------

The fourth arrangement took out the east channel, put the 400 east pins
beside the spine on M4 and M6, raised the spine to 26.46 um, reshaped the
partition to 45.36 x 143.10 um, and dropped the placement regions that the
scan swap had left empty. A reader who had no part in it read the physical
plan, the floorplan scripts and settings, the constraints and the routed
layout's reports, and reworked the outline, the east pin places, the spine
tracks, the east outputs' budget, the west column and the partition's pin
edge. Nothing was run. Those held, except for the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D13
     - The top's registers at the partition pins are placed by timing. The
       16 OPU4 data taps of partition 3 stand at x = 51 to 57 um against
       pins at 170 to 172 um, so a tap reaches its pin through 122 to 127
       um of wire, about 200 ps after its clock edge against the 150 ps that
       the partition's input budget assumes. The holding registers of group
       4 stand about 70 um from their count pins.
     - medium
     - Not fixed. Boxes under each partition's pin groups, made after the
       scan swap, were laid out in three bands: the band under the pin
       edge overflowed at 310 edges, the lowest cost 20 ps of setup, and
       the middle band took the ``clk_d4`` tree to 65.6 ps of skew, over
       the 60 ps limit. The top's own timing through the partition's views
       and flat timing of both levels time the real paths, and both meet.
     - Run 038 (the boxes tried), sign-off timing and flat timing of the
       final layout (run 039).
   * - D14
     - Setup repair at global route no longer adds buffers, and one spine
       net of about 80 um (into ``g_pair[4]/cfg_chan_en[6]``) reaches
       314.7 ps of slew after global routing against the 320 ps limit. In
       an earlier layout, spine nets that met the limit at placement
       reached up to 348 ps after routing.
     - medium
     - None in the flow. Sign-off's electrical check on the final layout
       judges every pin at every corner.
     - Sign-off electrical of the final layout (run 039).
   * - D15
     - The spine's sizing leaves out the top's M6 straps, ten pairs that
       take about 60 of the spine's 413 M6 tracks. With them the 697 nets
       of the widest cut need about 27.2 um by the plan's own rule, against
       26.46 um.
     - low
     - The derivation in the physical plan counts the straps and the pin
       ring below the core (about 78 tracks on M4 and M6), which global
       routing also uses. The spine's edges one track over the held-back
       capacity stay open.
     - Global routing of run 038 (60 edges over at the first route, 52
       after repair, detailed routing clean).
   * - D16
     - Comments and documents still described the east channel, the
       partition's M7 straps over a column at 35.6 um (now 36.45 um), and
       the picture and run record of the third arrangement.
     - low
     - Comments, the physical plan, the layout picture and the run records
       follow the fourth arrangement.
     - Run 038 record and this commit's documents.

Loop hold ECO plan
------------------

Release 2.2 adds loop hold to ``desync_odu4`` as a functional ECO on the
routed layout of release 2.1. Its plan was read by a reader who had no part
in it, with the requirements, the whole plan and the released RTL,
testbench, constraints and sign-off configuration of ``desync_odu4``, and
cases were worked through the ECO. Nothing was run. The hold bit taken at
the context write with a count in the pipeline, a held channel disabled
and enabled, line and APB resets across the handshake, filler
cells under the frozen placement check, equivalence with the shadow bits
renumbered, and the check across both levels held. The plan was changed for
each row below. The last column names the run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The plan gave loop hold a bench run of its own. The sign-off
       configuration of ``desync_odu4`` already lists twelve runs, the most
       that sign-off takes, so a thirteenth fails the ECO's bench check
       before anything is judged. A separate bench would leave the hold
       logic to mutants, which a release counts by the main bench alone,
       and ``desync_odu4`` catches 26 of 30 there against the required 26.
     - high
     - Fixed. The hold cases go into an existing run of the main bench,
       the one that disables and enables channels in traffic, and all
       runs together stay under 40 s.
     - Run 040: sign-off bench of ``desync_odu4_hold`` 16 of 16 with the
       hold cases in the main bench's run ``test=enables`` (twelve runs in
       17.3 s of Verilator time), coverage 99.1% of lines and 97.8% of
       branches, mutants 27 of 30 and 19 of 20 by the main bench alone.
   * - E2
     - PARAM reads ``0x0000010A`` after the change, and the released bench
       fails any run whose first PARAM read has a bit above bit 3 set, so
       all twelve runs fail at that read. Its address decode also takes
       ``0x070`` to ``0x078``, where the plan first put the new words, as
       ODU4_ERR of groups 12 to 14, so the random APB run expects
       ``pslverr`` there and fails on about half of its seeds.
     - high
     - Fixed. The bench change is a patch in ``eco/`` applied to a copy of
       the bench, as for the RTL. The copy knows PARAM bit 8 and the three
       words, and the released bench stays locked as it is.
     - Run 040: sign-off bench of the patched copy on the patched RTL, and
       its gate simulation on the netlist of the ECO's first layout (24 of
       24; the final netlist is simulated in the release run). The released
       bench passes on
       release 2.1 (runs 039 and 040) and fails every run on the patched
       RTL at its PARAM read.
   * - E3
     - Status words at ``0x030`` and above read zero from a line reset
       until the first snapshot after it. At ``0x070`` LOOP_HOLD would have
       read zero then too. With channels 3 and 17 held, software that adds
       channel 5 by a read, modify and write during a line reset writes
       ``0x20`` and releases both in the middle of their switch.
     - medium
     - Fixed. The words move to ``0x300`` to ``0x308``, above the group
       and channel windows, and read back what was written at all times.
       The specification and the interface note say so.
     - Run 040: the ``test=enables`` run reads LOOP_HOLD 24 times while
       status reads zero in a line reset, adds a channel there by a read,
       modify and write, and fails on an RTL copy whose LOOP_HOLD reads
       zero in a line reset.
   * - E4
     - The plan estimated the change at 600 cells. That leaves out the
       gates in front of every new flop (the kit has no flop with an
       enable or a synchronous reset), the read and hold selects and the
       leaf buffers, which bring it to about 760 cells before hold
       buffers, so ECO targets set from 600 fail.
     - low
     - Fixed. The ECO's targets come from a resynthesis of the patched
       top, with an allowance for the clock tree and hold repair.
     - Run 040: goals of ``signoff/desync_odu4_hold.toml`` from the
       resynthesis (+737 cells): cells added 1,118 of at most 1,250, cells
       removed 13 of at most 40, nets rerouted 2,724 of at most 3,000.
   * - E5
     - ``apb_regs``, ``freq_mux`` and about half of the loop engines'
       registers are placed by timing in the west half of the spine, and
       so are the ``pclk`` root and its leaves. An ECO that puts the new
       cells in the west column and hangs them on leaves there finds
       neither the cells that they connect to nor a ``pclk`` leaf. The
       spine's upper band already has 52 global route edges at capacity.
     - low
     - Fixed. New cells go into free sites beside the cells that they
       connect to, in the spine's west half and the column, with a new
       ``pclk`` leaf from the root beside ``apb_regs``, and the new nets
       are routed clear of the upper band.
     - Run 040: new cells in the spine's west half and the column, 4 of
       1,118 above the upper band's edge; a new ``pclk`` branch of eight
       leaves from the net that feeds the ``apb_regs`` leaves; 6 of the
       final route's 120 congested places in the upper band against 34 of
       50 before; no router marker; own clock tree check passes (domain
       skew 53.4 ps).
