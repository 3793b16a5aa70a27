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
to hand-worked vectors in ``tests/cases/interface_vectors.txt``.

The testbench also judges the issue priority between the harts. For every
cycle it works out, from the queues, the scoreboard, the passes and the load
reservations, which hart could start an instruction by every rule but the
priority. In a conflict exactly one hart must start, hart 0 wins the first one
after reset, and no hart loses two conflicts in a row. Outside a conflict a
hart that could start must start. A full-width instruction must wait for the
other hart's passes and second reads, and a half-width one for the other
hart's full-width passes and second reads.

The first read of a same-parity pair is its start. When a load has reserved
the cycle after a pair's first read for the parity that the pair writes, the
pair cannot issue there, so its issue cycle does not show when its first read
was taken. The check then takes that start from the rules (in a conflict the
holder of the priority starts, otherwise a hart that could start does) and
requires the pair to issue in the first later cycle that no load reserves.
In the cycles between, its second read is withheld. A full-width pair holds
both halves until it issues, so no instruction of the other hart may start
beside a withheld full-width second read, a half-width one included.

The rules give every such start while the priority is known. The priority
becomes unknown only after a mismatch of the priority check, until the next
conflict. A conflict in that time between two pairs whose next cycles a load
reserves cannot be judged, so that cycle and those up to the pairs' issue are
left unjudged. Each run prints how many conflicts it judged, how many cycles
it left unjudged, how many hidden first reads and withheld second reads it
judged, and how many half-width starts a withheld full-width pair held off.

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
     - the issue priority between full-width and half-width instructions,
       passes and pairs
   * - ``overtake``
     - a ``VMUL`` to v5 of hart 0, half and full width in 32x16 and 64x8,
       against a load of v5 transferring from two cycles before to three
       after pass 0, and against loads of v7 and of hart 1's v5, which only
       delay its passes
   * - ``bursts``
     - three, seven and twenty loads in consecutive cycles, each read in the
       cycle after its transfer, and reads of loads one to six cycles old
       while loads arrive in every cycle, with two entries holding one
       register
   * - ``pairs``
     - same-parity pairs of one register and of two (``VADD``, ``VSUB``,
       ``VMUL``) against a load of either source from eight cycles before to
       two after the first read, with the second read withheld for one and
       for two cycles
   * - ``pairloads``
     - same-parity pairs (``VSUB`` of two registers, ``VADD`` of one register
       named twice) of either hart at half and full width, whose second read
       is withheld 1 to 14 cycles by loads of other registers, with one load
       of ``vs1``, of ``vs2`` or of the one register in a cycle from the
       first read to the one before the issue, 1,428 pairs in all. Each
       result is stored at full width, and every load is checked to have
       transferred in its planned cycle
   * - ``priority``
     - the first conflict after reset, a half-width store against a stream
       of full-width instructions of the other hart, two full-width streams,
       a full-width ``NOP`` and multiply in a conflict, and a priority kept
       through starts without a conflict
   * - ``withheld``
     - pairs whose second read a load withholds. A full-width pair wins a
       conflict before a reserved cycle, on either hart, and another loses a
       conflict and wins the next with two cycles reserved, each followed by
       conflicts that show where the priority went. Half- and full-width
       pairs of either hart are withheld for one and two cycles against an
       instruction of the other hart and the other width, which starts in
       the cycle after the pair's issue. A half-width pair whose next cycle a
       load reserves, beside a withheld full-width pair of the other hart,
       takes its first read in the cycle after that pair's issue
   * - ``enables``
     - an instruction beside a packet that disables its hart, both slots of
       a beat writing the enables, and drops in the beat after

The sign-off command takes at most twelve runs, so a run can name several
tests (``+test=loads,bursts``), which run in turn with a reset between them.
Sign-off and ``tests/run_bench.sh`` take eleven runs: ``workload``,
``random`` with seeds 1 and 2, ``loads,bursts``, ``multiply,overtake,pairs``,
``config,enables``, ``reset``, ``spans``, ``stores``,
``fullwidth,priority,withheld`` and ``pairloads``.

The four-state runs of the bench (``tests/run_bench.sh --four-state``) also
evaluate the assertion in each bank that a lane write and a load write never
meet on one write port.

The six runs from ``overtake`` to ``withheld`` cover the issue priority, the
seven load buffer entries and the ordering of multiply passes against loads.
Their loads that fill the registers are spaced six cycles apart, so the loads
of the case itself are the only ones close together. Each of their checks was
seen to fail on a bad design:

.. list-table::
   :header-rows: 1

   * - Run
     - Fails on
     - First failure
   * - ``overtake``
     - the RTL before the new issue rules, and a copy that keeps the writes
       of overtaken passes
     - a store of v5 held back by the scoreboard entry of a pass that
       writes nothing, then half of v5 holding the product
   * - ``bursts``
     - the RTL before the new issue rules, a copy with five entries in turn,
       and a copy in which two entries match one register
     - ``ld_ready`` low in the third load of a burst (load latency 12 over
       the run), and wrong data forwarded from an entry
   * - ``pairs``
     - a copy whose second read ignores a load of ``vs1`` in the first read
       cycle
     - wrong store data of the pair's destination
   * - ``pairloads``
     - the RTL before the hold register is reloaded during a withheld second
       read, and a copy with that reload removed
     - wrong store data of the first pair withheld six cycles with a load of
       ``vs1`` in its first cycle. On the earlier RTL exactly the 360 pairs
       with a load of ``vs1`` (or of the one register) from the first cycle
       to seven before the issue failed, and no load of ``vs2``
   * - ``priority``
     - the RTL before the new issue rules, and a copy that passes the
       priority on every full-width start
     - hart 1's full-width add issued ahead of hart 0's half-width add in
       the first conflict after reset
   * - ``enables``
     - a copy in which hart 0's packet wins, and one that checks hart 1's
       slot against the enables after hart 0's packet
     - ``sts_hart_en`` or ``sts_error`` against the expected value
   * - ``withheld``
     - a copy whose priority bit does not pass in a conflict in a cycle that
       a load reserved, one in which a pair's second read that a load
       withholds does not hold off the other hart's full-width instruction,
       and one in which it does not hold off a half-width instruction
     - hart 0's ``VXOR`` issued a cycle early, since the bit stayed at hart 0
       after its pair won the conflict at its first read. In the second copy
       hart 1's full-width add started beside hart 0's withheld second read,
       and in the third hart 1's half-width add did, two cycles early. With
       the expected cycles switched off, the priority check alone reports the
       first as hart 1 losing a second conflict in a row, the second as a
       full-width start beside a second read, and the third as a start while
       a load withheld the second read of a full-width pair

On the RTL before the new issue rules the ten earlier runs failed as well,
first on ``ld_ready`` low while the registers were filled. There ``pairs``
failed only on ``ld_ready`` low in its two loads in consecutive cycles, and
``enables`` passed.

Figures
-------

The figures below come from the sign-off command's bench check on commit
94ac8e1 (run ``build/signoff/bench_try2``), and every later bench run has
repeated them. The fifteen separate runs on commit c3e21c0, with the RTL of
the new issue rules, gave the same figures in the cycle-based and in the
four-state simulator, with a load latency of 1 in every run, ``bursts``
included, and so did the ten grouped runs.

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
On the RTL of commit e99031d, the whole sign-off run on commit 56722e9
(``build/signoff/full5``, ten grouped runs) measured 424 of 424 lines and 248
of 248 branches, and caught 28 of 30 mutants over all modules (one more proved
equivalent) and 20 of 20 in control logic, with the same two survivors.
The whole sign-off run on commit 416a4a9 (``build/signoff/full6``), whose
RTL and bench are the same, gave the same coverage and mutant figures. Three
mutants of the new load buffer and pass logic, run by hand on copies of the
RTL, survived the first version of the new runs and led to the stronger
``bursts``, ``overtake`` and ``pairs`` cases listed above. Those three were
not kept. ``make review-mutants`` replays nine mutants written afterwards:
seven that each undo one review-case fix, one that lets a half-width
instruction start beside the other hart's withheld full-width second read,
and one that drops the hold register's reload while a pair's second read is
withheld. Each is caught by its directed run (see the table below). The
whole sign-off run of release 1.1 (``build/signoff/release``, commit
b808c3a, eleven runs) measured 424 of 424 lines and 248 of 248 branches and
caught 28 of 30 mutants (one more proved equivalent) and 20 of 20 in control
logic, with the first two survivors below.
Over all draws four survivors remain, and no sequence of inputs makes an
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
       low; each must fail its own chain alone, and the moved SI also the
       chain of the flop that drives that data net, whose scan path it forks
   * - ``make equiv``, ``make equiv-placed``
     - the synthesized and the placed, scan-stitched netlists equal the RTL,
       in mode ``func`` with ``scan_en`` held low
     - a netlist copy with one XOR turned into an XNOR, which must end in a
       proved difference; that run starts both designs from the reset, since
       with every power-up state allowed the fault on the netlist of commit
       e99031d ended with no answer
   * - ``make review-mutants``
     - each patch in ``tests/cases/review_mutants/`` undoes one fix of R18
       to R23 or breaks one issue rule in a copy of the RTL, and the directed
       bench case named in ``tests/cases/review_mutants.txt`` ends in
       ``BENCH FAIL`` on that copy. 6 of 6 were caught on the RTL of commit
       e99031d (``overtake``, ``bursts`` twice, ``pairs``, ``priority``,
       ``enables``), and 8 of 8 on commit 23fd5f0, two
       of them by ``withheld``: a copy whose priority bit does not pass in a
       conflict in a reserved cycle, and one that starts a half-width
       instruction beside a withheld full-width second read
     - a patch that changes only a comment, which ``make
       review-mutants-fault`` requires to be reported missed
   * - ``make check-write-reset``
     - in the synthesized netlist, the synchronized reset reaches no
       register that drives a macro's write address, data or mask pins, and
       does reach each macro's write enable register
     - a copy of the RTL whose write address registers take the reset
       (``tests/cases/write_address_reset.patch``), synthesized and checked
       by ``make check-write-reset-fault``

What is not verified
--------------------

The bench does not check ``scan_out`` and never raises ``scan_en``, so the
statements about scan apply to the scan shift test alone. Capture through the
chains is not tested. Issue timing is checked in every cycle but those that the
priority check leaves unjudged. On commit 5545cad the check left every cycle
unjudged in which a load reserved the first or second read cycle of a pair
(52 and 57 cycles in the two ``random`` runs, 81 in the
``multiply,overtake,pairs`` run and 3 in ``reset``, in the cycle-based runs of
``tests/run_bench.sh``). On commit 51a3f97 it judged those cycles, but
neither required nor forbade a half-width start beside a full-width pair whose
second read a load withheld. A half-width pair whose next cycle a load
reserved was then left unjudged beside such a pair, up to its issue: 6 cycles
in ``fullwidth,priority,withheld`` in both simulators, and 3 in the
four-state run of ``random`` with seed 2. The check now forbids that start,
and on commit 23fd5f0 it leaves no cycle unjudged in the
ten runs, cycle-based or four-state. The RTL held the half-width instruction
off in every such cycle: 1 and 4 in the cycle-based ``random`` runs (5 and 3
in four states), and 8 in ``fullwidth,priority,withheld``. A cycle can still
be left unjudged after a mismatch of the priority check, as described under
Testbench.
Exact issue cycles of given instructions are checked in the directed cases
only. The two simulators evaluate the arguments of one stimulus call in
different orders, so the four-state runs of random traffic drive other stimulus
than the cycle-based runs with the same seed.
The equivalence check compares registers freely rather than one to one, so
reset behaviour rests on the bench and the four-state reset check. The routed
netlist is compared from the reset (``rst_n`` low for three cycles), since
the copies of the split clock gates may power up unlike the RTL's one gate;
the placed netlist is compared over every power-up state. A reset
that reaches some flops before an edge and others after it is not simulated,
since every simulation resets all flops at one edge. The write port's part of
it rests on ``make check-write-reset``, which reads the netlist's structure
and does not time the asserting edge. In four
states, an unknown clock-gate enable at power-up still clocks the gated flops,
so the power-up phase of the reset check alone cannot show a gate that ignores
the reset. The second phase, a reset of an idle pipeline, shows it.
``pairloads`` gives each pair one load of a source and uses only ``VADD``
and ``VSUB`` in 32x16. Two loads of ``vs1`` within one withheld second read,
where the younger must win, loads of both sources of one pair, multiplies and
compares as pairs, and traffic of the other hart beside a withheld half-width
pair are not in it. The other hart's register of the same number is loaded
beside the pair only in every second cycle of the wait.
