First routed layout
===================

Global routing on M2 to M7 ended with no overflow (the first routes had
2,244 tracks of overflow, cleared after four rounds). The tightest gcell
stands at 94% of what detailed routing fills with ease. Setup at global
route was +60.3 ps on ``clk``, so detailed routing went ahead. Command:
``make route THREADS=8`` (about 30 s for the stage).

Pin edge of g_pair[1]
---------------------

The first detailed route stopped with 321 violations, all but 12 along the
pin edge of ``g_pair[1].u_pair_engine.u_buffer.u_macro`` (x = 88.18 um)::

  Violations left: 165 Metal Spacing on M4, 71 Short on M4, 45 Lef58EolKeepOut on M4, ...
  27 at ( 88.17 105.12 ) - ( 88.28 106.30 ): more nets than tracks
  srcs: net:_022077_ net:VSS  bbox = (88.2300, 98.2080) - (88.2490, 98.2320) on Layer M4

The register file pins are 24 nm squares on M4 at the macro edge, and the
macro's M4 supply bars start 48 nm inside it. M5 tracks lie at 12 nm plus
a multiple of 48 nm, and only at this macro does one (x = 88.188 um) fall
inside the pin squares. The router then dropped vias from M5 onto the pins,
and their M4 landing reached the supply bars. The route stage now puts an
M5 obstruction over each macro's pin edge, 48 nm beyond the pins on every
side, so every pin is entered on M4. The first try left out the clock pins,
whose type is not SIGNAL, and the macro clock net still landed on the
topmost pin; the obstruction now covers every pin but the supplies.

Backs of abutting macros
------------------------

The 12 violations left are metal spacing on M1, M2 and M3 between the
backs of the four abutting macro pairs::

  srcs: inst:g_pair\[1\]...u_macro inst:u_loop_engine_0.u_context.u_macro
  bbox = (96.5420, 98.1600) - (96.5520, 131.7600) on Layer M1

The macro slot is rounded up to 155 sites, so the obstructions of the
backs stand 10 nm apart, against the 18 nm spacing of M1 to M3. A run with
the slot rounded up from the macro width plus 18 nm (156 sites, 64 nm
between backs), in a copy of the floorplan script under ``build/pd``,
routed with no violation. The floorplan is not changed by this record.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Setup clk (ps)
     - Hold FF (ps)
     - Cell area (um2)
   * - first route
     - 321
     - +60.5
     - +9.8
     - 15,583
   * - M5 kept off the pin edges
     - 12
     - +62.6
     - +7.2
     - 15,583
   * - and 156-site macro slots
     - 0
     - +60.7
     - +7.6
     - 15,651

Setup and hold of the last two rows are from extracted parasitics. The
first row's are global route estimates, since extraction refused the
shorts.

Final layout and sign-off timing
--------------------------------

``make views picture THREADS=8`` filled the rows (221,474 fill cells in the
three threshold flavours), wrote the final database, DEF, SPEF and GDS and
the hand-off views. The final layout has 98,900 cells besides fill and
taps, of which about 1,080 are clock buffers and 4,253 hold buffers. The
router's check on it counts the same 12 violations, and antennas and
wiring are clean.

Sign-off's timing groups were run on ``final/desync.def``
(``signoff run signoff/desync.toml --only slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - slack
     - pass
     - setup +66.5 ps (func, SS), hold +8.2 ps (func, FF)
   * - clocks
     - pass
     - latency 253 ps at SS, skew 26.7 ps, clock pin slew 24.6 ps at TT
   * - electrical
     - fail
     - slew on the ``scan_en`` tree, 40 ports without a buffer

Both electrical faults come from before the tree. The first level of the
``scan_en`` tree has 32 ``BUFx4f`` across the die on one net from the
port, and their inputs see 0.94 ns of slew at SS against 0.32 ns. The APB
and other inputs (``paddr[10]``, ``paddr[11]``, ``paddr[2]`` and 37 more)
reach logic without a buffer. Neither was rerun after this record.
