Sign-off of odu2_pair and desync_odu4 on the single row
=======================================================

Both levels of the derivative were signed off on the single-row layout of
run 033 (arrangement 3), in one working build folder, the partition first
so that the top's levels check finds the partition's passing run of the
same GDS::

  make DESIGN=desync_odu4 final gds views THREADS=6      # builds the partition first
  signoff run signoff/odu2_pair.toml -j 4 --record
  make DESIGN=odu2_pair checks THREADS=4
  signoff run signoff/desync_odu4.toml -j 4 --record
  make DESIGN=desync_odu4 checks flat-timing THREADS=3

A rebuild of both levels at 4 threads in another folder gave the same final
DEF of each as the build at 6 and 8 threads (partition md5 5d0a2fe7 before
the grid change below, top 7fb88ecd on that partition).

Partition: IR drop at the register file column
----------------------------------------------

The partition's first whole run on the tall outline failed one item::

  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 1.6819 % (at most 1.5), 10.6 mV at u_pair_engine.u_buffer.u_macro (39.766, 18.72)

The worst point is the ODU2 buffer. Its VSS current came down one M7 strap
at x = 33.94 um, west of the register file column (35.59 to 43.95 um), and
ran east along the 0.288 um M6 straps into the column: each of those M6
segments carried about 1.7 mA. The next VSS M7 strap (44.74 um) lies past
the die's east edge. VDD had a strap over the column and dropped 1.01%.

The partition's M7 straps were moved (offset 1.0 to 4.06 um), so that a VSS
strap (37.0 um) and a VDD strap (42.4 um) both stand over the column. The
same sign-off then gave 1.11% on VDD and 1.06% on VSS. Feeding the M8
straps at the top mesh's own pitch of 10.8 um in place of the chip's 21.6
um was tried first in an IR-only run and did not help (1.82% on VSS, with
that run's own power estimate), so the sources stay at 21.6 um.

The grid change moved the partition's routing, and its flow setup slack
fell from +14.7 to +5.1 ps; sign-off reads +13.1 ps.

Top: slew on the spine's long nets
----------------------------------

The top's first whole run on the new partition failed electrical::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 12 pins over; worst load_slew2733/A 0.3481 ns (at most 0.32), _12303_/C2 0.3369 ns (at most 0.32)

Both pins are on repeater and gate nets in the spine. Repair at placement
had met 320 ps on the estimated wires; routing lengthened them. The top's
placement repair now works 20% below the slew limits (the partition and
``desync`` keep their plain repair). On the rebuilt top, electrical passes
13 of 13.

The same rebuild changed the top's trees a little: the match at the
partitions' pins added one BUFx4 on ``clk`` (it was 13.3 ps early on the
estimate), so ``clk`` reaches its registers after at most 370.6 ps at SS
against the 380 ps cap.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``odu2_pair``
     - ``desync_odu4``
   * - Verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF OPEN, 29 checks passed, open: goals (die area)
   * - Setup, func, SS (sign-off)
     - +13.1 ps
     - +26.0 ps
   * - Hold, FF, func and shift (sign-off)
     - +12.7 ps
     - +13.3 ps func, +1.9 ps shift
   * - Flat timing of both levels, setup SS / hold FF (own)
     - 
     - +23.0 ps / +8.2 ps func, +9.9 ps shift
   * - IR drop VDD / VSS, SS (limit 1.5% each level)
     - 1.11% / 1.06%
     - 0.74% / 0.60%
   * - Power, workload, SS
     - 22.4 mW a copy
     - 126.2 mW, both levels
   * - Coverage, lines / branches
     - 99.8% / 98.5%
     - 99.3% / 98.0%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 27 of 30 / 19 of 20 (lane bench included)
   * - Die
     - 44.496 x 146.340 um, 6,512 um2
     - 263.088 x 176.580 um, 46,456 um2
   * - DRC windows run, markers beyond a stock block's
     - 36 of 75, 0
     - 98 of 486, 0
   * - Crossing skew SS / FF (own, flat for the top)
     - 14.3 / 10.9 ps
     - 35.6 / 25.1 ps
   * - Domain skew, worst (own)
     - 20.0 ps (``clk_d4``, SS)
     - 46.1 ps (``clk_d4``, SS)
   * - Insertion ``clk`` / ``clk_d2`` / ``clk_d4``, SS (own)
     - 149.6 / 149.5 / 151.3 ps from its pins
     - 370.6 / 361.5 / 363.2 ps
   * - SLVT share (own)
     - 3.73%
     - 0.26% of the top, 3.42% of both levels
   * - Scan shift (own)
     - 4 chains, 3,645 shifts
     - 16 chains through the 20 partition chains, 3,646 shifts
   * - Four-state run, divider phase (own)
     - n/a
     - pass; pass on the synthesized and final netlists

The partition's figures are from its build at commit 7015f5d (later
commits leave its layout as it is: the placement script's change of
dad7cf1 rebuilt its placement to the same database), the top's from
dad7cf1.

The top's levels check found the partition's passing run of the same GDS
(``build/signoff/odu2_pair/report.json says PASS``), and with each copy
counted by that run's power the top draws 126.2 mW. Its goals::

  OPEN  goals
        bench_lane_gbps: 9.9567 (at least 9.95)
        die_area_um2: 46456 (at most 45150)
  SIGNOFF OPEN desync_odu4 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record

The view check of the top (``make DESIGN=desync_odu4 view-check``) fails at
SS on 5 of 24 port groups::

  FAULT SS odu4 hold: 34.7 ps from the view (odu4_data[75]), 26.9 ps from the layout (odu4_data[75])
  FAULT SS apb_in hold: 45.8 ps from the view (presetn), 51.8 ps from the layout (presetn)
  FAULT SS apb_out setup: 3700.0 ps from the view (prdata[28]), 3707.5 ps from the layout (prdata[28])
  FAULT SS apb_out hold: 256.5 ps from the view (pslverr), 250.8 ps from the layout (pslverr)
  FAULT SS scan hold: 65.7 ps from the view (scan_in[15]), 71.4 ps from the layout (scan_in[15])

On the layout of run 031 the same check passed. The same groups at FF
differ by 3.1 to 4.6 ps, and setup of the ``odu4`` and scan groups agrees
within 0.9 ps while their hold does not, so the difference grows with the
clock tree's delay and sits on one side of it: about 5% of the 150 ps
``pclk`` tree on the APB groups at SS. The derate that the chip applies to
the view's clock tree paths is the likely seat; we have not confirmed it,
and the check stays failed.

Clean checkout
--------------

The derivative's levels were signed off once more in a clean clone at
commit 145eabb, whose build folder ``.ci/run`` had filled from empty (the
CI rehearsal of the README, 29 min 18 s). The flows had built the same
final DEF of each level as the working build (partition e6ff1429, top
4c61bd21, and ``desync`` 73c6226c, its release layout). Then::

  make signoff-level DESIGN=odu2_pair SIGNOFF_JOBS=6 THREADS=4
  make signoff-level DESIGN=desync_odu4 SIGNOFF_JOBS=6 THREADS=4

took 49 min 30 s and gave::

  SIGNOFF PASS odu2_pair: 29 passed; not applicable: frozen, antenna, levels, goals, faults
  SIGNOFF OPEN desync_odu4 (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, faults

with the record check passing at both levels against the figures above,
and every own check of both levels passing with the same figures (the
partition's own checks in the table come from this run). The top's level
then stopped on its view check, as above. ``desync``'s level was not run
there.

Open
----

- The view check of the top, above.

- The top's outline goal (46,456 um2 against 45,150 um2) stands in
  ``signoff/pending``, as run 033 gives.
- Global routing of the top leaves 368 edges over the held-back capacity at its first route and 178 after repair, each with free tracks (run 033 on the cause).
- ``make signoff`` as one command, with ``desync`` first, was not run from
  a clean checkout; the derivative's two levels were (above).
