Closure of the frozen outline
=============================

The layout of commit 416a4a9 signed off, but its outline followed the
netlist, its last repair was a command of the router written into the finish
stage, and the repairs before detailed routing changed the threshold voltage
of a third of the cells after a miss of a few picoseconds. This record covers
the changes that make the closure repeatable, and where the margin lies.

Frozen outline
--------------

The core (152.712 x 190.890 um) and the die (157.032 x 195.210 um, 30,654
um2) now stand as numbers in ``flow/settings/floorplan.tcl``. The floorplan
prints the netlist's utilization in that core and stops above 63%, a bound
that the plan derives from the growth of the routed layout. The outline of
the layout built from these settings is the one that the netlist had given
(DEF checksum unchanged). ``make check-outline-fault`` adds 2,000 unconnected
flops to the netlist, and the floorplan stops:

.. code-block:: text

   floorplan: core 152.712 x 190.890 um, utilization 64.35%, bound 63.00%
   Error: floorplan.tcl, 52 floorplan: utilization 64.35% is above the bound of 63.00% for the frozen core

ECO stage
---------

The repair on extracted wires now runs in a stage of its own,
``flow/eco.tcl``, which saves ``5_4_eco.odb`` and fails on any router
violation, antenna violation or wiring fault left after it. The router's own
repair and wiring check commands are hooks in ``tools/hooks``, sourced
through variables of ``tools/tools.mk``. On commit 416a4a9's inputs the split
left the DEF unchanged (checksum 18653bd40daf8e53). The finish stage used to
report timing from the repair's working parasitics. Once the stages were
split, it reported hold at FF as -22.3 ps on a database without wires, so it
now reads its own SPEF back before the report (+45.8 ps setup at SS and +7.1
ps hold at FF, as the repair reported).

Repair bounded to failing paths
-------------------------------

The repair after the tree and the repair at global route sized all cells
together, for slack and area, whenever an endpoint failed. The router says
so in its log (excerpt in ``tools/README.rst``). The setup repairs before
detailed routing now change only the cells of failing paths, through the
setup repair hook. After the tree that repair changed no cell and left
-48.6 ps at SS. Global routing then started at -59.4 ps, and its repair
closed setup by resizing 511 cells (404 to another threshold voltage).

.. list-table::
   :header-rows: 1

   * - Figure
     - 416a4a9
     - 6a4867f
   * - cells resized after the tree (to another Vt)
     - 40,378 (30,880)
     - 0
   * - setup WNS at the first global route, SS (ps)
     - -3.3
     - -59.4
   * - cells resized at global route (to another Vt)
     - 20,921 (15,312)
     - 511 (404)
   * - SLVT share of the routed cells
     - 21.3% of 102,457
     - 8.2% of 102,425
   * - setup at SS / hold at FF, sign-off (ps)
     - +53.1 / +6.7
     - +14.6 / +6.2
   * - leakage at TT (mW)
     - 2.340
     - 2.197
   * - power, workload at TT (mW)
     - 152.4
     - 150.6

The sign-off figures of 416a4a9 are those of run ``build/signoff/full6``;
those of 6a4867f come from run ``build/signoff/few_cells``
(``--only slack,clocks,electrical,power``, all four passed). Setup stays met
at SS with the specification's 27 ps of uncertainty. The margin that the
whole-design sizing had bought (53 ps) is gone, which is the price of a
repeatable Vt mix.

Hold buffers by cause
---------------------

``make hold-chains`` follows each chain of hold buffers to the pin it ends
on, and classes it by the worst FF hold path through its last buffer. On the
layout of 416a4a9 (sign-off extraction of run ``full6``):

.. code-block:: text

   class            chains  buffers      D     SI  other  worst (ps)
   port_input          521      887    506     10      5        11.9
   macro_output          0        0      0      0      0           -
   gated_branches     1961     2331   1310    651      0        11.5
   shift_path           98      107      0     98      0        14.9
   other                10       11     10      0      0        21.3
   all                2590     3335   1826    759      5        11.5

No chain starts at a macro at FF, since the macros' read delay (196 ps)
outweighs their 90 ps clock lead. 1,661 of the 1,961 chains between gated
branches ran between the subtrees of 24 clock gates that each clocked more
than 64 registers, 9,496 flops in all. Each such gate took the clock just
below the trunk and fed registers spread over most of the core through a
subtree 63 to 113 ps deep. Two such subtrees share only the trunk, so the
reconvergence credit between them was 13.4 ps against 26 to 35 ps between
leaf-level gates, and 14.1% of the D pins between deep branches drew hold
buffers against 1.2% between leaf-level gates.

The clock tree stage now copies every gate with more than 64 registers into
one gate for each group of at most 48 nearby registers, placed at the group's
centre (24 gates split, 264 copies). One buffer ahead of the macro drivers
keeps the macro lead above 60 ps at FF. On the layout of commit 1f1840f
(sign-off extraction of the same layout):

.. code-block:: text

   class            chains  buffers      D     SI  other  worst (ps)
   port_input          520      980    506      9      5        19.6
   macro_output          0        0      0      0      0           -
   gated_branches     1124     1471    261    863      0        14.4
   shift_path          148      225      0    148      0        16.5
   other                40       43     40      0      0        24.4
   all                1832     2711    807   1020      5        14.4

The chains that end on a D pin between gated branches fell from 1,310 to
261, and the hold buffers from 3,335 to 2,711. The chains on scan inputs rose
from 651 to 863, because the scan stitch groups flops by the clock nets that
existed before the copies. Restitching by the copies changed clock net along
the chains more often (about 1,640 times against 1,193) and was not kept. The
same flow drew 3,333, 4,127 and 3,609 hold buffers at three placement seeds,
and with the copies 2,711, 2,931 and 2,164 through global route, so a single
run judges a change of about 20% at best.

Most of the remaining buffers are padding. 1,018 of the 1,124 gated-branch
chains and 45 of the 520 port chains would meet hold at FF without their
buffers. The repairs add buffers to endpoints that meet hold by a few
picoseconds (hold margins of 5 ps after the tree and 3 ps at global route),
which this record leaves as they are.

The copies cost clock power. Power on the workload rose from 150.6 mW (run
``few_cells``) to 153.4 mW, and the macro lead at FF fell from 89.9 to 69.8
ps (at least 60).

Timing by interface
-------------------

``make interface-timing`` times each group in a session of one mode and one
corner, on the sign-off extraction of the same layout. Layout of commit
1f1840f, mode ``func``:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst setup path
   * - north inputs
     - +94.1
     - +19.6
     - ``bnd_data[28]`` to ``u_link.beat[28]``
   * - west inputs
     - +58.0
     - +21.5
     - ``ld_valid`` to a load port clock gate's enable
   * - north outputs (``bnd_ready``, ``sts_*``)
     - +98.9
     - +67.1
     - ``u_checker.error`` to ``sts_error``
   * - east outputs
     - +37.3
     - +29.0
     - ``u_store_port.out_data0[50]`` to ``st_data[50]``
   * - west output (``ld_ready``)
     - +150.6
     - +108.2
     - the reset synchronizer to ``ld_ready``
   * - south (scan and reset)
     - +38.4
     - +24.3
     - a multiplier register to ``scan_out[10]``
   * - register to macro
     - +270.3
     - +45.2
     - ``u_bank2.read_enable`` to ``ren_in``
   * - macro to register
     - +283.3
     - +103.1
     - ``rdata_out[2]`` of bank 0 column 0 to ``u_operand0.store_data[2]``
   * - register to register
     - +14.0
     - +7.0
     - lane 25's E3 hart flag to its hart 0 accumulator
   * - clock gating
     - +92.5
     - +74.8
     - the reset synchronizer to a load buffer entry's gate

TNS is 0 in every group. The write pins of the macros have at least +401.7 ps
of setup at SS (``waddr_in``). In mode ``shift`` the period is 10 ns, and the
worst setup is +764.8 ps on the reset's recovery; hold at FF is the same as
in ``func`` but for ``scan_en``, which shift mode holds by case analysis. The
tables agree with sign-off's own within 2 ps for inputs and internal groups.
At the outputs the timer of the flow reads 10 to 42 ps less than sign-off,
because it takes the other edge of the reference register's clock for the
output budget.

Whole sign-off
--------------

Run ``build/signoff/closing`` on commit e1e694c, with the locked limits
copied into the project and ``--record``, ended in SIGNOFF PASS: 28 checks
passed and 6 were not applicable (``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults``, ``record``). The layout is the one of commit 1f1840f;
the commits between changed the bench, the plan and CI only. Its figures, as
``runs/signoff.csv`` holds them:

.. code-block:: text

   setup_slack_ns     0.014501   (SS)
   hold_slack_ns      0.007024   (FF)
   power_mw           153.437    (workload, TT)
   cell_area_um2      15535
   die_area_um2       30654.2    (goal 30,650 to 30,660)
   wire_length_um     781400
   timed_endpoints    89657

Not run or not checked
----------------------

The setup repair after the tree, bounded to failing paths, changed nothing,
and this record does not show why. Scan inputs between gated branches were
not reduced. The padding of endpoints that meet hold was left in place.
