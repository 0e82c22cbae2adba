Mutant check
============

The mutant check (``signoff run signoff/desync.toml -j 4 --only mutants``)
first stopped before drawing a mutant, because its reference run failed the
workload on the RTL as Yosys reads it::

  FAIL 45.759 us: frequency word 414454252 for channel 40 without a count
  FAIL 52.265 us: lane 5 channel 40: first word 00000000 is not the first byte of a multiframe

The same bench passed on the RTL in Verilator and in the simulator, and on
the synthesized netlist.

Cause and fix
-------------

Channels 8, 24 and 40 are ODU0 0 of the second stream of each pair engine.
In the flattened netlist that stream toggled ``count_toggle`` and
``odu0_toggle`` while its ``count_chan``, ``count_cm``, ``odu0_chan`` and
``odu0_word`` kept their reset values. The pair engine wrote these ports as
``count_chan[3*jc_stream +: 3]`` and the like. Yosys turns such a write into
a shift by the negated offset, and its Verilog writer prints the data path
as a part-select with a negative base (``jc_channel[-3 +: 6]``), which
Verilator reads as zero. The mask path was printed as a shift and was right,
so the toggle moved and the data did not.

The pair engine now writes each stream's ports in a loop over the streams
with constant part-selects. All twelve such part-selects in the netlist are
gone, and all ten runs pass on the RTL, on the mutant check's netlist and in
the simulator.

Survivors
---------

The bench then missed 6 of 30 mutants drawn over all modules, two more than
the bar allows. Three tests were added:

- a read whose setup phase is sampled at ``P+1`` after an APB reset gets no
  ``pready`` (catches the reset synchronizer's first stage left unreset),
- with START 0 and empty lane buffers, every lane counts one underflow per
  NCO carry of its eight channels over 16 us (catches a backlog that starts
  at two and a fill level that is off by four),
- every group gets one ODU4 JC error, so the last group's Cm CRC counter is
  used (catches its saturation test stuck at 0).

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Result
   * - before the fix
     - not drawn
     - not drawn
     - error
   * - after the fix
     - 24
     - 14
     - FAIL
   * - with the new tests
     - 27
     - 15
     - PASS

The ten runs take about 6.5 s together in Verilator. Design, bench and
coverage still pass.

These survivors remain, each with the reason that no test reaches it:

- lane 1 ``!carry[c] && send`` stuck at 1 and lane 2 ``send`` inverted in
  the backlog logic. They differ only when a channel's carry falls in the
  cycle of its own send, which did not happen in the workload, errors or
  offsets runs. When it does, with a large SHIFT, the fill loop evens the
  rate out, and only the pacing of the lane words changes.
- loop engine 1 ``!rst_q`` stuck at 1 in ``context_valid``, and its
  ``rst_q`` stuck at 0. During a line reset the shadow configuration
  disables every channel one cycle after ``rst_q`` rises, which clears the
  flags and drops every count in flight. What is left is the phase of the
  slot rotation after the reset, which the specification leaves open.
- loop engine 1 ``turn + 1`` bit 2 stuck at 0. Engine 1 serves three slots,
  so the rotation only gets shorter and counts are taken sooner.
- ODU4 stage ``mf_count`` reset to 1. The count is loaded at every
  multiframe start and is used only from the second one, so its reset value
  is never read.
- pair engine 0 ``rst_q`` stuck at 0 in the ``fill`` reset. Every stream
  sees unlocked words after a reset, and those clear ``fill`` before the
  first payload byte.
- APB ``access`` stuck at 1 for ``lane_shift``. It differs only when a
  setup phase is not followed by its access phase, which APB does not
  allow.
