Runs
====

One row per run that decided something. WNS and TNS are setup figures in
mode func at SS, hold at FF; figures before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-g6
     - synthesis
     - -188 (clk_d4)
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,034
     - 001_first_synthesis.rst
