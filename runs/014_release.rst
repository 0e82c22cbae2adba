Release 1.0
===========

Release 1.0 is the layout of commit 6608980, rebuilt from a clean checkout
with an empty build folder and signed off with the release bars::

  make signoff SIGNOFF_ARGS=--release THREADS=8

The run took 70.4 minutes on this machine: the flow to GDS and the views, the
sign-off command with four jobs, the own checks (``make checks``) and the view
check. It made the same layout as the trial builds of the same inputs, and
sign-off's rebuilt check held the committed views equal to the views that it
built.

Sign-off refuses ``--record`` in a release run. The figures were therefore
recorded first, by ``signoff run signoff/desync.toml -j 4 --record --only
bench,size,placement,routing,power,timing`` at commit 8ebd8ab on a layout of
the same inputs, and committed as 6608980. The release run then held every
figure to that record (``record 16 of 16``).

What changed since run 010
--------------------------

- The register crossing takes no status snapshot in a line reset, and its
  acknowledge falls only after the request (review row R14).
- The lane NCO increment is the saturated sum that the specification now
  gives. This added 769 um2 of cells, and synthesis now gives 98,765 cells.
- The outline is sized from the netlist of the RTL freeze and stays at
  26,960 um2, which the new outline goal of 27,000 um2 allows. The new
  netlist starts at 66.0% in it and ends at 76.8% with taps.
- ``rst_n`` and ``presetn`` are timed as synchronous inputs, so recovery and
  removal are checked at their synchronizers (review row R13, run 011).
- The bench has twelve runs, with the new checks of runs 009 and 013.
- Hand-off views are built by ``make views`` and held by sign-off, and the
  view check compares them with the layout.

Setup moved from +50.8 to +55.7 ps and hold from +8.5 to +9.7 ps. The worst
setup path is an ODU4 accumulator path in both layouts, which neither change
touches, so the gain is placement variation. The timed resets got four hold
buffers on each reset path and no longer cut any hold check.

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  lvs          7 of 7 items passed, 265 s
  PASS  equiv        6 of 6 items passed, 383 s
  PASS  crossings    14 of 14 items passed, 576 s
  PASS  slack        48 of 48 items passed, 820 s
  PASS  coverage     3 of 3 items passed, 893 s
  PASS  bench        16 of 16 items passed, 1066 s
  PASS  ir           2 of 2 items passed, 1571 s
  PASS  drc          3 of 3 items passed, 2755 s
  PASS  gatesim      24 of 24 items passed, 3164 s
  PASS  mutants      2 of 2 items passed, 3441 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_lane_gbps=9.9567 synth_cells=98754 die_area_um2=26960 core_area_um2=25530 cell_area_um2=16401 wire_length_um=4.7091e+05 power_mw=77.728 period_ns=0.709 setup_slack_ns=0.055721 hold_slack_ns=0.009661 timed_endpoints=90134 exceptions=13 excepted_endpoints=6600 max_delays_ns=3.545
  SIGNOFF PASS desync: 30 passed; not applicable: frozen, antenna, levels, faults

The other sixteen checks (size, structure, design, placement, grid, macros,
parasitics, electrical, corners, rtl, power, routing, exceptions,
constrained, clocks, sdc) passed as well. Other figures of the report:

- IR drop 1.21% (7.62 mV) on ``VDD`` and 1.00% (6.29 mV) on ``VSS``, at
  the pin edges of two ODU2 buffers in the north row;
- coverage 98.9% of lines and 97.6% of branches;
- mutants 28 of 30 over all modules and 19 of 20 in control logic, with
  survivors 7, 19 and 105 (run 013);
- clock slew 26.0 ps at TT, port skew 17.1 ps;
- the DRC deck on 59 of the 294 windows, with no marker outside the 13
  rules that stock blocks break too.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Start
     - End
   * - setup, func, SS
     - +55.7 ps
     - ``u_odu4_stage.g_group[1].accumulator[0]`` (clk)
     - ``u_odu4_stage.g_group[1].accumulator[11]`` (clk)
   * - hold, func, SS
     - +36.8 ps
     - ``g_lane[1].u_lane.rst_q`` (clk_d4)
     - ``u_loop_engine_0.context_valid[17]`` (clk_d4)
   * - setup, func, FF
     - +297.9 ps
     - ``scan_in[5]``
     - ``g_lane[3].u_lane.staging[6][8]`` (clk_d4)
   * - hold, func, FF
     - +9.7 ps
     - ``scan_in[10]``
     - ``g_pair[2].u_pair_engine.assembly[0][0][48]`` (clk_d2)

Mode shift has its worst setup at +2,535.7 ps (SS) and its worst hold at
+13.0 ps (FF).

Own checks
----------

All passed on the same layout, with their self-tests::

  CROSSING SKEW PASS: 1969 pairs, worst 11.8 ps at SS (0 over), worst 12.7 ps at FF (0 over), limit 60 ps
  CLOCK TREE PASS: worst skew 22.3 ps (clk_d4 at SS), clk insertion 255.0 ps, clk_d2 insertion 265.3 ps, clk_d4 insertion 266.9 ps, pclk insertion 131.9 ps
  CELL SHARE PASS: SLVT 0.33% of 109555 cells (limit 28%), utilization 76.34% (76.79% with taps)
  SCAN SHIFT PASS, 16 chains, 1709 shifts
  XCHECK PASS, 186145 clk cycles to first output, 20000 after each reset
  final seed 8 scan 1: DIVIDER PHASE PASS, 16 releases
  burst at 10 groups: pass
  workload at 10 groups: pass
  VIEW CHECK PASS: 24 group checks at SS and FF, 0 faults, limit 5 ps

The divider phase check passed all 32 of its runs: the synthesized and the
final netlist, eight random start states each, with and without a scan shift
before the reset. The four-state check ran on the RTL and on the final
netlist.

View check
----------

Slack in ps of each port group, through the Liberty views and in the routed
layout, with the specification's port budgets:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS, view / layout
     - Hold SS, view / layout
     - Setup FF, view / layout
     - Hold FF, view / layout
   * - ``odu4_*``
     - 234.6 / 234.6
     - 50.7 / 51.1
     - 338.3 / 338.3
     - 14.2 / 14.3
   * - ``lane_*``, ``freq_*``
     - 1,148.8 / 1,149.6
     - 111.3 / 111.3
     - 1,326.1 / 1,326.5
     - 47.2 / 47.2
   * - APB inputs
     - 2,881.6 / 2,880.7
     - 52.3 / 53.8
     - 3,569.6 / 3,568.6
     - 15.3 / 16.7
   * - APB outputs
     - 3,915.8 / 3,917.5
     - 176.4 / 175.3
     - 4,068.7 / 4,070.3
     - 81.3 / 80.2
   * - ``scan_*``
     - 172.5 / 172.6
     - 52.7 / 52.8
     - 297.8 / 297.9
     - 9.7 / 9.7
   * - ``rst_n``
     - 284.3 / 284.1
     - 41.3 / 41.5
     - 351.9 / 351.8
     - 17.9 / 18.1

Not checked
-----------

- The DRC deck saw 59 of the die's 294 windows in this run.
- Power, IR drop and paths through the register files rest on their
  typical-only view and are estimates.
- Thirteen mutant survivors of the three draws of run 013 stay open.
- Sign-off's ``rtl`` check of the RTL against the final netlist rests on 20,000 random
  cycles for 40 of 67,742 compare points, which the bar
  allows.
