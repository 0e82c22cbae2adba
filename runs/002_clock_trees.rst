Clock trees and the register file clocks
========================================

The three line trees hang on the matched clock gates of ``clock_gen`` at the
south-west corner and are built in one call from the ``clk`` port, so the
tree builder balances the gated branches against each other. The ``pclk``
tree is built in the same call. The limit on skew is 30 ps, half the
specification's 60 ps, and the rest is left to routing and the corners.
Command: ``make cts THREADS=8`` (about 25 s for the stage).

Before the tree the clock pins of the 11 register files are taken off, so
that the builder does not give them a tree of their own, and are hung on
the register tree afterwards. We tried three ways of hanging them. Figures
are clock arrivals at SS before repair, midway between early and late, with
derates off.

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - clk_d2 spread (ps)
     - clk_d4 spread (ps)
     - Macro against domain mean (ps)
     - Hold buffers
   * - on the nearest leaf net
     - 44.9
     - 45.1
     - +41
     - not run
   * - on the input net of the nearest leaf buffer
     - 87.1
     - 148.1
     - +17 to +64
     - 3,977
   * - own BUFx12f fed from that net
     - 20.7
     - 22.7
     - +17 to +20
     - 2,777
   * - own BUFx12f fed two levels higher
     - 33.0
     - 34.2
     - -25 to +12
     - 2,555

Each register file has 25 fF on each of ``rclk`` and ``wclk``. On a leaf
net the macro came 41 ps late. Hung straight on the net above the leaf, the
50 fF and the branch to it slowed every register under that net, and
``clk_d4`` spread to 148 ps. A buffer of its own for each macro holds the
load off the tree. Fed from higher up, the macros came earlier, which saved
only 8% of the hold buffers, and the long branches to them again widened the
spread. We keep the buffer fed from the input of the nearest leaf buffer.

Most hold buffers are not at the macro inputs. Before repair at FF, 741
register ends and 439 macro inputs were below the 10 ps hold margin, and
86 ends from ports (scan inputs and ODU4 inputs with a minimum input delay
of 0) failed by up to 45 ps.

Results of the stage (SS setup, propagated clocks, placement estimates):

- Setup: ``clk`` +50.2 ps, ``clk_d2`` +233.2 ps, ``clk_d4`` +190.7 ps,
  ``pclk`` +2,556 ps, no failing end.
- Hold: +31.0 ps at SS, +10.0 ps at FF after 2,841 hold buffers.
- Insertion at SS: 266 to 269 ps mean in the three line domains, 128 ps for
  ``pclk``. That is below the planned 330 ps and well inside the caps of
  380 ps and 450 ps.
- Worst crossing skew: 9.9 ps at FF (``clk`` to ``clk_d2``), 8.2 ps at SS.
- Cell area 15,466 um2 (18,671 um2 with macros and taps, 73% of the
  core).

The twelve divider and reset synchronizer registers on the ungated ``clk``
root are balanced with the trees by the builder (272 ps at SS). They are
reported apart from the ``clk`` domain.
