Port buffers at the top's pins, and the top's view check
========================================================

The view check of ``desync_odu4`` failed at SS on the layout of run 034
(final DEF md5 4c61bd21), rebuilt here from a clean build folder::

  SS     odu4       hold        34.7       26.9     +7.8  OVER
  SS     apb_in     hold        45.8       51.8     -6.0  OVER
  SS     apb_out    setup     3700.0     3707.5     -7.5  OVER
  SS     apb_out    hold       256.5      250.8     +5.6  OVER
  SS     scan       hold        65.7       71.4     -5.7  OVER

Cause
-----

The worst ODU4 input, ``odu4_data[75]``, enters at the west edge at
(0, 30) um, and repair had replaced its port buffer by ``rebuffer146`` at
(117, 26) um, so the port net carried 18.9 fF of wire. The view's pin
capacitance holds that wire (19.39 fF), but as a lump: sign-off's timer
gives the chip's driver 45.1 ps into the routed net and the view 28.9 ps
into the lump, and the view's hold arc is then read at the lump's slew.
The hold arc itself holds the derates (a model written with the derates
taken off came out 21 ps lower), so the derates were not the cause.

``pclk`` has the same fault on the clock side. The APB registers lie in the
spine, and the root of the ``pclk`` tree stood at (25, 54) um, 131 um from
the pin at (27, 177) um, with 15.2 fF of wire on the port net. That moved
every APB group at SS, launch and capture alike.

Fixes
-----

- Each port buffer of the top is placed at its pin before legalization, and
  the port nets are closed to repair (597 buffers). The long wires now lie
  behind the buffers and the views' arcs carry them.
- A clock port whose tree root lies more than 20 um from its pin gets a
  BUFx16f at the pin after the tree is built. Only ``pclk`` does.

On that layout the view check passed 24 of 24 groups, the widest gap 3.5 ps
(apb_in setup at SS). Global routing of the spine fell from 368 edges over
the held-back capacity at the first route and 178 after repair to 20 and
24. Sign-off's timing gave +28.9 ps of setup and +20.5 ps of hold.

The own clock tree check then failed::

  clk        2734      0    343.0    380.9     37.9  insertion over

The last ``clk`` register sat in partition 3. The tree builder's buffer that
feeds the partitions' leaf buffers of ``clk`` had been legalized at x =
116 um (128 um before), and its 164 um net reached partitions 3 and 4 about
17 ps later than in run 034 (224.6 and 221.2 ps at their pins, against
207.3). The match at the clock gates then added a BUFx4 on ``clk`` whose
22.6 ps took ``clk`` past ``clk_d2`` at the pins. The match buffer is now
the set's BUFx12f, which adds 15.8 ps, within the 10 ps tolerance of
``clk_d2`` on the placement estimate (199.9 ps against 204.0 ps).

Two other changes were laid out and dropped. Moving each buffer that feeds
the partitions' leaves to the centre of its loads made ``clk_d4`` late at
the pins too, so it got a match buffer, and 1,580 edges overflowed. A hold
margin of 20 ps in place of 25 took the tree stage from 2,268 to 928 hold
buffers but left 1,893 edges over after repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 034 layout
     - port buffers, BUFx4 match
     - port buffers, BUFx12f match (kept)
   * - View check, faults of 24 groups
     - 5 (SS)
     - 0
     - 1 (SS scan hold, see below)
   * - clk insertion at SS (own check)
     - 370.6 ps
     - 380.9 ps
     - 367.2 ps
   * - Worst domain skew (own check)
     - 46.1 ps
     - 54.8 ps
     - 42.1 ps
   * - Crossing skew SS / FF (own check)
     - 35.6 / 25.1 ps
     - 45.7 / 25.1 ps
     - 41.7 / 24.3 ps
   * - Setup / hold, sign-off timing
     - +26.0 / +1.9 ps
     - +28.9 / +20.5 ps
     - +21.4 / +15.1 ps
   * - Global route edges over the held-back capacity, first route / after repair
     - 368 / 178
     - 20 / 24
     - 54 / 1,591
   * - Final DEF md5
     - 4c61bd21
     - n/a
     - cbb7548c

Open
----

- The view check fails at SS on one group::

    FAULT SS scan hold: 75.7 ps from the view (scan_in[11]), 86.0 ps from the layout (scan_in[0])

  Chains 2 to 14 are budgeted against the mean arrival of ``clk_d2`` and
  ``clk_d4``, and sign-off's timer credits 12.0 ps of reconvergence
  pessimism on ``scan_in[11]`` for the tree path that its reference
  register shares with the capturing flop. The view cannot carry that
  credit, so it reads 10 to 12 ps less hold slack on these inputs at SS. The
  view errs on the safe side. Timing the layout without the credit moved
  the outputs' groups by 12 ps the other way, so the check was left as it
  is and the group stays a listed miss.
- With the faster match buffer, hold repair at global route cost setup on
  the OPU4 pipeline into the partitions, and the repair's last pass added
  2,152 buffers, most on paths that met. The spine then had 1,591 edges one
  track over the held-back capacity, all with free tracks, and detailed
  routing was clean. Restricting that pass to failing paths left the path
  from ``g_pin[0].g_stage.stage[19]`` to ``g_pair[0].u_odu2_pair/opu4_mf_start``
  6.9 ps short after routing, so it stays.
