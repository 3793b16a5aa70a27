Leeward-VIU integration notes
=============================

Leeward-VIU is delivered as one hard block, ``leeward_viu``. The 5G modem SoC
places eight copies of it. Each copy sits in a row with the input sample
memory to its west, the output memory to its east and the PE sequencer to its
north. The block has one clock (``clk``), one reset (``rst_n``) and two modes,
``func`` and ``shift``. Its behaviour at the ports is specified in
"Leeward-VIU interface", and its floorplan, clocking and budgets are derived
in "Leeward-VIU implementation plan". These notes give what you need to place,
connect and close the block in the SoC.


Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the routed block, merged with the cell and macro layouts
   * - routed netlist
     - Verilog of the routed block, with the scan chains, their lengths and
       their polarity
   * - LEF
     - abstract with the outline (157.032 x 195.210 um), the signal pins, the
       M9 supply straps as the ``VDD`` and ``VSS`` pins, and every used layer
       blocked over the whole outline
   * - Liberty
     - timing views at SS (0.63 V, 100 C) and at FF, one cell
       ``leeward_viu`` with the clock tree's delays in its arcs
   * - SDC
     - constraints of mode ``func`` and mode ``shift``
   * - SPEF
     - parasitics of the routed block
   * - port latency table
     - store and load latency in cycles, measured by the testbench against
       the specification's bounds

All of these views come from the routed database. ``make gds`` builds the
GDS, the routed netlist, the DEF and the SPEF, and ``make abstracts`` the LEF
and the two Liberty views. Each Liberty view is written in a run of its own
with only its corner's cell views loaded, so that the FF view holds the fast
clock-to-output delays that hold at the top level needs. The views are
written from the clock and the derates of mode ``func`` without the port
drivers and loads, which the top level sets itself, and from the parasitics
of the flow's own extraction. The run stops if a signal port is missing from
a view. Paths through the register macros rest on the macro's typical-only
view, so the views are estimates there.

.. list-table:: Port latency table
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
   * - ``store_latency_cycles``, issue to ``st_valid``
     - at most 5
     - 5 in every bench run
   * - ``load_latency_cycles``, first cycle of ``ld_valid`` to the first
       instruction that reads the loaded value
     - at most 4
     - 1 in every bench run


Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
   * - north
     - PE sequencer
     - ``bnd_valid``, ``bnd_ready``, ``bnd_data[95:0]``, ``sts_issue[1:0]``,
       ``sts_busy[1:0]``, ``sts_hart_en[1:0]``, ``sts_error``
   * - west
     - input sample memory
     - ``ld_valid``, ``ld_ready``, ``ld_hart``, ``ld_reg[5:0]``,
       ``ld_data[511:0]``
   * - east
     - output memory
     - ``st_valid[1:0]``, ``st_addr[23:0]``, ``st_data[511:0]``
   * - south
     - SoC clock, reset and test control
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``

The low half of each wide bus lies in the south part of its edge and the high
half in the north part. ``ld_data[255:0]`` enters the west edge in the south
band and ``ld_data[511:256]`` in the north band, and ``st_data``,
``st_valid`` and ``st_addr`` leave the east edge the same way. Order the
neighbours' pins to match, so that the wide buses run straight across the
row. The north and south pins are grouped over the two middle channels of the
macro rows, because the macros cover the rest of those edges. The LEF gives
the exact positions and layers.


Port budgets
------------

The table gives the specification's budgets. Each figure is the time that
the neighbour and the wire between the blocks may take, out of the 909 ps
period, counted from the mean clock arrival at the block's port registers.
The block keeps the rest. Its inputs go straight to registers, and its
outputs come straight from registers, apart from the reset gating of
``bnd_ready`` and ``st_valid``. ``ld_ready`` is the output of the reset
synchronizer.

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1

   * - Ports
     - Direction
     - Outside the block, setup
     - Outside the block, hold
   * - ``bnd_valid``, ``bnd_data``
     - in
     - 450 ps
     - 0 ps
   * - ``bnd_ready``, ``sts_*``
     - out
     - 360 ps
     - 0 ps
   * - ``ld_valid``, ``ld_hart``, ``ld_reg``, ``ld_data``
     - in
     - 410 ps
     - 0 ps
   * - ``ld_ready``
     - out
     - 410 ps
     - 0 ps
   * - ``st_valid``, ``st_addr``, ``st_data``
     - out
     - 410 ps
     - 0 ps

The Liberty abstract carries the insertion delay from ``clk`` to the port
registers. You balance the neighbours' clocks against it, and any skew
between the block and a neighbour beyond the block's own uncertainty (27 ps
for setup, 8 ps for hold) comes out of these budgets.

The south ports are not part of the specification's budgets. The SDC takes
``scan_en`` at 300 ps outside, which leaves time for its buffer tree, and
``scan_in`` and ``scan_out`` at 410 ps. It bounds the assertion of ``rst_n``
to one core period, through the synchronizer to the gated outputs.


Clock
-----

``clk`` carries the core clock (``core_clk``, 909 ps, 1.1 GHz) in mode
``func`` and the scan shift clock (``shift_clk``, 10 ns, 100 MHz) in mode
``shift``. Only one of them may be active at a time. The shift clock must
never run while the core clock does, so the SoC's clock selection must stop
one before it starts the other. The block has no other clock and no divided
clock.

The block is timed in both modes at SS and at FF, and the core clock's
1.1 GHz applies at SS.


Scan
----

``scan_en`` must be held low in mode ``func``. The reset and port behaviour
of "Leeward-VIU interface" holds only then. In mode ``shift`` ``scan_en`` is
high, and every scan flop shifts. The outputs then toggle whatever ``rst_n``
holds, including ``bnd_ready``, ``ld_ready`` and ``st_valid``, so the
neighbours must be in test mode or ignore the block's ports during shift.

The block has sixteen chains from ``scan_in`` to ``scan_out``, of 1,034 and
1,035 flops (16,553 scan flops in all, ``make check-final``). The chain cells have only an inverting output, so a chain of odd
length inverts its data. The routed netlist gives the length and polarity of
each chain.


Reset
-----

``rst_n`` is active low. Its assertion is asynchronous and can arrive at any
time, and its release may also be asynchronous to ``clk``, because the block
synchronizes it in two stages.

From the moment ``rst_n`` falls, ``bnd_ready``, ``ld_ready`` and
``st_valid`` are low, and no beat, load or store completes at the next edge.
A beat or load that the block took before reset, and a store that had not yet
left, are lost. The block stays in reset until the second rising edge of
``clk`` after ``rst_n`` rises. ``clk`` need not run while ``rst_n`` is low,
but it must run for the block to leave reset. In the first cycle after reset
``bnd_ready`` and ``ld_ready`` are high. Vector register contents survive
reset, except for a register whose write was in flight. The full list of
reset values is in section "Reset" of the interface.


Load port
---------

The sample memory offers a load with ``ld_valid`` and holds ``ld_hart``,
``ld_reg`` and ``ld_data`` until the cycle in which ``ld_ready`` is also high.
``ld_ready`` is high whenever the block is out of reset, so every load is
taken in the cycle it arrives, up to one load in every cycle. A stream of
loads does hold back the lane writes of each load's register parity for one
cycle after each transfer, so the issue rate drops while it lasts. The rules
are in section "Loads" of the interface.


Store port
----------

The store port has no backpressure. The output memory must accept a store in
every cycle in which a bit of ``st_valid`` is high. In split mode both halves
can store in the same cycle, each with its own 12-bit address, so the output
memory must take 512 bits per cycle at two addresses. While a bit of
``st_valid`` is low, that half's ``st_addr`` and ``st_data`` hold their last
value.


Power
-----

The block's supplies (VDD and VSS) run on an M8 and M9 mesh of 2.0 um straps,
VDD and VSS interleaved, at 6.4 um between straps of one net; the LEF gives
the M9 straps as the ``VDD`` and ``VSS`` pins. Its static IR drop must stay
within the specification's limit of 3% per rail, with each macro taken at
1.2 mW. The analysis feeds the block from an array of 16 um micro-bump pads,
four columns at 43.2 um by five rows at 41.6 um, centred on the core
(columns at x = 13.72, 56.92, 100.12 and 143.32 um, rows at y = 14.41, 56.01,
97.61, 139.21 and 180.81 um from the die's lower left corner), with VDD and
VSS in a checkerboard and VDD on the lower left pad. Each pad feeds every
crossing of its net's M8 and M9 straps that lies wholly under it. The SoC's
bumps, or its grid, must reach each rail at those pads, or the block's own
drop will be larger than analysed. The analysis takes no current from bumps
outside the block, so the drop at its edges is pessimistic.

In the SoC the drop of the package and the top-level grid up to the feed
points adds to the block's own drop. The chip's drop limit is therefore
shared between the levels, and the top level may use only what remains of it
after the block's 3%.


Open items
----------

The block is routed to GDS and signed off: the whole sign-off run on commit
416a4a9, in both modes at every corner, ends in SIGNOFF PASS. The design has
seven load buffer entries since commit e99031d, so the outline, the pins'
positions along the edges and the bump feed differ from the views of commit
a46f7ff, and a top level placed with those views must take the new ones.
Commit 416a4a9 changed only the order of the scan chains and what follows
from it in the layout; its Liberty views replace those of earlier commits. Figures that
rest on the timing view of the register macro stay estimates, because that
view is typical only.

The RTL is frozen, and the outline is fixed at 157.032 x 195.210 um (core
152.712 x 190.890 um), as "Leeward-VIU implementation plan" derives it in
section "Core".
