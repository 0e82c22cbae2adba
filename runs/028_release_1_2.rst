Release 1.2 of desync
=====================

``desync`` was rebuilt on the units that it now shares with the derivative
(the ODU4 stage split into a front and a tributary per group, the two-bank
status snapshot per partition, the reset copies in ``clock_gen``, and
``desync`` as ``desync_odu4`` at six groups with no OPU4 pipeline), frozen
with the derivative's RTL (run 027). The whole sign-off ran at commit
310fc1c on the layout that ``make final gds views`` builds there::

  make final gds views THREADS=4
  signoff run signoff/desync.toml -j 4 --record --out build/so_desync3
  make checks THREADS=4
  make view-check SIGNOFF_OUT=build/so_desync3 THREADS=4

The flow took 6 minutes and gave the same final DEF, byte for byte, as an
earlier build of the same inputs (md5 73c6226c). A clean clone at the later
commit a01f137, built by ``.ci/run`` with an empty build folder, gave that
DEF again. The committed views equal
the built ones. The sign-off run took about 58 minutes.

The RTL changed since release 1.1, so the recorded figures of
``runs/signoff.csv`` no longer held (an earlier whole run of this layout
passed every check but ``record``, on synthesized cells, setup slack, wire
length and excepted endpoints). This run wrote them anew with
``--record``, so its ``record`` check had nothing to compare.

Sign-off
--------

::

  PASS  slack        48 of 48 items passed, 968 s
  PASS  clocks       22 of 22 items passed, 1940 s
  PASS  coverage     3 of 3 items passed, 1277 s
  PASS  drc          3 of 3 items passed, 2916 s
          note: the deck ran on 59 of the die's 294 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed, 3062 s
  PASS  mutants      2 of 2 items passed, 3530 s
          note: survivor 97 (control): rtl/odu4_front.sv:152: u_core.u_odu4_front.at_end stuck at 1 ...
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS desync: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Release 1.1 (run 019) and this run
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Synthesized cells
     - 98,754
     - 95,896
   * - Setup slack, SS
     - +55.7 ps
     - +41.0 ps
   * - Hold slack, FF
     - +9.7 ps
     - +11.8 ps
   * - Cell area
     - 16,401 um2
     - 16,410 um2
   * - Die
     - 26,960 um2
     - 26,960 um2
   * - Power, workload
     - 77.7 mW
     - 78.3 mW
   * - IR drop, VDD / VSS
     - 1.21% / 1.00%
     - 1.20% / 0.99%
   * - Excepted endpoints
     - 6,600
     - 2,768
   * - Lowest lane rate
     - 9.9567 Gb/s
     - 9.9566 Gb/s
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20

The excepted endpoints fell because ``apb_regs`` no longer copies the
whole status into ``pclk``; the partitions' banks are read through one
32-bit mux. Setup is the ``clk`` domain's, as before.

Own checks
----------

``make checks`` passed on this layout: crossing skew 10.9 ps at SS and
15.3 ps at FF over 2,994 pairs, domain skew 25.2 ps (``clk_d4``, SS),
insertion 271.0 / 278.9 / 276.9 ps for ``clk`` / ``clk_d2`` / ``clk_d4``
at SS, SLVT 0.38% of 106,947 cells, 16 chains shifted 1,711 times with no
wrong bit, the four-state run on RTL and the final netlist, the divider
phase on the synthesized and final netlists (eight seeds, with and without
scan shift), the burst and workload runs at ten groups, and every
self-test. The view check held the Liberty views to the routed layout
timed with this run's parasitics: 24 port-group checks at SS and FF within
5 ps, and the LEF's 459 pins equal to the layout's::

  VIEW CHECK PASS: 24 group checks at SS and FF, 0 faults, limit 5 ps, views build/desync/views

Not run here: ``make signoff`` as one command from a clean checkout (the
steps above ran one by one on the same commit), and the release bars
(``--release``), which do not allow ``--record`` in the same run.
