First layout of the top desync_odu4
===================================

The top holds the five copies of ``odu2_pair`` by the partition's views of
run 020, the west column (clock generator, ODU4 front, APB registers), the
OPU4 pipeline and boundary registers in the spine, the two loop engines
with their context memories and the frequency mux. It was taken from
synthesis to the final layout, GDS and flat timing, then through the early
and the whole sign-off. Commands::

  make DESIGN=desync_odu4 THREADS=8 final gds picture build/desync_odu4/views/desync_odu4.spef
  make DESIGN=desync_odu4 floorplan-check
  python3 scripts/check_floorplan.py --design desync_odu4 --self-test
  make DESIGN=desync_odu4 THREADS=8 flat-timing
  signoff run signoff/desync_odu4.toml --early build/desync_odu4/place/desync_odu4.def --out build/so_early_top
  signoff run signoff/desync_odu4.toml -j 4 --out build/so_top
  signoff run signoff/desync_odu4.toml --only slack,electrical,clocks --out build/so_top_slack

The flow from synthesis to the final layout, GDS and picture takes about
1 min 50 s on 8 threads, flat timing about 4 min 30 s and the whole
sign-off 52 min, most of it DRC.

Synthesis and outline
---------------------

Synthesis with the partition as a black box gives 10,959 cells, 3,039 of
them registers, and 1,617 um2 of the top's own cells, against the plan's
17,000 cells. With the partition's 4,179 um2 of cells and three register
files per copy, both levels hold 27,277 um2.

The partition is 88.02 x 105.84 um. Two rows and the 21.6 um spine need a
core 233.28 um high, so the 3:2 core is 349.920 x 233.280 um (die
354.240 x 237.600 um, 84,167 um2). The contents of both levels fill 33.4%
of it, not the 63% of the rule, and the floorplan check fails on that
alone. Counted by the partitions' outlines, as the placer counts them, the
top starts at 59.7% and is placed at 60.5%. The west column is 16.416 um,
the spine 21.600 um and the east channel 68.364 um wide.

::

  utilization of both levels 33.42% (5 partitions, 27277 um2)
  FAIL utilization: outline at 33.42% of the cells and macros of both levels, target 63% within 0.5 points

Every other floorplan rule passes: partitions R0 in the south row and MX
in the north row on even rows, register files R0 or MY inside the
partition, 68.4 um between the partitions and the east core edge, pin
sides, taps, layers and the 16 chains through the 20 partition chains.
The self-test fails each of its spoiled inputs for its own rule (a turned
register file of the top, a turned partition, a northern partition at
R180, a turned register file inside the partition, a partition at the east
edge, clk on the east edge, no taps, M8 signals, a larger netlist). Its
unspoiled case fails too, on the utilization.

Routing of the spine
--------------------

The widest cut of the physical plan carries 671 signals across the
21.6 um spine. Global routing left 30 edges over capacity by one track,
the tightest at (120.8, 122.0) um in the spine above the loop engines, with
no area of the die above 100%. Detailed routing closed with no marker.

Clock trees
-----------

With the flat block's tree (LVT buffers up to BUFx16f on M5) the
partitions' clock pins came after about 250 ps and the top's clk registers
after 397 ps at SS, over the 380 ps cap, because the builder balances
them against the registers behind the pins (the views carry 105 to 135 ps
of the partition's own insertion). SLVT buffers up to BUFx24 on M6 and M7
bring the pins to 191 to 244 ps.

.. list-table:: Mean and latest register arrival of the final layout (ps)
   :header-rows: 1

   * - Clock
     - SS mean
     - SS max
     - FF mean
     - FF max
   * - clk
     - 321.2
     - 327.1
     - 210.7
     - 213.4
   * - clk_d2 (reset copies)
     - 257.4
     - 326.8
     - 169.1
     - 211.8
   * - clk_d4
     - 319.4
     - 333.2
     - 204.8
     - 213.3

Stage figures
-------------

.. list-table:: Worst slack by stage (ps), func mode; before the tree with ideal clocks
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Router markers
   * - placement
     - +83.6 (clk)
     - n/a
     - n/a
     - n/a
   * - clock tree
     - +51.8 (clk)
     - +55.9
     - +25.0
     - n/a
   * - route and final
     - +48.4 (clk)
     - +50.0
     - +15.7
     - 0

With the flat block's hold margin of 15 ps the final FF hold was +0.9 ps,
and sign-off then missed hold in mode shift at FF by 2.1 ps on two ODU4
inputs (and by 1.3 ps from a scan input before the shift repair in the
tree stage). The top's margin is now 25 ps.

The func scan outputs first missed by 39 ps at placement, from a
partition's clk_d2 chain to a south pin against 30% of the clk period. The
chains now keep to one tree by port, start and end on the top flop nearest
their ports, and each chain's ports are timed against its own tree's clock.

Flat timing
-----------

Both levels' final netlists with each copy's parasitics under its instance
path, one timer session per mode and corner.

.. list-table:: Flat timing of the final layout (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Hold TNS
     - Failing
   * - func, SS
     - +35.4
     - +6.7
     - 0
     - 0
   * - func, FF
     - +302.3
     - -20.8
     - -5,357.7
     - 622
   * - shift, SS
     - +4,659.3
     - +62.9
     - 0
     - 0
   * - shift, FF
     - +5,681.1
     - +21.7
     - 0
     - 0

Every failing endpoint is a lane register inside a partition
(``g_lane[*].u_lane.in_word``), on the clk_d2 to clk_d4 crossing of the
ODU0 words. The partition passes that hold by 10.9 ps alone. At the top the
two clocks come from two clock gates at the south-west corner, so about
150 ps of tree at FF lies outside their common path, and the 5% derates on
that path take about 20 ps, which the partition's own timing does not see.
The worst crossing skews of the flat netlist stay within 60 ps: clk to
clk_d2 -31.3 ps, clk to clk_d4 -22.5 ps and clk_d2 to clk_d4 +29.7 ps at
SS, and -27.1, -28.6 and +26.5 ps at FF. The clk_d2 to clk_d4 figure is the
partition's own crossing, capture later than launch.

We tried matching each copy's three clock pins to the latest of its clocks
(pin arrival plus the view's insertion, at FF) by buffers in front of the
pins, after the tree and again after global routing. The hold miss stayed
(-14.7 ps, 499 endpoints) and the crossings between the top's holding
registers and the partitions grew to -86.6 ps, so the matching was taken
out. The margin belongs in the partition: its clk_d2 to clk_d4 crossings
need about 25 ps more hold than it has alone.

The flat timing script fails as it should on a missing input (every file
missing, ``FLAT TIMING FAIL``) and on this layout's hold miss.

Sign-off
--------

The early run passes every check it runs (lock, placement, constrained,
exceptions, sdc: SIGNOFF PARTIAL). A first whole run, on a GDS whose
mirrored partitions the merge had put 105.84 um too low, also showed a
design file without ``odu2_pair`` among its macros, an unlisted crossing of
the top's own status fields into its snapshot banks, an entry for the scan
outputs that matched nothing, and the partitions' scan inputs counted as
differences by the equivalence checks. Each was mended before the second
whole run, whose result is::

  SIGNOFF FAIL desync_odu4 (not signed off): 24 passed; failed: bench, coverage, mutants, slack, levels, record
  fail hold/shift/FF: -0.002058 ns (at least 0), odu4_data[77] to u_odu4_front.in_data[77]$_DFF_P_/D
  fail run/test=reset_line: %Error: loop_engine.sv:311: Assertion failed in desync_tb.dut.u_loop_engine_1.g_check[2].a_no_overwrite
  fail all: 80 % (at least 85), 24 of 30 caught
  fail odu2_pair: no run of its own has judged this GDS

Placement, grid, routing, macros, DRC (2,784 s), LVS, crossings,
equivalence, RTL, gate simulation, electrical, clocks, power (14.0 mW) and
IR drop pass; the drop is 1.12% on VDD and 1.49% on VSS against the top's
1.5%. The slack miss was mended by the 25 ps hold margin, after which
``signoff run --only slack,electrical,clocks`` passes (setup +56.1 ps, hold
+8.7 ps). The bench's ``reset_line`` run fails on an assertion in
``u_loop_engine_1``, which also stops coverage and weakens the mutant run;
that is outside the layout. The partition's own sign-off run lives in its
own build and fails on the same bench, so levels cannot pass yet, and no
row has been recorded in ``runs/signoff.csv``. The whole run was not
repeated on the final layout with the new hold margin.
