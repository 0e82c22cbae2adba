First whole sign-off
====================

The whole sign-off ran once on the final layout of the first routed run
(``signoff run signoff/desync.toml -j 4``, 29 minutes, at most about 15 GB),
before the port buffers, the scan-enable tree, the macro gap and the bench
had landed. The verdict was::

  SIGNOFF FAIL desync (not signed off): 15 passed; failed: bench, coverage,
  mutants, gatesim, equiv, rtl, structure, crossings, power, ir, drc,
  electrical, goals, record

Passed: lock, size, placement, design, grid, lvs, macros, parasitics,
corners, slack, routing, clocks, exceptions, constrained, sdc. Main figures::

  synth_cells=88705 core_area_um2=25551 cell_area_um2=15584
  setup_slack_ns=0.066526 hold_slack_ns=0.008192 timed_endpoints=90134

Causes and what followed
------------------------

- bench, coverage, gatesim, power, ir, goals: the bench of that commit ran
  the workload too short to measure a whole ODU2 multiframe on every lane.
  The bench that landed next passes all ten runs with
  ``bench_lane_gbps = 9.9567``, and coverage passes.
- equiv, rtl: the scan outputs and the scan enable were compared as
  functional logic. With ``[[inserted]]`` (scan_en held at 0, scan ports
  not compared) both pass (``--only equiv,rtl``).
- structure: the ODU4 byte lanes of the absent groups and ``paddr[1:0]`` are
  unread at six groups. They are listed under ``[[allow]]``.
- crossings: the search took clk_d4 as unrelated to clk and clk_d2, although
  ``related_clocks`` names them. Each synchronous crossing is now listed with
  its reason (scheme ``other``), and the check passes. This leaves their
  structure unverified by sign-off; the crossing skew script and the slack
  check cover their timing.
- electrical: the scan-enable tree (0.94 ns slew at SS) and 40 unbuffered
  ports. Both were fixed in the flow (run 004).
- drc: the kit's deck found V6 spacing in the grid's via arrays (2,256),
  M7 width over 640 nm (210) and M4 spacing in the north macro row (86).
  These are taken up in the grid run (005).
- mutants: the reference run of the mutant check fails on the RTL as Yosys
  reads it (a frequency word of the second group of each pair engine without
  a count). Under investigation.
- record: no ``runs/signoff.csv`` yet; it is written by the next whole run
  with ``--record``.
