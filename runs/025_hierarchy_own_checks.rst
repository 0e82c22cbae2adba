Own checks on the first routed hierarchy
========================================

The project's own checks were written for the flat ``desync``. They now take
a design name and run on both levels of ``desync_odu4``: the partition
``odu2_pair`` alone, and the top with the five copies flat. This run is
their first on the routed layouts of both levels::

  make DESIGN=desync_odu4 checks THREADS=4
  make DESIGN=odu2_pair checks THREADS=4

The top's layout is the final stage of commit da6e54c, and the partition's
is the final stage of commit b0e3779, whose views that top was built with.
``desync`` was checked again on the layout of release 1.1 (run 019) to show
that its figures did not move.

How the hierarchy is checked
----------------------------

- Clock trees and crossings. The timer reads the top's final netlist and
  parasitics, and the partition's final netlist as a module of its own with
  its parasitics under each of the five instance paths. Arrivals count from
  the top's ``clk`` port through each copy's clock pins to its registers, so
  domain skew and insertion are those of the whole tree. Both levels use the
  flow's own extraction (the SPEF of the final stage), as ``desync`` does.
- Besides the crossings among ``clk``, ``clk_d2`` and ``clk_d4`` in either
  level and across the pins, every one-clock register pair whose path passes
  a copy's pin is held to the same 60 ps: ``clk`` from the OPU4 pipeline and
  the reset copies into the tributaries, ``clk_d4`` updates and settings into
  the lanes, and in mode func also the scan wires between copies.
- SLVT share of the top's own cells, of the partition, and of the whole with
  each copy counted as the partition's cells.
- Scan shift through the top's 16 chains, each written out with the four
  chains of every copy that it passes, and through the partition's four
  chains alone.
- The four-state run on the RTL of ``desync_odu4`` and on its final netlist
  with the partitions' final netlist, and the divider phase on the top's
  synthesized and final netlists, each with the partition's final netlist,
  from eight random starts after reset and after scan shift.

Each check was seen to fail on its spoiled inputs, old and new. The new
ones are a top with two copies of a small block whose second copy gets its
``clk`` through ten buffers (crossing skew 232.5 ps, domain skew 231.2 ps at
SS), a top at 20% SLVT with two copies of a block at 40% (33.3% over the
whole), and a scan input tied low inside the partition's netlist, which
breaks top chains 2, 4, 5 and 6 and only those.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check (limit)
     - ``odu2_pair`` alone
     - ``desync_odu4``, both levels flat
     - ``desync``, release 1.1 layout
   * - Crossing skew, SS / FF (60 ps)
     - 18.5 / 16.3 ps, 926 pairs
     - 15.2 / 14.0 ps, 4,934 crossing pairs and 84,290 one-clock pairs
       across the pins
     - 11.8 / 12.7 ps, 1,969 pairs
   * - Skew within a domain, worst (60 ps)
     - 21.4 ps (``clk_d4``, SS)
     - 26.6 ps (``clk_d4``, SS)
     - 22.3 ps (``clk_d4``, SS)
   * - Insertion at SS, ``clk`` / ``clk_d2`` / ``clk_d4`` (380 / 450 / 450 ps)
     - 146.0 / 146.8 / 145.9 ps from the partition's pins
     - 342.7 / 345.3 / 347.8 ps
     - 255.0 / 265.3 / 266.9 ps
   * - SLVT share (28%)
     - 3.56% of 31,552 cells
     - top 1.82% of 16,794, whole 3.39% of 174,554
     - 0.33% of 109,555
   * - Scan shift
     - 4 chains, 3,645 shifts, none wrong
     - 16 chains through 20 partition chains, 7,034 shifts, none wrong
     - 16 chains, 1,709 shifts, none wrong
   * - Four-state run, RTL and final netlist
     - in place in the top
     - pass, 185,493 clk cycles until all ten lanes and the frequency bus
       had sent
     - pass
   * - Divider phase, synthesized and final netlists
     - in place in the top
     - pass, 32 runs
     - pass on the synthesized netlist, 16 runs

The lines of the top's crossing report with the widest spread at SS::

  launch   capture  where                   pairs   min_ps   max_ps  over
  clk      clk      top to block             7655    -10.0     11.2     0
  clk      clk_d4   block to top               30    -11.4     -0.9     0
  clk      clk_d4   inside block              380    -15.2      0.7     0
  clk_d2   clk_d4   inside block             3600    -12.7      2.5     0
  clk_d4   clk_d4   top to block            76615    -13.3     12.1     0

The partition's later layout of run 020 passes the same checks alone
(crossing skew 18.8 / 11.2 ps, domain skew 15.2 ps, insertion 123.5 /
147.2 / 143.9 ps, SLVT 3.67%, four chains shifted). The top has not been
built on it yet, so the flat figures above are of the earlier pair.

What was not checked
--------------------

- Clock-path slew is read but not judged, since no constraints of either
  level limit it. The worst is 67.6 ps at SS, on a register file clock
  buffer inside a copy.
- ``desync`` has no layout of the current RTL, in which it wraps
  ``desync_odu4`` as ``u_core``. Its clock, cell, scan and netlist
  four-state checks ran on the release 1.1 layout and gave run 019's figures.
  The divider phase ran on its synthesized netlist of the current RTL only,
  because the bench now reads the clock generator under ``u_core``, which
  the released netlist lacks. The ten-group bench runs (``make groups10``)
  were not repeated.
- The cell check puts the cells and macros of both levels at 38.9% of the
  top's core (81,629 um2). It measures no outline target. The floorplan
  check holds the outline.
