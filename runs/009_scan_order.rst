Scan order by clock net
=======================

The layout of commit 56722e9 had 8,775 hold buffers: 6,651 from the repair
after the clock tree and 2,124 from the repair at global route. A count on
its routed database, following each chain of hold buffers to the pin it ends
on, gave:

.. list-table::
   :header-rows: 1

   * - Pin at the end of the chain
     - Chains
   * - SI of a scan flop (shift path)
     - 5,631
   * - D of a scan flop
     - 1,571
   * - other cell inputs
     - 1,231

The chains stitched the flops by location alone: a serpentine of eight bands,
and within a band by x. Along such an order, neighbours on the chain often sit
on different branches of the clock tree, since a gated branch (one of 184
clock gates, or the clock itself) covers flops spread across the band. Each
shift path was classed by the clock net of its two flops before the tree:

.. list-table::
   :header-rows: 1

   * - Shift paths, commit 56722e9
     - with hold buffers
     - without
   * - both flops on one clock net
     - 54 (62 buffers)
     - 5,348
   * - flops on two clock nets
     - 5,514 (6,136 buffers)
     - 5,253

A path within one branch almost never needed a buffer; half of the paths
between branches did. The stitch (``flow/scan_stitch.tcl``, commit 416a4a9)
now cuts each band into tiles 10 um wide and, within a tile, lets the flops
of one clock net follow each other along y, the direction alternating from
net to net and the net order from tile to tile. The order changes tile or
clock net 1,193 times along all chains. Chains still hold 1,034 or 1,035
flops.

Flow
----

Both layouts were built by ``make gds`` at eight threads from the same
synthesis and global placement. The layout of commit 416a4a9 was built twice,
in a separate folder and in ``build/flow``, with the same DEF checksum.

.. list-table::
   :header-rows: 1

   * - Figure
     - 56722e9
     - 416a4a9
   * - hold buffers after the tree / at global route
     - 6,651 / 2,124
     - 1,853 / 1,482
   * - hold buffer chains ending on SI / on D
     - 5,631 / 1,571
     - 758 / 1,522
   * - setup WNS at the first global route, SS (ps)
     - +4.5
     - -3.3
   * - cells resized by the repair after the tree (to another Vt)
     - 16,502 (12,740)
     - 40,378 (30,880)
   * - cells resized by the repair at global route (to another Vt)
     - none
     - 20,921 (15,312)
   * - flow's final setup at SS / hold at FF (ps)
     - +10.4 / +5.3
     - +45.8 / +7.1
   * - global route overflow, last round (tracks)
     - 29
     - 20
   * - cells in the routed layout, SLVT share
     - 108,242, 8.1%
     - 102,457, 21.3%
   * - macro clock lead at FF / SS over the latest pin (ps)
     - 106.2 / 208.1
     - 89.9 / 167.1

The repairs after the tree and at global route size every cell for slack
and area, not only those on failing paths, whenever an endpoint fails. In
the new layout they changed more cells, and the first global route missed
setup by 3.3 ps, so that the repair at global route ran as well. That raised
the SLVT share from 8.1% to 21.3% (at most 35%), and setup ended 45.8 ps
inside the period in the flow.

Whole sign-off
--------------

The whole sign-off run on commit 416a4a9 took 34 minutes at eight cores (run
``build/signoff/full6``, with ``--record``, which wrote
``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS leeward_viu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - 56722e9 (``full5``)
     - 416a4a9 (``full6``)
   * - setup, ``func``, SS (ps)
     - +19.8
     - +53.1, lane 1's E3 hart flag to a write data register of bank 0
   * - hold, ``func``, FF (ps)
     - +6.0, ``bnd_data[79]`` to the link register
     - +6.7, a shift path from the store transport register to the
       operand's store data register
   * - port register skew, SS / TT / FF (ps, at most 45.5)
     - 18.1 / 16.7 / 15.6
     - 13.9 / 16.3 / 16.9
   * - clock slew, TT (ps, at most 60)
     - 25.8
     - 32.7
   * - static IR drop, VDD / VSS (at most 3%)
     - 2.35% / 2.47%
     - 2.35% / 2.47%
   * - power, workload at TT (mW)
     - 151.3
     - 152.4
   * - cell area (um2)
     - 15,818
     - 15,513
   * - wire length (um)
     - 810,332
     - 768,849
   * - signal nets, opens, shorts
     - 112,282, 0, 0
     - 106,496, 0, 0
   * - coverage, lines and branches
     - 424 of 424, 248 of 248
     - 424 of 424, 248 of 248
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Power rose by 1.1 mW although 5,440 fewer buffers switch with the shift
paths' flops: the larger SLVT share leaks more. The drop figures rest on
1.2 mW a macro and lie at the macros, so they did not move.

The whole sign-off run ``build/signoff/full5`` was also repeated on this
machine on commit 56722e9 (37 minutes, SIGNOFF PASS, the figures of
``008_review_cases.rst``) before the new stitch was built.

On the layout of commit 416a4a9, ``make check-final`` (16 chains of 1,034 and
1,035 flops, 0 left over, the stitch record matched), ``make clock-report``
and the scan shift test (21 items) passed.
