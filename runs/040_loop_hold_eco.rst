Loop hold: functional ECO of desync_odu4 on the routed database of release 2.1
==============================================================================

Loop hold (Specification, Loop hold) was made as an ECO of ``desync_odu4``
on the final layout of release 2.1, which ``make`` rebuilds first from the
release's own files (final DEF md5 ``dee71369``, unchanged). The RTL,
bench and model changes are patches in ``eco/``, applied to a copy of the
sources under ``build/desync_odu4_hold/src``. The stage is
``make DESIGN=desync_odu4 ECO=hold final`` and the sign-off configuration
``signoff/desync_odu4_hold.toml``. Figures are from commit 04bafb0 in the
working build unless a line says otherwise.

Resynthesis and patch
---------------------

Synthesis of the patched top::

  release 2.1   10,980 cells, 3,039 registers, 31,319.0 um2
  patched       11,717 cells, 3,282 registers, 31,434.9 um2   (+737 cells, +243 registers)

``scripts/eco_netlist.py`` simulated both netlists with 65,536 patterns
(fair, biased and sparse words per bus, and a second round aimed at the
endpoints that differ) and found 360 changed endpoints, all in the three
units that the RTL patch touches: 276 in ``u_apb_regs`` (243 new
registers, 32 ``prdata`` bits and ``pslverr``) and 42 in each loop engine
(40 ``context_valid`` bits, the context memory's write enable and
``upd_valid``). It copies the new registers' cones as synthesized and
corrects an old endpoint net with one gate where that gives the new
function (30 ``prdata`` bits with an AO21, 78 ``context_valid`` bits with an
OA21). The patch adds 1,002 cells (243 scan flops, 88.57 um2, and 759
logic cells) and removes 13 cells whose loads it replaces. Its own check
on fresh patterns passes, and fails on a patch with a gate dropped or an
endpoint left on its old net.

Layout
------

The stage locks every start cell, applies the patch, gives the new flops
16 scan enable leaf buffers, stitches the 163 ``pclk`` flops into the
``pclk`` chain (15) and the 80 ``clk_d4`` flops into chain 11, hangs the
``clk_d4`` flops on leaves of that tree with room (up to 24 sinks, the
largest fanout of a leaf of the tree), and the ``pclk`` flops on a new
branch of eight leaves from the net that feeds the ``apb_regs`` leaves.
Repair then sees only the change.

The first layout placed each new cell at the mean place of the cells that
it connects to, clamped below y = 18.9 um in the spine's west half or into
the west column. The cells piled into the spine's west half, which is
already 57 to 78% full there:

.. list-table::
   :header-rows: 1

   * - Layout
     - Global route edges over the held-back capacity
     - Router markers
     - Slew
   * - Start (release 2.1)
     - 52
     - 0
     - met
   * - Placed by connection only
     - 1,325
     - 4,840 left after 4 rounds
     - not judged
   * - Spread below 60% density in 5.4 um bins
     - 297
     - 0
     - sign-off: 90 pins over 320 ps, worst 382.8 ps
   * - Cones kept within 12 um up to 85% density, second slew repair on the global route (final)
     - 138
     - 0
     - sign-off electrical passes

The slew misses sat on new nets of up to 70 um, from AO332 and AO21 cells
of the loop engine's hold select whose cone had been torn across bins, and
on the ``pready`` net, which gained loads in the patch. Placement's
estimate read 248 ps where the route gave 331 ps, so a second round of
``repair_design`` runs on the global route's estimate for the 12 touched
nets within the 20% margin of the limit. Left free, that round also
buffered 234 nets that pass near the partitions, so it is held to those
nets.

ECO record of the final layout (``build/desync_odu4_hold/final/reports/eco.txt``
and sign-off's frozen figures)::

  added    clock tree       9 cells     2.42 um2
  added    flop           243 cells    88.57 um2
  added    logic          759 cells    70.39 um2
  added    repair          91 cells     8.19 um2
  added    scan enable     16 cells     1.87 um2
  added    total        1,118 cells   171.44 um2
  removed                  13 cells
  nets rerouted         2,724 (sign-off; 1,571 touched by the stage)
  cells moved               0, cells resized 0
  new cells above y = 21.6 um (the spine's upper band): 4

The final incremental global route left 138 edges one track over the
held-back capacity, all in the spine's west half, with free tracks; 6 of
the 120 places that its report lists lie in the upper band, against 34 of
50 for release 2.1's route. Detailed routing is clean and ``check_wiring``
finds no fault (one loop on ``scan_enable_0_47`` in an earlier layout is
now routed again by the stage).

Sign-off and own checks
-----------------------

Sign-off runs in the working build (``--only`` groups, each with its own
``--out``): bench 16 of 16, rebuilt, structure, frozen (5 of 5, 13 removed
cells excepted), equivalence with the patched RTL's synthesis (6 of 6),
crossings, electrical (13 of 13), slack (48 of 48), clocks, corners, sdc,
size, placement, routing and power pass. The recorded figures
(``--record``): setup +33.7 ps, hold +19.6 ps, 14.0 mW for the top alone,
die 44,995 um2 as before. Coverage of the patched RTL by the main bench:
99.1% of lines and 97.8% of branches. Mutants: 27 of 30 and 19 of 20
control mutants caught by the main bench alone (release 2.1: 26 and 18).
The survivors (6, 7 and 15, and 100 among the control mutants) are those
of release 2.1's draw, whose proofs (``make mutant-formal-odu4``) read the
frozen RTL and were not repeated on the patched RTL; survivor 7 sits in
the ``context_valid`` logic that the patch extends. The gate simulation
passed 24 of 24 on the netlist of the first layout (an earlier whole run,
stopped after 27 checks when the layout was replaced). The levels check failed in the
working build because the partition's GDS had been written again after
its last sign-off run, and the locked goals on lane rate and die area need
the bench and size groups in the same run; both are judged in the release
run.

Flat timing of both levels on the final layout
(``make DESIGN=desync_odu4 ECO=hold flat-timing``)::

  mode   corner check     wns_ps   release 2.1 (run 038)
  func   SS     setup       33.8     34.0
  func   FF     hold        13.7     12.9
  shift  SS     hold        54.1
  shift  FF     hold        17.0     17.0

The view check of the ECO's views (``make DESIGN=desync_odu4 ECO=hold
view-check SIGNOFF_OUT=build/signoff_try/record``, on the timing of the
record run above) passes 24 of 24 port groups at SS and FF within 5 ps;
the scan group reads 0.8 ps apart in hold at both corners::

  SS     scan       hold        73.3       72.5     +0.8  ok
  FF     scan       hold        24.6       23.8     +0.8  ok
  VIEW CHECK PASS: 24 group checks at SS and FF, 0 faults, limit 5 ps, views build/desync_odu4_hold/views

Own checks on the final layout (``make DESIGN=desync_odu4 ECO=hold checks``)
all pass: crossing skew 50.6 ps at SS and 30.2 ps at FF over 4,934 pairs,
domain skew 53.4 ps (``clk_d4`` at SS), insertion 375.4 / 360.7 / 377.9 ps
(``clk`` / ``clk_d2`` / ``clk_d4``) and 191.2 ps (``pclk``), SLVT 0.25% of
the top and 4.64% of both levels, scan shift through 16 chains (3,675
shifts), the four-state run, and divider phase on the synthesis and final
netlists. Release 2.1 had 37.0 / 26.6 ps of crossing skew, 46.2 ps of
domain skew and 372.2 / 357.4 / 370.2 ps of insertion: the router moved
clock wires beside the change, and ``clk`` insertion is 4.6 ps under its
380 ps cap.
