Leeward-VIU verification
========================

The block is verified against "Leeward-VIU interface" by a self-checking
top-level testbench, a few unit tests and checks of the netlists that the
layout flow writes. The testbench was written from the interface document
alone, and its reference model came before any RTL was run against it.

Testbench
---------

The testbench (``tb/leeward_viu_tb.sv``) drives the ports away from the clock
edge and checks every output in every cycle against the reference model
(``tb/viu_model.sv``). The model keeps the architectural state of both harts,
computes every operation in every format, and orders loads against issues as
the interface document states. It learns the issue cycle of each instruction
from ``sts_issue``. A separate top (``tb/viu_model_check.sv``) holds the model
to hand-worked vectors in ``tests/cases/model_vectors.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - sustained split-mode traffic and multiply-accumulates for the
       throughput figures, with load probes under full split issue
   * - ``random`` (seeds 1 and 2)
     - mixed random traffic in all formats, rounding and saturation modes,
       widths, pairs, multiplies, loads and stores
   * - ``loads``
     - load latency when idle, load pairs of equal and opposite parity under
       full issue, lane writes 0 to 6 cycles before a load to one register,
       and the load cycle table
   * - ``multiply``
     - multiplies and same-parity pairs whose sources are loaded in the same
       and the next cycle, and every saturating operation at both limits in
       every format, half and width, with shifts of every count
   * - ``config``
     - enables in link order with the review's beat sequence, drops and
       ``sts_error``
   * - ``reset``
     - reset dropped mid-cycle with every port active, reset in mid-traffic,
       an access in the first cycle after reset, and a multiply-accumulate as
       the first bundle after reset
   * - ``spans``
     - every span in every format and width, illegal ones included
   * - ``stores``
     - store latency of exactly five cycles, split and full width, two stores
       in one cycle
   * - ``fullwidth``
     - full-width priority and turn-taking

The four-state runs of the bench (``tests/run_bench.sh --four-state``) also
evaluate the assertion in each bank that a lane write and a load write never
meet on one write port.

Figures
-------

The figures below come from the sign-off command's bench check on commit
94ac8e1 (run ``build/signoff/bench_try2``), and every later bench run has
repeated them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - ``lanes_per_cycle``
     - at least 32
     - 32
   * - ``macs_per_cycle``
     - at least 16
     - 16
   * - ``store_latency_cycles`` (maximum over the runs)
     - at most 5
     - 5
   * - ``load_latency_cycles`` (maximum over the runs)
     - at most 4
     - 1

Coverage and mutants
--------------------

The sign-off command's coverage check measured 100% of lines (427 of 427) and
of branches (260 of 260) over the ten runs on commit 7dec640.

Its mutant check caught 27 of 30 mutants over all modules (one more was proved
equivalent) and 19 of 20 in control logic on the same commit. One survivor of
the first draw, a stuck bit in the 16x32 accumulator clamp, led to the limit
cases of the ``multiply`` run, which now catch it. In the whole sign-off run
on commit a46f7ff (``build/signoff/full2``) the check drew again and caught
28 of 30 over all modules (one more proved equivalent) and 20 of 20 in
control logic; coverage there was again 427 of 427 lines and 260 of 260
branches. Its two survivors, the first two rows below, had survived before.
Over both draws four survivors remain, and no sequence of inputs makes an
output of the block differ for any of them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output shows it
   * - bank 0 read enable stuck at 1
     - The macro then reads its last address every cycle. Its read data
       reaches the operand, hold and store registers only through selects
       that are set exactly when a real read was requested, so the extra reads
       (including any that meet a write and return X) are never used.
   * - clock inverted at the hart 0 accumulator clock gate of lane 17
     - The accumulator then updates half a cycle early. Nothing samples it
       in between, so zero-delay simulation cannot tell the two apart. On
       silicon this is a half-cycle timing path, which static timing judges.
   * - lane 20 left-shift decode taking ``VMUL`` for ``VSLL``
     - The decode only masks operand B into the adder, and B is zero for
       ``VSLL``. For ``VMUL`` the stage registers that it would feed are not
       clocked.
   * - store transport clock gate of the low half stuck enabled
     - The transport register then loads every cycle, but its only reader,
       the output register, loads only in the cycle after a valid store, when
       the original enable was high too.

Unit tests and checks
---------------------

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - Seen to fail on
   * - ``tests/unit/run_exec.sh``
     - the execute section against its own computation at 8, 16 and 32
       multipliers, in both simulators
     - a wrong expected value for ``VXOR``
   * - ``tests/unit/run_macro_model.sh``
     - the register macro model: masked writes, reads, X on a same-edge read
       and write of one word
     - a model without the X, and one that ORs writes
   * - ``tests/xcheck/run_reset_x.sh``
     - in four states, no control output is unknown after reset, and every
       accumulator reads zero after reset from an unknown start and after a
       reset of an idle pipeline
     - a copy whose accumulator clock gates lose their reset term
   * - ``tests/scan/run_scan_shift.sh``
     - each chain's length and polarity traced in the netlist, and a shift of
       all sixteen chains at 100 MHz with every scan output bit checked
     - two swapped SI pins, an SI on its own flop's data net, and one SE tied
       low
   * - ``make equiv``, ``make equiv-placed``
     - the synthesized and the placed, scan-stitched netlists equal the RTL,
       in mode ``func`` with ``scan_en`` held low
     - a netlist copy with one XOR turned into an XNOR

What is not verified
--------------------

The bench does not check ``scan_out`` and never raises ``scan_en``, so the
statements about scan apply to the scan shift test alone. Capture through the
chains is not tested. Issue timing in random traffic is checked for never
issuing too early; exact issue cycles are checked in the directed cases only.
The equivalence check compares registers freely rather than one to one, so
reset behaviour rests on the bench and the four-state reset check. In four
states, an unknown clock-gate enable at power-up still clocks the gated flops,
so the power-up phase of the reset check alone cannot show a gate that ignores
the reset. The second phase, a reset of an idle pipeline, shows it.
