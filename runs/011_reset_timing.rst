Timed reset release
===================

Both modes bounded ``rst_n`` with ``set_max_delay -ignore_clock_latency
459`` and cut its hold check, and ``presetn`` the same way with 4,500 ps.
The integration notes, however, have the chip release ``rst_n`` 0 to
250 ps after the ``clk`` edge as it arrives at our registers, the same
edge that the ODU4 inputs count from. The line reset synchronizer sits on
the ungated ``clk`` root beside the pin at the south-west corner. Its clock
arrives about 270 ps after the edge at the pin at SS, within a few ps of
the mean ``clk`` arrival, and the pin is only one buffer away. A release 0 ps
after edge ``A-1`` therefore reaches the synchronizer as its own edge
``A-1`` does, inside the removal window. The synchronizer can then take
the release one edge early, and the divided clocks and the east words
start one ``clk`` period before the client mapper expects them. Static
timing never saw this, because the hold check was cut.

Before
------

The signed-off layout of run 008 was timed with the two maximum delays and
hold cuts replaced by the input delays below (sign-off's slack check, with
a copy of the configuration whose ``[files]`` point at that layout)::

  fail removal/func/SS: -0.053985 ns (at least 0), rst_n to u_clock_gen.u_reset_sync.meta$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
  fail removal/func/FF: -0.030955 ns (at least 0), rst_n to u_clock_gen.u_reset_sync.meta$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
  fail removal/shift/SS: -0.055633 ns (at least 0), rst_n to u_clock_gen.u_reset_sync.meta$_DFF_PN0_/RESETN; 4 of 4 endpoints miss

The removal path at FF, from the router's own timer on the same layout and
its extraction (the reference pin is the register nearest the mean ``clk``
arrival)::

  141.0 ^ u_odu4_stage.g_group[4].assembly[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.0  141.0 ^ input external delay
    0.5  141.5 ^ rst_n (in)
   13.3  154.9 ^ input4851/Y (BUFx2_ASAP7_75t_R)
    0.2  155.0 ^ u_clock_gen.u_reset_sync.meta$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
  158.1 ^ u_clock_gen.u_reset_sync.meta$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
    8.0  166.1   clock uncertainty
   19.8  185.9   library removal time
  -30.8   slack (VIOLATED)

``presetn`` has the same fault against ``pclk`` (removal -24.9 ps at SS
and -21.4 ps at FF). The interface document counts the first APB transfer
from edge ``P``, the first ``pclk`` edge that samples ``presetn`` high,
and the master leaves reset no earlier than the block. A synchronizer that
takes the release one edge late leaves a transfer at ``P+2`` unanswered,
so ``presetn`` is timed too.

Fix
---

Both releases are now timed as inputs of their own clocks, so recovery and
removal are checked at the synchronizers against their own clock, and hold
repair pads the two paths. Mode ``func``::

  set_input_delay {*}$line -max 250 [get_ports rst_n]
  set_input_delay {*}$line -min 0 [get_ports rst_n]
  set_input_delay {*}$control -max 5500 [get_ports presetn]
  set_input_delay {*}$control -min 0 [get_ports presetn]

``$line`` and ``$control`` are ``at_mean_arrival clk`` and ``at_mean_arrival
pclk``, as for ``odu4_*`` and the APB inputs. In mode ``shift`` both clocks
run at 100 MHz, and the release only has to fall in one definite ``clk``
cycle of 10 ns. Both ports take the 3,000 ps that the limits give every
port in that mode (``-max 3000 -min 0``). Removal does not depend on the
period, so the padding made for mode ``func`` serves there too. Sign-off's
``sdc`` check wants a budget for every timed input, so the configuration
gained ``[[timing.port]]`` entries for ``rst_n`` (0 to 0.25 ns) and
``presetn`` (0 to 5.5 ns) in mode ``func``.

The flow needed no change. Its hold repair counts recovery and removal
ends among its hold ends. A trial on the clock tree database of run 008
found the four removal ends among its hold violations and met them. In
the rebuild, hold repair put four buffers ahead of each synchronizer's
port buffer (two ``BUFx2`` and two ``BUFx4`` on ``rst_n``,
four ``BUFx2`` on ``presetn``).

After
-----

The layout was rebuilt twice in ``build/pd_h3``. The first rebuild took
the RTL as it stood in the working tree, with the NCO change still in
progress, and ``build/pd_h3_base`` was built from the same RTL with the old
constraints to compare. The second rebuild is at commit 019ac33 (the
outline of the RTL freeze) with the new constraints. It was made by ``make
views BUILD=build/pd_h3 THREADS=4``, which ran synthesis and every layout
stage first. Sign-off ran on each with a copy of the configuration::

  signoff run build/pd_h3/desync_h3.toml --only timing --out build/pd_h3_timing -j 4
  signoff run build/pd_h3/desync_h3.toml --only crossings --out build/pd_h3_crossings -j 4

On the second rebuild every check of the timing group passed (slack 48 of
48, sdc 21 of 21, constrained 19 of 19, clocks 22 of 22, exceptions,
electrical, corners and parasitics), and crossings passed 14 of 14::

  removal/func/SS pass 0.041536 ns (at least 0), rst_n to u_clock_gen.u_reset_sync.meta$_DFF_PN0_/RESETN
  recovery/func/SS pass 0.28413 ns (at least 0), rst_n to u_clock_gen.u_reset_sync.rst_n_out$_DFF_PN0_/RESETN
  removal/func/FF pass 0.01669 ns (at least 0), presetn to u_apb_regs.u_preset_sync.meta$_DFF_PN0_/RESETN
  figures: period_ns=0.709 setup_slack_ns=0.055721 hold_slack_ns=0.009661

Slack in ps from sign-off. The first column is the signed-off layout with
the new constraints. The second is the comparison build with the old
constraints, whose reset figures (marked r) come from the router's timer
with the new constraints, since the old ones check no removal.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 008 layout
     - Rebuild, old constraints
     - Rebuild, new constraints
     - Rebuild at 019ac33
   * - ``rst_n`` removal, SS / FF
     - -54.0 / -31.0
     - -69.5 / -45.7 (r)
     - +50.0 / +17.5
     - +41.5 / +18.1
   * - ``rst_n`` recovery, SS / FF
     - +389.1 / +406.0
     - +405.4 / +420.7 (r)
     - +269.7 / +350.8
     - +284.1 / +351.8
   * - ``presetn`` removal, SS / FF
     - -24.9 / -21.4
     - -12.4 / -16.7 (r)
     - +49.8 / +14.6
     - +53.8 / +16.7
   * - ``presetn`` recovery, SS
     - +4,160.6
     - +4,147.5 (r)
     - +4,073.6
     - +4,071.4
   * - ``rst_n`` removal in mode ``shift``, SS / FF
     - -55.6 / -28.1
     - n/a
     - +42.2 / +21.6
     - +44.0 / +21.8
   * - Setup, mode ``func``, SS
     - +50.8
     - +40.4
     - +28.6
     - +55.7
   * - Hold, mode ``func``, FF
     - +8.5
     - +12.1
     - +14.0
     - +9.7

Recovery gives up 105 to 135 ps at SS to the padding and keeps at least
269 ps. The worst setup path is an ODU4 accumulator path in every build,
which the reset does not touch. The 12 ps between the two builds of the
same RTL, which differ only in these constraints, is the spread of
placement from one netlist to the next, not an effect of the eight
buffers.

The crossings check with the new entries passed 14 of 14 on the run 008
layout as well, where one ``clk_d4`` chain ends on the APB snapshot rather
than in a lane.

The divider phase test passed on both netlists of the second rebuild, from
eight random starts with and without scan shift, and failed as expected on
each wrong expected edge (``tests/divider_phase_netlist`` with its netlist
and log folders pointed at ``build/pd_h3``)::

  final seed 8 scan 1: DIVIDER PHASE PASS, 16 releases
  bench fails as expected with +d4_first=9: 384 mismatches

The timed release is consistent with the divider phase rule. The window of
0 to 250 ps makes edge ``A`` the first edge after the chip's launch edge,
and the count is loaded at ``A+2`` as before. The netlist test runs without
delays, so it checks the logic from edge ``A`` on, and the timing of the
release rests on static timing alone.

Crossing reasons
----------------

The east outputs' entry said that its budget is expressed against ``clk``,
though the constraints use ``vclk_d4``, and the scan outputs' entry took
every start point while its reason named only the end of a ``clk_d4``
chain. Both reasons now say what the entry takes. The scan entry was
narrowed in a trial to the modules that hold ``clk_d4`` flops, and the
check failed on the rebuild::

  fail other/g_lane[*].u_lane.*: u_loop_engine_*, u_freq_mux.*, u_apb_regs.*, u_clock_gen.rst_d4:
    matches no crossing that an earlier entry has not taken

Every name in an entry must take a crossing, and the check can name no
clock. Which module ends a chain follows the placement (a lane register in
the rebuild, the APB snapshot in run 008), so the entry keeps every start
point, now only in mode ``func``, where its crossings are.

Not run
-------

- The whole sign-off, and with it the bench, gate-level runs, equivalence,
  DRC, LVS, IR drop and power on the rebuilt layout.
- The check of the committed views. ``make views`` wrote new views in
  ``build/pd_h3/views``, whose Liberty now carries ``setup_rising`` and
  ``hold_rising`` arcs on ``rst_n`` against ``clk`` and on ``presetn``
  against ``pclk``, but they were not compared with the committed ones.
- No simulation with delays of a release near the window's edges.
