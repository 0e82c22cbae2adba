Hand-off views of desync_odu4
=============================

The top now builds the same hand-off set as ``desync`` and the partition,
and its abstract and Liberty views are committed and held to the built ones
by sign-off's ``rebuilt`` check. The layout is the top of run 029 on the
square partitions (scan enable leaves of 16), whose floorplan is being
replaced. The committed views of the top therefore serve to test the
machinery and must be written again with ``make DESIGN=desync_odu4
views-update`` on the final layout. Commands, on 4 threads::

  make DESIGN=desync_odu4 views THREADS=4
  make DESIGN=desync_odu4 views-update THREADS=4
  signoff run signoff/desync_odu4.toml --only slack -j 4 --out build/desync_odu4/signoff_timing
  make DESIGN=desync_odu4 view-check SIGNOFF_OUT=build/desync_odu4/signoff_timing THREADS=4
  signoff run signoff/desync_odu4.toml --only rebuilt --out build/desync_odu4/signoff_rebuilt
  signoff run signoff/odu2_pair.toml --only rebuilt --out build/odu2_pair/signoff_rebuilt

What was missing
----------------

``make views`` already ran for the top, but its timing views were written
without the partition's Liberty, so the five copies were unlinked in the
timer and no path through them reached the model. Every lane output and
the scan ports of the partitions' chains came out without a timing arc:

.. list-table:: The top's SS view before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pins without any arc (of 601)
     - 376 (``lane_*`` 360, ``scan_*`` 12, ``scan_en``, ``test_mode``, ``paddr[1:0]``)
     - 4 (``scan_en`` and ``test_mode`` under case analysis, ``paddr[1:0]`` unread)
   * - Timing groups
     - 454
     - 1,198
   * - ``lane_data[0]`` clock-to-output from ``clk``
     - none
     - 794.2 ps at a clean clock edge and the least load

Each corner's session now reads the hardened block's view of its own
corner, and the top's settings name the partition's TT view beside SS and
FF. The partition's netlist and SPEF are copied beside the top's in
``build/desync_odu4/views/``, and the partition's views are prerequisites
of the top's Liberty and parasitics.

The GDS rule already merged the partition's GDS. The top's GDS holds 225
cells, with five instances of ``odu2_pair`` and its 193 cells below it.

Build
-----

The views script changed, so the partition's views were written again. The
four committed ones are byte-equal to them. The top's settings changed, so
its layout ran again from the floorplan on the same netlist and gave the
figures of run 029 (setup +57.5 ps at SS, hold +13.4 ps at FF, no router
marker), though its DEF is not byte-equal to the restored copy's. The whole
``make DESIGN=desync_odu4 views`` took 1 min 58 s, and a second call does
nothing in 3 s.

View check
----------

The first run stopped::

  build/desync_odu4/views/desync_odu4_SS.lib: no clock pin clk_d2
  VIEW CHECK FAIL: could not check (build/desync_odu4/views/desync_odu4_SS.lib: no clock pin clk_d2)

The top times scan chains 2 to 6 against ``clk_d2`` and 7 to 14 against
``clk_d4``, while ``desync`` times all its line chains against ``clk``. The
view folds both divided clocks into its ``clk`` pin. The check now times
such a budget against a virtual clock of the generated clock's waveform,
with the generated period as a multicycle path to or from ``clk``. Budgets
of ``desync`` name no generated clock, so its check is unchanged (self-test
11 of 11 cases as expected). Sign-off's slack run took 2 min 21 s (48 of 48
items, setup +58.3 ps, hold +8.1 ps) and the view check 59 s::

  corner group      check    view_ps  layout_ps  diff_ps  verdict
  SS     odu4       setup      188.0      188.1     -0.1  ok
  SS     odu4       hold        51.6       49.1     +2.5  ok
  SS     lane_freq  setup      776.9      778.1     -1.3  ok
  SS     scan       setup      212.7      213.0     -0.3  ok
  FF     odu4       hold        14.7       12.1     +2.6  ok
  FF     lane_freq  hold        85.5       85.5     +0.1  ok
  FF     scan       hold        21.4       21.4     +0.1  ok
  VIEW CHECK PASS: 24 group checks at SS and FF, 0 faults, limit 5 ps, views build/desync_odu4/views

The LEF matched the DEF on all 603 pins. Port by port, the scan inputs of
the ``clk_d2`` and ``clk_d4`` chains are 9 to 11 ps worse in the view at SS
(5 to 6 ps at FF), for setup and hold alike. That is the clock
reconvergence credit between sign-off's reference register and the
capturing register, which no abstract can carry: with that credit turned
off, the layout gives ``scan_in[2]`` 479.4 / 294.7 ps and ``scan_in[10]``
1,647.2 / 95.5 ps, against 479.2 / 294.7 and 1,647.0 / 95.5 ps from the
view. The group check judges the worst port of each group, which is a
``clk`` chain for the scan group, so these ports pass unseen.

Spoiled views
-------------

Two copies of the views were checked with the same command as ``make
view-check``. In one, the SS setup arc of ``odu4_data[54]``, the worst
ODU4 input, is 20 ps later in all 16 table rows. In the other, the
``odu4_valid`` pin of the LEF is 1 um further north::

  python3 scripts/check_views.py --design desync_odu4 --views build/desync_odu4/views_spoiled_arc \
    --def build/desync_odu4/final/desync_odu4.def --signoff build/desync_odu4/signoff_timing \
    --out build/desync_odu4/view_check_spoiled_arc --threads 4
  FAULT SS odu4 setup: 168.0 ps from the view (odu4_data[54]), 188.1 ps from the layout (odu4_data[54])
  VIEW CHECK FAIL: 24 group checks at SS and FF, 1 faults, limit 5 ps, views build/desync_odu4/views_spoiled_arc

  python3 scripts/check_views.py --design desync_odu4 --views build/desync_odu4/views_spoiled_pin ...
  FAULT LEF pin odu4_valid: at (0.0, 110.536, 0.084, 110.56) in the LEF, (0.0, 109.536, 0.084, 109.56) in the DEF
  VIEW CHECK FAIL: 24 group checks at SS and FF, 1 faults, limit 5 ps, views build/desync_odu4/views_spoiled_pin

Both exit 1, in 53 s and 59 s.

Other levels
------------

Sign-off's ``rebuilt`` check passes 4 of 4 items on the top and on the
partition. ``desync`` has no layout in this build folder and was not built.
Its views cannot change: the views script reads a block's view only where
the design's settings name one, and ``make -n -B views`` prints the same
commands for ``desync`` and for ``odu2_pair`` before and after the change
of the Makefile. The view check of ``desync`` gets ``--design desync``,
which was its default.

Not run: the top's whole sign-off on these views, ``make views`` of
``desync``, and the view check on the partition, whose ports fall in none
of the check's port groups.
