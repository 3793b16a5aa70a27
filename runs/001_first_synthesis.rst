First synthesis and the multiplier count
========================================

The size parameter ``MUL_LANES`` is set from the cell count of the first
synthesis of the full RTL. The rule in "Leeward-VIU implementation plan"
(section on sizes) takes 16 or 32, whichever gives a count nearer 85,000 cells,
and 8 only when the count at 16 exceeds what sign-off can run in one level
(about 110,000 cells).

Both sizes were synthesized from commit 9d735a9 with the committed script, at
the slow corner with the LVT, RVT and SLVT libraries:

.. code-block:: console

   MUL_LANES=16 make synth BUILD_DIR=build/count16 THREADS=4
   MUL_LANES=32 make synth BUILD_DIR=build/count32 THREADS=4

.. list-table::
   :header-rows: 1

   * - ``MUL_LANES``
     - Cells
     - Registers
     - Clock gates
     - Distance from 85,000
   * - 16
     - 84,185
     - 13,895
     - 179
     - 815
   * - 32
     - 98,169
     - 15,427
     - 211
     - 13,169

``MUL_LANES`` stays at 16, which also gives the specification's 16
multiply-accumulates per cycle. The count at 16 is far below the one-level
capacity, so 8 was never in question (design review R8).

The synthesis estimate at 16 multipliers missed 909 ps by 3 ps, on the
reset-gated store valid output, before any layout repair. An earlier count on
the working RTL, before the execute section's per-lane control copies, gave
87,460 cells at 16 and 99,689 at 32, with the same choice.
