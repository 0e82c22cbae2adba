RTL freeze of desync_odu4
=========================

The RTL of the derivative ``desync_odu4`` is frozen at the commit that adds
this record. The files under ``rtl/`` and ``sim/`` have not changed since
commit d51fa09, the last RTL change (the loop engine's no-overwrite check
waits for the engine's reset input). ``desync`` is built from the same
files and is frozen with them.

The first full pass stands on this RTL at both levels:

- the partition ``odu2_pair`` routed, with its views and whole sign-off
  (runs 020 and 022),
- the top ``desync_odu4`` routed on the partition's views, with flat timing
  of both levels and its whole sign-off (run 024),
- the testbench on both tops, with coverage and mutants of all three
  designs (run 023), and the own checks on both levels (run 025).

None of their misses asks for an RTL change. The flat hold miss inside the
partitions was a budget of the partition's constraints (run 022). The
outline, the mutant survivors and the partition's sign-off are closed or
stay open in the flow and the testbench.

Cells and macros at the freeze
------------------------------

Synthesis of each level with the same script and settings. The partition's
area is synthesis's estimate with its three register files. The top is
synthesized with the partitions as black boxes, and its own area counts
its cells alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Register files
   * - ``odu2_pair``, each of five
     - 28,916
     - 6,617
     - 4,179.0
     - 3
   * - ``desync_odu4`` own logic
     - 10,959
     - 3,039
     - 1,607.2
     - 2
   * - Both levels
     - 155,539
     - 36,124
     - 22,502.2
     - 17

The plan expected about 26,000 cells per partition and 17,000 in the top.
The partition now holds two banks of its status snapshot (2 x 394
flip-flops and their read mux), which the plan counted in the top's
``apb_regs``, and the top is under by about as much for the same reason.
We did not break the difference down further.

Outline at 63%
--------------

The register files are 8.36 x 33.6 um, 280.9 um2 each, 4,775.2 um2 for
all 17. Cells and macros of both levels are therefore 27,277.4 um2, and a
core at 63% of that holds 43,297.5 um2. A 3:2 core of that area is
254.85 x 169.90 um. With the pin ring of 2.16 um on every side, as for
``desync``, the die is 259.17 x 174.22 um, about **45,150 um2**.

That outline cannot hold the hierarchy as built. Each partition starts at
66% of its own core (run 022), and five of them take 48,580 um2 of die
alone, more than the whole outline above. The 3:2 grid of two rows, a
21.6 um spine, a west column and an east pin channel also leaves the sixth
slot to the loop engines, whose cells fill little of it. The top of run
024 is 84,167 um2 (33.4% of both levels' cells and macros), and the square
partition of run 022 brings the estimate to about 72,800 um2 of core
(about 38%). The outline goal is a miss of the derivative, listed in
``signoff/pending`` and in the README.
