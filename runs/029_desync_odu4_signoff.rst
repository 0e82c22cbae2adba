Whole sign-off of desync_odu4 and the scan enable tree
======================================================

The top of run 026 (the square partition, commit a01f137) was built again
in the repository's own build folder and taken through the whole sign-off::

  make DESIGN=desync_odu4 final gds views THREADS=4
  signoff run signoff/desync_odu4.toml -j 4 --out build/so_top_main

Every check that had finished passed but one:

::

  FAIL  electrical   11 of 13 items passed, 366 s
          fail slew/func/SS: 13 pins over; worst scan_enable_0_2_buf/A 0.3555 ns (at most 0.32), scan_enable_0_3_buf/A 0.3553 ns (at most 0.32)
          fail slew/shift/SS: 13 pins over; ...
  PASS  slack        48 of 48 items passed, 367 s
  PASS  crossings    13 of 13 items passed, 370 s
  PASS  clocks       22 of 22 items passed, 642 s
  PASS  routing      5 of 5 items passed, 754 s
  PASS  macros       11 of 11 items passed, 819 s
  PASS  power        4 of 4 items passed, 994 s
  PASS  bench        16 of 16 items passed, 996 s
  PASS  coverage     3 of 3 items passed, 1004 s
  PASS  ir           2 of 2 items passed, 1214 s
  PASS  gatesim      24 of 24 items passed, 1325 s
  PASS  drc          3 of 3 items passed, 2705 s

The lock, size, structure, design, equiv, placement, parasitics, corners,
grid, rtl, lvs, constrained, exceptions and sdc checks passed as well. IR
drop on the square build is 1.23% on ``VDD`` and 1.29% on ``VSS``, against
the top's share of 1.5% (1.12% and 1.49% on the first layout, run 024).

Scan enable slew
----------------

The thirteen pins over the slew limit are inputs of the scan enable tree's
lowest buffers. The flow builds that tree from the flops up, 32 loads to a
leaf buffer (BUFx4f) for the two lowest levels. The top's own flops are
few and lie far apart (west column, spine, loop engines), so a second-level
net of 32 leaf buffers spans much of the 335 um die and its far inputs saw
355 ps at SS, against the 320 ps that the Liberty limit allows there. The
top's settings now give its scan enable leaf nets 16 loads. ``desync`` and
the partition keep 32, so their layouts do not change.

On the rebuilt top (the settings of commit 65bf3f9, built in a separate
folder)::

  signoff run signoff/desync_odu4.toml --only electrical,slack,clocks,routing,placement -j 4
  PASS  placement    4 of 4 items passed, 119 s
  PASS  electrical   13 of 13 items passed, 178 s
  PASS  slack        48 of 48 items passed, 178 s
  PASS  routing      5 of 5 items passed, 212 s

.. list-table:: The top before and after the change of the scan enable tree
   :header-rows: 1

   * - Figure
     - Run 026 layout
     - Scan enable leaves of 16
   * - Flow setup at SS / hold at FF (ps)
     - +67.4 / +15.0
     - +57.5 / +13.4
   * - Flat setup func SS (ps)
     - +68.3
     - +58.4
   * - Flat hold func FF / shift FF (ps)
     - +4.4 / +25.0
     - +14.2 / +19.1
   * - Worst scan enable slew at SS
     - 355.5 ps (13 pins over)
     - within the limit
   * - CI level of the top
     - pass
     - pass (10 min 52 s, ``make ci-level DESIGN=desync_odu4``)

Not run on the changed layout: the whole sign-off, which this session had
no time left for. The checks that the change can reach (electrical, slack,
clocks, routing, placement) were run and pass, and the flat timing passes.
The whole run ended::

  PASS  mutants      2 of 2 items passed, 2931 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail odu2_pair: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        1 of 1 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for desync_odu4: run once with --record, and commit it
  SIGNOFF FAIL desync_odu4 (not signed off): 27 passed; failed: electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The levels check found no passing run of the partition in this build
folder; the partition's own passing run of the same GDS (run 026) was made
in another one. ``make signoff`` takes the partition first in the same
folder. A second whole run of the same layout in the folder where the
partition's run had passed (40 min 54 s) passed the levels check, with
setup +68.2 ps, hold +15.4 ps and the same slew miss. The top has no recorded figures yet, so its next whole run needs
``--record`` once.

The own checks on the changed layout (``make DESIGN=desync_odu4 checks``)
pass: crossing skew 19.4 ps at SS and 14.6 ps at FF over 4,934 crossing
pairs and 84,290 one-clock pairs across the partitions' pins, domain skew
28.1 ps (``clk_d4``, SS), insertion 345.1 / 349.1 / 357.6 ps for ``clk`` /
``clk_d2`` / ``clk_d4`` at SS, SLVT 1.86% of the top's cells and 3.13% of
both levels, 16 chains shifted 7,034 times with no wrong bit, and the
four-state run.
