Integration notes
=================

The chip carries four instances of ``desync``, one per line port. Each is a
flat hard block with one supply domain, one line clock pin near its
south-west corner and one APB port on its north edge. The hand-off views
(GDS, LEF, Liberty, netlist, SPEF and the SDC of both modes) are built by
the Makefile. What the ports carry and the reset behaviour are in the
interface document.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Edge
     - Ports
     - Pin layer
   * - west, within 12 um of the south-west corner
     - ``clk``, ``rst_n``
     - M4
   * - west
     - ``odu4_data``, ``odu4_valid``, ``odu4_sof``
     - M4
   * - east
     - ``lane_data``, ``lane_chan``, ``lane_valid``, ``freq_chan``,
       ``freq_word``, ``freq_valid``
     - M4
   * - north
     - ``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``,
       ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - M5
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5

East and west pins keep off the stretches of edge where a macro backs onto
it. The block routes signals on M1 to M7. M8 and M9 carry only its power
mesh.

The block should be placed with its west edge toward the OTU4 framer and
its south-west corner next to the line PLL, since the ODU4 input leaves
under 450 ps inside the block and the clock tree is built from that corner.

Port budgets
------------

The budgets count from the clock edge as it arrives at the block's
registers, which the Liberty view carries.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Clock
     - Outside the block
     - Drive and load
   * - ``odu4_*``
     - ``clk``
     - 0 to 250 ps after the edge
     - BUFx4 driver
   * - ``lane_*``, ``freq_*``
     - ``vclk_d4``
     - 1,280 ps before the next edge, 0 ps hold
     - 10 fF
   * - APB inputs and outputs
     - ``pclk``
     - 5.5 ns each way
     - BUFx4 driver, 5 fF
   * - ``clk``, ``pclk``
     -
     -
     - BUFx8 driver

Line reset release
------------------

The divider phase and the client mapper's phase both rest on the clock edge
that first samples ``rst_n`` high (edge ``A`` in the interface document).
The chip must therefore release ``rst_n`` synchronously to ``clk``, so that
every instance and its client mapper see the release at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Checked by
   * - Launch
     - a ``clk`` flop on the chip
     - chip timing
   * - Arrival at the ``rst_n`` pin, latest
     - 250 ps after the edge
     - chip timing, as for an ODU4 input
   * - Arrival at the ``rst_n`` pin, earliest
     - 0 ps after the edge
     - chip timing (the block cuts its own hold check on ``rst_n``)
   * - Pin to reset synchronizer inside the block
     - at most 459 ps
     - block sign-off
   * - Length of the low pulse
     - at least 32 ``clk`` cycles
     - chip reset controller

The assertion is asynchronous and needs no timing. ``presetn`` is
synchronized on ``pclk`` and needs only its length of 4 ``pclk`` cycles,
but the APB master must leave reset no earlier than the block, as the
interface document states.

Client mapper clock phase
-------------------------

The east outputs are timed against ``vclk_d4``, which carries the phase of
our ``clk_d4`` at the boundary. The client mapper meets that phase when

- its copy of the reset release is launched at the same ``clk`` edge as the
  block's and is sampled by the mapper at edge ``A`` as well, and
- its clk/4 first rises a number of ``clk`` edges after its sampling edge
  that is 3 modulo 4, so that it rises at the edges ``A+7+4n`` as
  ``clk_d4`` does.

Static timing takes this phase as given and can't find a wrong one, so
the chip checks it in simulation, as the block's divider phase test does
for its own dividers.

Supplies and IR drop
--------------------

The block has one domain, ``VDD`` and ``VSS``, with no switches and no
level shifters. Its supply pins are the M9 straps, one strap of each net
every 10.8 um, 1.6 um wide. The analysis point is the SS corner at 0.63 V
and 100 C, with 2.5 mW added for each of the 11 register files (six
groups) on top of their Liberty power.

The drop is computed with the supply entering only at feed points every
21.6 um along each M9 strap, which is where the chip's grid must land. A
chip grid with fewer landings gives more drop than the figure below. The
limit at this level is 3% per rail, and the chip budgets its own grid
against the drop that the block adds.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Limit
     - ``VDD`` drop
     - ``VSS`` rise
   * - Static IR drop inside the block, SS
     - 3%, 18.9 mV
     - 1.20%, 7.59 mV
     - 1.00%, 6.28 mV
   * - Block power at SS, workload run
     -
     - 77.7 mW
     -

The figures come from the whole sign-off of run 008. The worst points are
the pin edges of two ODU2 buffers in the north row. The register files'
power rests on their typical-only view and the 2.5 mW each, and the
activity on a run without cell delays, so both figures are estimates.

Scan
----

In mode ``shift`` the chip holds ``test_mode`` and ``scan_en`` high and
runs ``clk`` and ``pclk`` at 100 MHz. Chains 0 to 14 run on ``clk`` and
chain 15 on ``pclk``. After shift both resets are applied before the block
is used again.
