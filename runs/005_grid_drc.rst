Power grid and macro edges under the DRC deck
=============================================

The first whole sign-off (run 006) failed three rules of the kit's DRC
deck that stock blocks never break. Two came from the power grid and one
from the way the GDS drew the register files::

  fail rule/M4.S.2: 86 of 'Min. horizontal spacing between M4 : 40nm' at (68.09, 112.81) ...
  fail rule/M7.W.2: 210 of 'Max. horizontal width of M7 : 640nm' at (57.16, 13.47) ...
  fail rule/V6.S.1-2-3: 2256 of 'Min. spacing between V6 : 45nm' at (63.04, 13.97) ...

We rebuilt the layout from the synthesized netlist with the changes below
and ran sign-off's layout checks on it, with a copy of the sign-off
configuration whose ``[files]`` point at ``build/pd3``::

  make final gds BUILD=build/pd3 THREADS=8
  make flow-check feed-points BUILD=build/pd3
  signoff run build/pd3/desync.toml --only drc,routing,grid,ir --out build/pd3/signoff_drc
  signoff run build/pd3/desync.toml --only drc --seed 2 --out build/pd3/signoff_drc_seed2
  signoff run build/pd3/desync.toml --only drc --seed 3 --out build/pd3/signoff_drc_seed3

V6 spacing and M7 width
-----------------------

M6 and M8 both run east-west, so M6 was fed from M9 by via stacks at each
crossing. For the 0.288 um M6 strap the grid generator picked the kit's
wide V6 cut (288 x 32 nm bars). At the 0.114 um cut pitch the bars stood
34 nm apart along x, against 45 nm. The same stacks left an M7 pad as wide
as the M9 strap, 1.576 x 0.26 um, where the kit allows 0.64 um::

  V6.S.1-2-3 63.026 13.955 63.06 13.987
  M7.W.2 61.772 13.727 63.348 13.987

The stacks are gone. An M7 strap of 0.544 um (17 times the 32 nm minimum,
since even multiples break M7.W.3) now runs under each M9 strap, and the
grid connects M6 to M7, M7 to M8 and M8 to M9. The V6 arrays take a cut
pitch of 0.078 um (46 nm gaps). With the default arrays the cuts stood
34 nm apart again. We checked each variant on the grid alone before
routing, with the kit's deck on three 10 um windows:

.. list-table::
   :header-rows: 1

   * - Grid
     - V6.S.1-2-3
     - M7.W.2
   * - M6 to M9 stacks (before)
     - 144
     - 12
   * - M7 straps, default V6 arrays
     - 624
     - 0
   * - M7 straps, V6 cut pitch 0.078 um
     - 0
     - 0

Static drop
-----------

The first build with M7 straps kept the M8 straps at 10.8 um. Sign-off's
drop on ``VDD`` then doubled, from 6.52 to 13.0 mV. Sign-off takes M7 at
0.4 ohm a square, and the feed from M9 reached most M6 straps only after
up to 5.4 um of the 0.544 um M7 strap. M8 carries no signals, so its
straps now stand at the M6 pitch of 5.4 um, and each M6 strap is at most
2.7 um from an M8 crossing. That brought the drop back to 7.55 mV. The
M7 straps stay at 10.8 um, because a second pair per pitch would cost
another 7% of the M7 tracks.

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD`` drop (mV)
     - ``VSS`` drop (mV)
   * - M6 to M9 stacks (``build/pd2``)
     - 6.52 (1.03%)
     - 5.93 (0.94%)
   * - M7 straps, M8 at 10.8 um
     - 13.0 (2.06%)
     - 8.38 (1.33%)
   * - M7 straps, M8 at 5.4 um
     - 7.55 (1.20%)
     - 6.25 (0.99%)

The worst point is the pin edge of ``g_pair[1].u_pair_engine.u_buffer.u_macro``
in every row. The ``build/pd2`` figure came from ``--only ir`` on that
layout, which has the old grid, the same netlist and the same flow
otherwise. The feed points on M9 did not move, and ``make feed-points``
passes against the committed configuration (108 on ``VDD``, 114 on
``VSS``).

M4 spacing at the register file pins
------------------------------------

The M4 markers lie between the register file's own shapes. Its LEF pins are
24 nm squares at the macro edge, and its M4 supply bars start 48 nm in, so
wherever a pin shares a row with a bar the two stand 24 nm apart::

  M4.S.2 68.09 112.8 68.09 112.824      (bar end at 68.090, pin square from 68.114)

The GDS merge drew the LEF pins as metal into the empty register file cell.
Sign-off then took the macro as drawn and judged its abstract like layout.
The cell now stays empty, as in the stock flow. Sign-off takes it as a
black box, draws its LEF pins itself and leaves markers among them to the
abstract::

  note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64

The router's wires at the pin edges are held to the LEF rules by the routing
check, which passes with no marker.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - DRC items beyond stock (default draw)
     - 3 (2,552 markers)
     - 0
   * - DRC on draws 2 and 3
     - not run
     - pass, pass
   * - Sign-off routing, grid, ir
     - pass, pass, error
     - pass, pass, pass
   * - Router violations (flow)
     - 0
     - 0
   * - Setup at SS, flow (ps)
     - +60.7
     - +63.2
   * - Hold at SS and FF, flow (ps)
     - +37.5, +9.5
     - +36.8, +11.3
   * - M7 routing resource at global route
     - 468,996
     - 434,711
   * - M7 usage at global route
     - 12.0%
     - 13.6%
   * - Signal wire (um)
     - 450,651
     - 450,429
   * - Cell area (um2)
     - 15,676
     - 15,677

The DRC and sign-off rows of the "before" column are the first whole run
on ``build/desync``. The flow rows are ``build/pd2``, the same netlist
under the old grid. The ir error there came from the bench of that time,
whose workload failed on the final netlist. The flow check passes on the
new layout.

Not checked
-----------

- Each draw of the DRC check covers 59 of the die's 294 windows, so three
  draws cover part of the die, not all of it.
- LVS, power, slack and the other checks of a whole run were not run on
  this layout. Timing figures are the flow's own.
- CI and equivalence were not run on this change.
