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

The notes describe release 1.1, commit b808c3a (tag ``v1.1``), signed off
by run ``build/signoff/release`` of ``make signoff`` on a clean clone of that
commit. Its layout is new, on the frozen outline of release 1.0. Its figures
are quoted from that run and from the steps that ``make signoff`` ran after
it.


Outline and placement
---------------------

The die is 157.032 x 195.210 um (30,654 um2), with the core 2.16 um inside
it on every side. The outline is frozen and does not follow later changes of
synthesis. Place the block unmirrored (R0) in its row, so that the west edge
faces the input sample memory, the east edge the output memory and the north
edge the PE sequencer. A mirrored copy would put the load pins on the east
edge, away from the memory that drives them. The LEF marks every layer from
M1 to M7 as blocked over the whole outline, so top-level signals cross the
block on M8 and M9 only where the supply straps leave room, or go around it.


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
and the two Liberty views. The LEF and the Liberty views of the released
layout are also committed in ``views/``, and the sign-off run checks that
they equal the ones just built. Each Liberty view is written in a run of its own
with only its corner's cell views loaded, so that the FF view holds the fast
clock-to-output delays that hold at the top level needs. The views are
timed on an extraction made as the sign-off run makes it, from the clock and
the derates of mode ``func``, and every arc carries the block's on-chip
variation (5% on cells and nets, 10% on the register macros):

- each clock-to-output arc holds its latest arrival (the SS view's setup
  arcs) and its earliest (the arcs with an ``sdf_cond``, the FF view's hold
  arcs), both edges, derated late and early;
- each setup and hold arc of an input holds the derated margin;
- each arc takes the credit of the clock path that its register shares with
  the register from which the port budgets count, as flat timing of the
  block does;
- each arc is set so that a top level at the ports' specified boundary (every
  input, the clock included, driven by a BUFx4, every output loaded by
  3 fF, and the neighbours clocked like that register) gives the slack of
  flat timing; what an arc adds for another clock slew or load is the model
  writer's, derated on the clock-to-output arcs;
- the clock tree paths are derated late (max) and early (min).

The first line of each view names the register that its arcs count from.
The run stops if a signal port is missing from a view, or if an arc of the
model writer is not what the flow expects of it (``flow/derate_view.py``).
Paths through the register macros rest on the macro's typical-only view, so
the views are estimates there.

.. list-table:: Port latency table of release 1.1, as ``scripts/latency_table.py`` wrote it (``port_latency.rst``) from run ``build/signoff/release`` on commit b808c3a (SIGNOFF PASS)
   :header-rows: 1

   * - Figure
     - Counted
     - Bound
     - Minimum
     - Maximum
   * - Store latency (cycles)
     - from the issue of ``VST`` to ``st_valid`` at the east edge, as section
       "Stores" of "Leeward-VIU interface" counts it
     - at most 5
     - 5
     - 5
   * - Load latency (cycles)
     - from the first cycle of ``ld_valid`` to the issue of the first
       instruction that reads the loaded value, as section "Loads" of
       "Leeward-VIU interface" counts it
     - at most 4
     - 1
     - 1
   * - Issue timing
     - slot decision and issue of each hart's queue head, in stage S
     - one cycle, back to back
     - no figure of its own; 32 lanes per cycle is the most that can start in
       one cycle, averaged over every cycle of the segment, so the lanes
       figure shows it
     -
   * - Lanes per cycle
     - 16-bit lanes started per cycle over the sustained split-mode segment of
       the ``workload`` run
     - at least 32
     - 32
     - 32
   * - Multiply-accumulates per cycle
     - ``VMAC`` element products per cycle over the multiply-accumulate
       segment of the ``workload`` run
     - at least 16
     - 16
     - 16

The minimum and maximum are taken over the eleven bench runs of the
sign-off run, and each bound is a goal of the sign-off limits.


Hand-off folder
---------------

``make handoff`` collects the views of the routed block in ``build/handoff``.
It runs only on a layout that the sign-off run named by ``SIGNOFF_RUN`` passed
(``SIGNOFF PASS``), and the run's report must hold the same checksums for
``6_final.def`` and ``6_final.gds`` as the layout in the results folder. With
``HANDOFF_ALLOW_UNSIGNED=1`` the views are written all the same, and the
manifest marks them unsigned, as it marks a hand-off without the GDS
(``HANDOFF_NO_GDS=1``). The manifest is written last, so a folder without
``MANIFEST.txt`` is incomplete and must not be used.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``leeward_viu.gds``
     - the routed block's GDS
   * - ``leeward_viu.v``
     - routed netlist with the scan chains, without fill and tap cells
   * - ``leeward_viu.spef``
     - parasitics of the sign-off extraction, for SS and FF alike
   * - ``leeward_viu.lef``
     - abstract
   * - ``leeward_viu_ss.lib``, ``leeward_viu_ff.lib``
     - timing views, each written with only its own corner loaded
   * - ``leeward_viu_func.sdc``, ``leeward_viu_shift.sdc``
     - constraints of each mode as the routed block is timed
   * - ``leeward_viu_scan.txt``
     - scan description
   * - ``leeward_viu_scan_chains.tsv``, ``leeward_viu_scan_order.tsv``
     - the chains and their flop order as tables
   * - ``port_latency.rst``
     - port latency table
   * - ``MANIFEST.txt``
     - size and SHA-256 of each file, the commit and whether the working
       tree was clean, the sign-off run and its verdict, and the slack
       comparison of the SDCs

The SPEF is the sign-off extraction of the signed layout. The block's
sign-off slack was measured on it, so flat timing at the top level starts
from the same parasitics. ASAP7 has a single set of extraction rules, so the
slow and fast extractions are the same file, and one SPEF serves both
corners. The Liberty views are timed on an extraction made the same way,
as described above.

The project's constraints count each port budget from the mean clock arrival
at the registers, through procedures of the sign-off command that you do not
have. The hand-off SDCs are therefore written from the routed database with
the clock tree built and the extraction read. They name the register whose
clock arrival lies nearest the mean at both corners as each port delay's
``-reference_pin``, and they set the propagated clock, the port drivers and
loads, the derates and, in mode ``shift``, ``scan_en`` at 1. They source no
file. Before hand-off, each is timed against the project's constraints on the
same database and parasitics, and its worst setup and hold slack at SS and at
FF must be the same to 0.0001 ps. The manifest lists the eight comparisons.

The scan description is traced in the routed database from each ``scan_in``
through the SI pins of the scan flops to ``scan_out``, and it is checked
against the scan stitch's record of lengths and polarities and against the
connections in ``leeward_viu.v``. A polarity is that of a value against the
bit shifted in at ``scan_in``. Each stage inverts, because the scan flop
(SDFH) has only the QN output. The timing repairs of the layout flow put
inverters on some scan paths, in pairs, and the description counts them too.
Instance names are written as in the netlist, without the escape.

.. list-table:: Scan description
   :header-rows: 1

   * - Part
     - Contents
   * - header
     - shift clock ``clk`` (rising edge), ``scan_en`` active high in mode
       ``shift``, the number of chains and of scan flops
   * - chain table
     - for each chain its ``scan_in`` and ``scan_out`` ports, length,
       inverters and buffers between its ports, and its polarity at
       ``scan_out``
   * - flop lists
     - for each chain its flops from ``scan_in`` to ``scan_out``, each with
       its position from 0, the polarity at its SI, the inverters just ahead
       of it, its cell and its instance name
   * - ``leeward_viu_scan_chains.tsv``
     - ``chain``, ``scan_in``, ``scan_out``, ``length``, ``inverted``
       (1 when ``scan_out`` gives the complement)
   * - ``leeward_viu_scan_order.tsv``
     - ``chain``, ``position``, ``instance``

``make check-views`` reads the views back as you would, in OpenROAD and
OpenSTA, and each read stops on an error or a warning. A check that cannot run
fails. ``make handoff-faults`` gives each check of the hand-off and of the
read-back a broken copy of its input (17 in all, such as a truncated LEF or a
SPEF without one net), and it passes only when every one of them is stopped
for its own reason. It took 194 s in CI on a clean clone of commit ab9d943,
whose scripts are those of release 1.0.1.

.. list-table:: Read-back checks, with run times in ``make signoff`` of release 1.1 (commit b808c3a)
   :header-rows: 1

   * - Check
     - Tool
     - Passes when
     - Time
   * - layout
     - OpenROAD
     - the LEF reads with the ASAP7 technology, cell and macro LEFs, the
       routed DEF holds the components and pins that it states, and the
       macro has the die's size and every signal port of the DEF by name,
       direction, layer and shape, with ``VDD`` and ``VSS``
     - 15 s
   * - Liberty, at SS and FF
     - OpenSTA
     - the view holds ``leeward_viu`` in the library of its corner, with
       every port of the routed netlist in the same direction
     - 13 s
   * - SDC, both modes at SS and FF
     - OpenSTA
     - the SDC reads on the routed netlist and sources no file, every clock
       is propagated, and ``check_setup`` finds nothing but ``rst_n``
       without an input delay, which ``set_max_delay`` bounds
     - 41 to 49 s each
   * - SPEF
     - OpenSTA
     - every net of the routed netlist with a driver and a load is annotated
     - 64 s

All checks take about 4.7 min in one thread. With the flop views as the
platform ships them, OpenSTA passes no rising edge through a clock gate whose
SE is held at 1, so in mode ``shift`` every register behind a gate would be
left untimed. The checks read a copy of the flop views without the condition
on the clock gate's falling-only arc, and your timer must do the same.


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

The block meets hold at FF by +7.2 ps at its worst (a scan path into the
execute pipeline's pass register) and by +9.4 ps at the north inputs,
+11.6 ps at the west inputs and +35.3 ps at the east outputs, in run
``build/signoff/release`` of release 1.1. Flat timing of the block inside a
top level reads a few picoseconds worse than the block alone, because the
top's clock and the neighbours' wires add to both sides. Keep at least 7 ps
of hold margin in the top level's own repair at the block's ports, and time
the top flat with the block's SPEF before you sign it off.

The south ports are not part of the specification's budgets. The SDC takes
``scan_en`` at 300 ps outside, which leaves time for its buffer tree, and
``scan_in`` and ``scan_out`` at 410 ps. It bounds the assertion of ``rst_n``
to one core period, through the synchronizer to the gated outputs.


Block views against flat timing
-------------------------------

``make abstract-correlation`` times the two Liberty views inside a top level
of its own (``scripts/abstract_top.v``), with the port budgets of the table
above as the neighbours see them, and compares each port group's worst slack
with the flat timing of the routed block on the sign-off extraction (``make
interface-timing``). The neighbours' registers are clocked like the register
from which the flat tables count the port budgets, and the check stops if
the views count from another one. It fails on a group whose views read more
than 1 ps better than flat timing, or more than 10 ps worse, in setup at SS
or hold at FF; ``make abstract-window-fault`` shows it failing on the views
as the model writer gives them, before the derates (those equal the views
of release 1.0 but for their first line).

.. include:: correlation_table.rst

On the views of release 1.0, on the same layout and flat tables, six groups
fell outside the window: the east outputs read 12.8 ps better than flat
timing in setup and 7.5 ps in hold, the other outputs and the inputs up to
6.2 ps better in setup. Their clock-to-output arcs carried no derate, their
extraction was the flow's own and not the sign-off run's, and they took no
account of the lumped pin that a top level sees where flat timing sees the
block's wires. Since release 1.0.1 the views set each arc from flat timing
at the ports' specified boundary, and on release 1.1 every group agrees
within 0.2 ps. Time
the top flat with the block's SPEF before sign-off, where its neighbours'
clocks or its port drivers and loads differ from that boundary (see the
known limitations).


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

``clk`` drives two root buffers beside the south pin, one for the register
tree and one for the branch of the 32 register macro clock gates. The pin
loads the SoC's clock by 6.9 fF (Liberty view at SS). The figures below are
those of ``make clock-report`` in ``make signoff`` of release 1.1 (run
``build/signoff/release`` on a clean clone of commit b808c3a).

.. list-table:: Clock arrival at the registers, from ``clk``
   :header-rows: 1

   * - Corner
     - Mean insertion delay
     - Spread of all registers
     - Port registers against the mean
     - Macro clock pins ahead of the mean
   * - SS
     - 353.3 ps
     - 16.4 ps
     - -8.7 to +6.4 ps
     - 160.1 ps
   * - FF
     - 220.8 ps
     - 13.7 ps
     - -7.5 to +4.9 ps
     - 85.8 ps

The Liberty views carry the insertion delay in their arcs. Balance the
neighbours' clocks to the mean insertion delay, since the port budgets count
from there.


Scan
----

``scan_en`` must be held low in mode ``func``. The reset and port behaviour
of "Leeward-VIU interface" holds only then. In mode ``shift`` ``scan_en`` is
high, and every scan flop shifts. The outputs then toggle whatever ``rst_n``
holds, including ``bnd_ready``, ``ld_ready`` and ``st_valid``, so the
neighbours must be in test mode or ignore the block's ports during shift.

The block has sixteen chains from ``scan_in`` to ``scan_out``, of 1,034 and
1,035 flops (16,553 scan flops in all). The chain cells have only an
inverting output, so a chain of odd length inverts its data: the nine chains
of 1,035 flops invert and the seven of 1,034 do not. The scan description in
the hand-off folder gives each chain's ports, length, flop order and
polarity.

Shift runs on ``clk`` at 10 ns (``shift_clk``). The SDC of mode ``shift``
takes ``scan_en`` at 300 ps outside the block and ``scan_in`` and
``scan_out`` at 410 ps, against the 10 ns period. ``scan_en`` must settle
before the first shift edge and stay high for the whole load and unload. In
capture, drop ``scan_en`` and pulse the core clock, with ``rst_n`` high.


Reset
-----

``rst_n`` is active low. Its assertion is asynchronous, and its release may
also be asynchronous to ``clk``, because the block synchronizes it in two
stages.

When ``rst_n`` falls, ``bnd_ready``, ``ld_ready`` and ``st_valid`` fall
asynchronously, within 467.4 ps at SS (``make reset-delay`` on run
``build/signoff/release`` of release 1.1, which also checks each output
against the bound of one period less its output budget). No beat, load or
store completes at an edge of ``clk`` that comes at least that long, plus the
neighbour's input setup time, after the fall. No logic in the block can stop a
transfer at an edge closer to the fall. A neighbour that keeps running through
a reset of the block alone must therefore get the fall of ``rst_n`` from the
SoC's reset controller at least that long before an edge of ``clk``, or be
reset with the block. A beat or load that the block took before reset, and a
store that had not yet left, are lost. The block stays in reset until the
second rising edge of ``clk`` after ``rst_n`` rises. ``clk`` need not run
while ``rst_n`` is low, but the store and status outputs then keep their
earlier values until its first rising edge, and it must run for the block to
leave reset. In the first cycle after reset ``bnd_ready`` and ``ld_ready`` are
high. Vector register contents survive reset, except for a register whose
write was in flight. The full list of reset values is in section "Reset" of
the interface.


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


Known limitations
-----------------

* The register macro has a typical-only timing view. Timing through the
  macros is derated by 10% at every corner, and the paths through them, in
  the block and in its Liberty views, are estimates.
* Each macro is taken at 1.2 mW in the power and drop analysis, since its
  view has no power data. Power and IR drop are estimates.
* The sign-off DRC deck ran on 266 of the die's 320 windows, over the
  default draw of the sign-off run and 14 further draws, with no marker in a
  judged rule. The other 54 windows were not checked on this layout.
* The Liberty views carry the block's derates. Do not derate the block's
  instance again at the top level.
* The arcs of the Liberty views take the credit of the clock path that each
  port's register shares with the register from which the port budgets
  count, as flat timing of the block does. On release 1.0.1's layout that
  credit reached 35.1 ps at SS and 26.8 ps at FF. It was not measured on
  this layout. That credit holds where the neighbours' clocks
  are balanced to that register's arrival as the budgets assume. A top
  level whose neighbours are clocked so that none of the block's tree is
  common to a launch and its capture should take that credit back, or time
  the block flat with its SPEF.
* The views give flat timing's slack at the ports' specified boundary: BUFx4
  drivers, 3 fF loads. Away from it, what an arc adds for slew and load is
  the model writer's table, derated on the clock-to-output arcs.
* Equivalence of the routed netlist with the RTL is proved with ``scan_en``
  low and from the reset (``rst_n`` low for three cycles). The copies of the
  split clock gates may power up unlike the RTL's one gate, so states before
  the first reset are not compared; the placed netlist, before the split, is
  proved for every power-up state. The chains are checked by the scan shift
  test on the routed netlist.

The outline is fixed at 157.032 x 195.210 um (core 152.712 x 190.890 um), as
"Leeward-VIU implementation plan" derives it in section "Core". Since the
RTL freeze, the RTL has changed only by the macro clock gates and the pair
hold register's reload of release 1.1, and the ports stay as they were.
