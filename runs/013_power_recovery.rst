Power recovery toward release 1.1 (work in progress)
===================================================

Release 1.1 is not made. This record covers the attempts of the gated macro
clocks, the shallower clock tree, the hold recovery and the setup repair after
the tree, what each decided, and what stays open. Figures of the flow are from
its own reports at 8 threads; figures of the sign-off command name their run.
No whole sign-off ran on this work, and ``make signoff`` on a clean clone was
not run.

Gated macro clocks
------------------

``viu_rf_macro`` puts a clock gate (``viu_clock_gate``) in front of each macro
clock pin: the read gate takes the RA read enable register, the write gate the
WB write enable register, and ``scan_en`` opens both (commit 197988d).

- Bench: ``make bench``, 21 of 21 runs passed in both simulators on the new
  RTL. The bench is unchanged.
- ``make equiv-rtl``: the release 1.0 RTL (commit e1645a2) and this RTL are
  equivalent at the ports (563 outputs), with the macro's simulation model in
  both designs, every power-up state, ``scan_en`` at 0 and clock gates read
  as enables, in 287 s. The model's x on a read of the word written at the
  same edge is taken as any value, which the pass line names.
- ``make equiv-rtl-fault``: the same check on a copy whose read clock gate
  takes the write enable (``tests/cases/macro_read_gate_on_write_enable.patch``)
  ends not equivalent, so the check is seen to fail.
- The routed netlist of the layout below is equivalent to the RTL from the
  reset (``tools/run_equiv.sh``, 331 s).

Clock tree
----------

``make clock-report`` now prints the tree stage by stage. Release 1.0.1
(layout of b9864d6), at SS: the root's wire 41.3 ps, the root 44.4 ps, the
trunk 34.9 ps, then seven tree levels of 34 to 46 ps each; registers at 410.9
ps, macro pins at 276.7 ps (lead 69.8 ps at FF over the latest pin); 1,705
clock buffers.

.. list-table:: Attempts, flow reports on the routed layout
   :header-rows: 1

   * - Attempt
     - Mean register arrival SS / FF (ps)
     - Latest macro pin FF (ps)
     - Lead at FF (ps)
     - Clock buffers
   * - release 1.0.1
     - 410.9 / 222.2
     - 152.4
     - 69.8
     - 1,705
   * - 1: macro branch of its own, register root by the port, RVT tree, two
       RVT trunk buffers (e014d3e)
     - 383.0 / 207.1
     - 133.7
     - 73.4
     - 743
   * - 2: as 1 with an SLVT register tree and five SLVT trunk buffers, north
       repeater at 0.6 of the way (7d5a0ca)
     - 314.2 / 197.0
     - 133.6
     - 63.4
     - 618

What decided it:

- The north macros are the latest pins: their clock crosses about 190 um
  from the port, and each 95 um wire segment of the branch costs about 20 ps
  at either corner. The lead of 60 ps at FF then needs the registers at
  about 195 ps at FF.
- With an RVT tree that is about 380 ps at SS. An SLVT tree reaches the same
  FF arrival at about 315 ps at SS, since its cells slow down less at SS.
- The large SS lead of attempt 1 (194 ps over the latest pin) failed hold at
  SS on the macros' read data by 53.7 ps in the sign-off run ``trial_f``: the
  macro's view is typical only, so its read delay does not grow at SS while
  the register tree does. With attempt 2 the sign-off slack check passed 42
  of 42 items (run ``trial_g``, on a layout that also had the restitch
  below).

Setup repair after the tree
---------------------------

The worst path after the tree ran from ``scan_en`` into the test enables of
the clock gates (-164 ps once the macro gates clocked early). Almost all of
its delay was the ``scan_en`` tree: 7 to 9 buffers for 17,000 scan enables,
320 to 434 ps. ``repair_timing`` with ``-few_cells`` changed no cell on it,
while the same repair without it sized 14,599 cells and reached +13.6 ps. The
few-cells steps change one cell at a time, and no single buffer of a tree
with hundreds of loads a buffer gains on its own. The clock gates' test
enables now have two nets of their own from the port (macro gates, other
gates), which the repair buffers; the worst path after the tree is then a
register path (-41 ps), which the repairs at global route close.

Hold recovery
-------------

The repairs before routing padded ends that met hold once extracted:
``make hold-chains`` on such a layout found 904 of 944 chains between gated
branches that met hold at FF without their buffers. Hold is now repaired only
on extracted wires, with a margin just under 0, which pads no end that meets
hold.

.. list-table:: Hold delay cells (HB) in the routed layout
   :header-rows: 1

   * - Layout
     - HB cells
   * - release 1.0.1
     - 2,957 (2,711 on the project's own count)
   * - hold margins 5 / 3 / 3 ps (tree, global route, extracted)
     - 3,648
   * - margins -1 / -1 / 1 ps, with the restitch
     - 2,083
   * - margins -20 / -20 / 1 ps
     - 2,725
   * - margins -20 / -20 / just under 0
     - 1,679
   * - hold only on extracted wires, just under 0 (attempt 2 above)
     - 473

Sign-off figures of attempt 2
-----------------------------

Run ``trial_h`` (``signoff run --only power,slack`` on the layout of the flow
at commit 7d5a0ca, 8 threads): power on the workload **98.6 mW** (release
1.0.1: 153.4 mW; the project's goal: at most 110 mW); setup +21.3 ps at SS
(release 1.0.1: +14.5), hold +0.7 ps at FF and +2.8 ps at SS, 42 of 42 slack
items passed. On that run's extraction, ``make interface-timing`` passed and
``make abstract-correlation`` put every group of the new views within 1 ps
better to 10 ps worse than flat timing. The other checks were not run on
this layout. The power by
class (``scripts/power_breakdown.py``) was not run: it counts the macro clock
pins as toggling every cycle, which no longer holds.

Scan restitch (open)
--------------------

``flow/scan_restitch.tcl`` stitches the chains again after the tree by leaf
clock net, with the leaves of a tile from the latest clock to the earliest
(113 shift paths to a later leaf of 16,553). The netlist it leaves is not
equivalent to the RTL: the sign-off ``equiv`` check found 230 registers
whose next states differ (run ``equiv_g``), and the gate-level bench failed
on the final netlist in every run (``gatesim_g``). Databases written before
and after it in the tree stage proved the step to be the cause (equivalent
before, not after). The cause is not found, and the restitch is off
(``scan_restitch 0``); the chains are those of the stitch after global
placement.
