Whole sign-off after the grid change
====================================

The layout was rebuilt from synthesis with the RTL of commit 98d3abc and the
grid of run 005 (``make final gds THREADS=8``, 2.5 minutes), and the whole
sign-off ran twice on it with ``make signoff SIGNOFF_ARGS=--record``
(``signoff run signoff/desync.toml -j 4 --record``, then ``make checks``).
Each run took about 51 minutes and at most about 15 GB.

First run
---------

The verdict was::

  SIGNOFF FAIL desync (not signed off): 24 passed; failed: crossings, power, ir, drc, record

Power, IR drop, DRC and the record failed only because their rows in the
pending list no longer had anything under them::

  fail pending/*: nothing fails under the pending row desync:drc: remove the row

The crossings check failed on the scan outputs::

  fail unlisted/func: 2 crossings with no [[crossing]] entry: g_lane[3].u_lane.backlog[0][1] (clk_d4)
       to scan_out[5] (clk), u_apb_regs.snapshot[1066] (clk_d4) to scan_out[10] (clk)
  fail other/g_lane[*].u_lane.staging: g_lane[*].u_lane.lane_chan, g_lane[*].u_lane.in_chan:
       matches no crossing that an earlier entry has not taken

The entry for the scan outputs named the flops that ended the clk_d4 chains
in the layout of run 004. The chains are stitched by location, and the RTL
change of commit 98d3abc moved the placement, so other flops now end them.
The entry now takes any flop as the source, with the scan outputs as the
only destinations, because which flop ends a chain is a result of placement.
The pending list was emptied.

Second run
----------

The same layout, with only the crossing entry and the pending list changed
(commit 91af448)::

  SIGNOFF PASS desync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_lane_gbps=9.9567 synth_cells=87830 die_area_um2=26960 core_area_um2=25530
    cell_area_um2=15663 wire_length_um=4.4644e+05 power_mw=77.695 period_ns=0.709
    setup_slack_ns=0.050759 hold_slack_ns=0.008533 timed_endpoints=90134 exceptions=21

Lines of its report::

  setup/func/SS pass 0.050759 ns, u_odu4_stage.g_group[4].gap[0] to u_odu4_stage.g_group[4].accumulator[13]
  hold/func/FF pass 0.008533 ns, scan_in[14] to g_pair[2].u_pair_engine.g_aligner[0].u_aligner.previous[4]/SI
  drop/VDD pass 1.2046 % (at most 3), 7.59 mV at g_pair[1].u_pair_engine.u_buffer.u_macro
  drop/VSS pass 0.99651 % (at most 3), 6.28 mV at g_pair[0].u_pair_engine.u_buffer.u_macro
  total pass 77.7 mW on the run test=workload, mode func, corner SS
  deck pass ran 258 rules
  lines pass 97.926 % (at least 90), branches pass 96.439 % (at least 90)
  all pass 90 % (at least 85), 27 of 30 caught; control pass 75 % (at least 70), 15 of 20 caught

The project's checks that ``make signoff`` runs after the command all
passed on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Crossing skew, 1,969 pairs
     - 10.4 ps at SS, 10.1 ps at FF (limit 60)
   * - Domain skew, worst
     - 26.2 ps (clk_d4, SS)
   * - Insertion clk / clk_d2 / clk_d4 / pclk, SS
     - 264.6 / 271.4 / 274.6 / 129.7 ps
   * - SLVT share
     - 0.18% of 99,175 cells
   * - Utilization, final
     - 73.45% (73.90% with taps)
   * - Scan shift
     - 16 chains, 1,709 shifts, no wrong bit
   * - Four-state run, RTL and final netlist
     - no unknown control output after reset
   * - Divider phase, synthesized and final netlists
     - 8 seeds, from power-up and after scan shift

The DRC check draws 59 of the die's 294 windows. Draws 2 and 3 were run on
the same layout with ``--only drc --seed 2`` and ``--seed 3``, and both
passed (56,206 and 57,977 markers in rules that stock blocks break too, none
in another rule). The three draws together cover at most 177 of the 294
windows, so part of the die has not been through the deck.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 008
   * - Verdict
     - FAIL (14 checks)
     - PASS
   * - Setup slack, func, SS
     - +66.5 ps
     - +50.8 ps
   * - Hold slack, FF
     - +8.2 ps
     - +8.5 ps
   * - Kit DRC findings beyond stock
     - 2,552 markers in 3 rules
     - 0
   * - IR drop VDD / VSS
     - not measured
     - 1.20% / 1.00%
   * - Power, workload, SS
     - not measured
     - 77.7 mW
   * - Synthesized cells
     - 88,705
     - 87,830

Setup slack fell by 16 ps with the new placement of the same kind of path
(the ODU4 stage's accumulators). It is not a target.

Not checked
-----------

- The mutant check left 8 survivors (4 over all modules, 4 in control
  logic), although both bars were met. They are taken up in run 009.
- Power and IR drop rest on the register file's typical-only view and on
  activity without cell delays, so they are estimates.
