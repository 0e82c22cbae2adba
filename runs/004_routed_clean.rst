Clean routed layout and the flow in CI
======================================

This run closes the faults that the first routed layout left, and CI now
takes the flow through detailed routing and the finish stage. Commands:
``make final gds BUILD=build/pd2 THREADS=8`` (2 min 8 s from the
synthesized netlist), then sign-off's timing groups on
``build/pd2/final/desync.def``, with a copy of the sign-off configuration
whose ``[files]`` point at that folder::

  signoff run build/pd2/signoff/desync.toml --only slack,electrical,clocks,routing \
    --out build/pd2/signoff_timing

Backs of abutting macros
------------------------

The macro slot is now the macro width plus the 18 nm spacing of M1 to M3,
rounded up to whole sites (156 sites, 8.424 um). The backs of the four
abutting pairs stand 64 nm apart, and the router ends with no marker. Pin
channels keep 371 sites, so facing pin edges stand 20.098 um apart. The
floorplan check accepts exactly the 64 nm gap, and its self-test gained a
case in which the slot is planned without the spacing::

  macro slot without the back spacing: fails (as expected)
    FAIL channels: backs of g_pair[1].u_pair_engine.u_buffer.u_macro and
    u_loop_engine_0.u_context.u_macro stand 0.064 um apart, not 0.010 um

Scan enable tree
----------------

The port drove the 32 buffers of the tree's second level across the die,
and their inputs saw 0.94 ns of slew at SS against 0.32 ns. Above the two
full levels the tree now clusters ``BUFx12f`` by four (8, 2 and then 1
buffer), and a ``BUFx12f`` at the port drives the top, so no net of the
tree spans the die. The worst slew on the tree is now a leaf buffer input::

  slew/func/SS pass 0 pins over; worst scan_enable_0_974_buf/A 0.2425 ns (at most 0.32)

Port buffers
------------

Detailed placement now runs ``buffer_ports`` on inputs and outputs before
repair (129 input and 306 output buffers). The step passes over inputs
under case analysis, so ``test_mode`` gets its buffer by ``insert_buffer``.
The 18 inputs that drive nothing (the ODU4 byte lanes of absent groups and
``paddr[1:0]``) keep none. Sign-off's port check then passes::

  port_buffers pass 0 ports meet logic with no buffer or pad between

Hold margin
-----------

The repair margin went from 10 to 15 ps. The worst hold end at FF is now an
ODU4 input (``odu4_data[39]`` to its input register, +10.8 ps), and the
final stage reads +9.9 ps on its own extraction, so sign-off keeps about
1 ps more than the flow predicts. The extra margin cost 460 hold buffers.

Results
-------

Sign-off figures are from its own extraction. The "before" column is the
final layout of the first routed layout record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router violations (flow)
     - 12
     - 0
   * - Sign-off routing (rules, opens, shorts)
     - not run
     - pass, 0 of each
   * - Sign-off setup at SS (ps)
     - +66.5
     - +65.7
   * - Sign-off hold at FF (ps)
     - +8.2
     - +10.8
   * - Sign-off hold at SS (ps)
     - +27.1
     - +39.2
   * - Worst slew at SS (ps, limit 320)
     - 939
     - 243
   * - Ports without a buffer
     - 40
     - 0
   * - Clock latency at SS (ps)
     - 253
     - 259
   * - Clock skew (ps)
     - 26.7
     - 25.2
   * - Clock pin slew at TT (ps)
     - 24.6
     - 25.8
   * - Cells besides fill and taps
     - 98,934
     - 99,723
   * - Cell area (um2)
     - 15,584
     - 15,676
   * - Hold buffers
     - 4,253
     - 4,713

Slack, electrical, clocks and routing all pass.

CI
--

``make ci`` now runs the flow at full size through the final stage. Both
the routing and finish stages write ``summary.tsv`` (router markers by rule
and layer, wiring faults, unrouted nets, setup at SS and hold at SS and
FF), and ``make flow-check`` fails on any item that misses and that no row
of ``signoff/pending`` lists. Equivalence now proves the final netlist (fill
and taps included, which the checker drops), and ``make feed-points`` holds
the power sources of the sign-off configuration to the grid stage. From an
empty build folder at the default of 4 threads, ``time make ci
BUILD=build/pd2_ci`` took 7 min 42 s and passed every step: the model
check, the divider phase test, sign-off's lock, design and bench checks
(``bench_lane_gbps`` 9.9567), the floorplan check and its self-test, the
feed points, early sign-off (lock, placement, constrained, exceptions,
sdc), the flow check and equivalence.

Not checked
-----------

- The IR check has its feed points (108 on ``VDD`` and 114 on ``VSS``)
  but was not run here. The configuration was only validated.
- DRC, LVS, power and the other checks of a whole sign-off run were not run
  on this layout.
