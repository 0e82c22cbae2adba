First synthesis and the choice of GROUPS
========================================

The whole RTL was synthesized at the slow corner (SS, RVT, LVT and SLVT,
the register file's typical view last) with the functional constraints,
first at the plan's ten groups and then across the legal range. Commands:
``make synth`` for the default and ``make synth BUILD=build/synth_g10
GROUPS=10`` for ten groups.

.. list-table::
   :header-rows: 1

   * - GROUPS
     - Cells
     - Registers
     - Cell area (um2)
   * - 4
     - 58,975
     - 15,158
     - 11,141
   * - 5
     - 72,438
     - 18,640
     - 13,734
   * - 6
     - 88,156
     - 21,942
     - 16,024
   * - 7
     - 103,517
     - 25,423
     - 18,652
   * - 8
     - 117,651
     - 28,725
     - 20,907
   * - 10
     - 145,608
     - 35,481
     - 25,730

The sweep ran on an RTL snapshot a few commits before the figure below, so
the rows differ from it by a few hundred cells.

Ten groups give 145,600 cells, 78% over the planned 82,000 and past the
110,000 cells that one flat sign-off run fits on this machine. Per group the
cost is about 14,500 cells, against 4,600 in the plan's budget. The pair
engine (about 10,700 cells a pair, most of it the per-ODU0 assembly and hold
words) and the lane (about 5,000 cells, its eight NCOs with their frequency
words and the staging registers) take most of it.

We set ``GROUPS = 6``: 88,156 cells is 6,200 from the planned size, against
9,600 for five groups. The block then carries 48 ODU0 in six lanes, with
three pair engines and 11 memories.

At the committed RTL of the decision (``make synth``, GROUPS 6):

- 88,716 cells, 21,948 registers, 16,034 um2.
- 94.0% RVT, 4.1% LVT, 1.9% SLVT.
- Worst setup slack with ideal clocks and wire-load estimates: clk -52 ps
  (``odu4_stage`` multiframe start to the GMP accumulator), clk_d2 -80 ps
  (pair engine memory read data to the aligned word), clk_d4 -188 ps (lane
  fetch channel to the due backlog, a chain of about 40 adder cells),
  pclk +2,650 ps.

The clk_d4 path is an RTL fault of the lane and is taken up at placement.
