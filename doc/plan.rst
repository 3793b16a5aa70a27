Leeward-VIU implementation plan
===============================

Leeward-VIU is the issue and vector execution cluster of a 512-bit baseband
DSP. The 5G modem SoC carries eight of these clusters. Each one sits in a row
between the input sample memory to its west and the output memory to its east,
with the PE sequencer to its north. The sequencer sends decoded two-slot
bundles for two harts over a 96-bit valid/ready link. The cluster holds 64
vector registers for each hart, executes on 32 lanes of 16 bits split into two
256-bit halves, takes full-width loads from the west and sends stores to the
east.

The block is one flat level (``leeward_viu``) on ASAP7. It runs at 1.1 GHz at
the SS corner (0.63 V, 100 C), and hold is also checked at FF. It issues one
full-width bundle or two half-width bundles per cycle, and it performs 16
multiply-accumulates per cycle at the planned size. In split mode hart 0
issues on the low half and hart 1 on the high half in the same cycle. A
full-width instruction takes both halves.

Everything that can be observed at the ports and in the registers is
specified in "Leeward-VIU interface". This plan gives the reasons for those
rules and describes the physical design. When you need an exact rule, cycle or
encoding, use the section of the interface named here.

The datapath follows the wide SIMD processing element described in "From SODA
to Scotch: The Evolution of a Baseband". That element has 512 bits as 32 lanes
of 16 bits, fixed point in 8, 16 and 32 bits, and SIMD predication (section
3.1 and the comparison table in Figure 1). Its one-stage shuffle in front of
the ALU performs the pair-wise butterfly (section 3.3.2 and Figure 6).
"Analyzing the Scalability of SIMD for Next-Generation SDR" uses the same
512-bit, 32-lane element (section 3) and takes a 1024-point FFT with a
butterfly shuffle between its radix-2 stages as the main modulation kernel
(section 2.1). Its Table 1 (section 4) shows that loads, stores and shuffles
outnumber arithmetic in the FFT, which is why the shuffle is fused into the
execute stage and both memory ports are a full 512 bits wide. A symbol of 1024
complex samples with 16-bit real and imaginary parts is 32,768 bits, which
fills the 64 registers of one hart.


Technology change
-----------------

The original design kept the registers of each half in a 128x64 two-port
macro, with two read copies per half so that both source operands could be
read in one cycle. The current memory release withdraws that macro. The
registers now live in sixteen ``fakeregfile_64x64`` two-port macros with bit
write masks, in four banks. A bank holds one register parity of one half, four
macros wide, and there are no copies. The bank layout and word address are
given in section "Registers and data layout" of the interface.

Banking by parity gives each half two read ports, one per parity, without
copies, which would have doubled the macro count and the write power. The cost
falls only on an instruction whose two sources have the same parity, which
loses one issue cycle of its hart. You avoid it by register allocation. The
harts never meet on a bank in split mode, because each one uses only the banks
of its own half. Because the macro write masks carry the predicate, a
predicated write needs no read-modify-write.

The flow's setup step copies the kit for each run and deletes every view of
the withdrawn 128x64 macro from that copy, then fails if any view still names
it. A netlist or script that refers to the withdrawn macro therefore fails
when it is read. The kit's Verilog model of ``fakeregfile_64x64`` has one
address and no mask. The testbench therefore uses the project's own
two-port masked model, which returns X when one word is read and written at
the same edge, as the array gives no defined value there.


Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - link
     - ``viu_link``
     - input register for one beat at the north edge, ``bnd_ready``
   * - bundle queues
     - ``viu_bundle_queue`` (2)
     - four entries per hart
   * - slot checker
     - ``viu_slot_checker``
     - issue decision, scoreboard, write-port reservations, load write
       slots and forwarding selects, configuration and hart enables, status
   * - predicate files
     - ``viu_pred_file`` (2)
     - 8 x 64 bits per hart in flops, one bit per byte of a register
   * - register banks
     - ``viu_bank`` (4), each with four ``viu_rf_macro``
     - one bank per half and parity, with its read address, write data and
       write mask registers
   * - operand path
     - ``viu_operand`` (2)
     - parity swap, second-read hold register, load forwarding select and
       operand registers A and B of one half
   * - execute section
     - ``viu_exec``
     - groups the butterfly, the lanes and the multiplier array
   * - butterfly shuffle
     - ``viu_butterfly``
     - one stage on both operands, spans of 1 to 32 bytes
   * - lanes
     - ``viu_lane`` (32)
     - adder, logic and shifter, rounding, saturation, one 40-bit accumulator
       per hart
   * - multipliers
     - ``viu_mul_array`` with ``viu_mul16`` (``MUL_LANES``)
     - signed 16x16 multipliers in two stages, half of them in each half
   * - load port
     - ``viu_load_port``
     - west port register, seven load buffer entries
   * - store port
     - ``viu_store_port``
     - store data, transport and east output registers
   * - clock gate
     - ``viu_clock_gate``
     - wrapper of the ASAP7 ICG cell
   * - reset synchronizer
     - ``viu_reset_sync``
     - two-stage synchronizer of ``rst_n``
   * - macro wrapper
     - ``viu_rf_macro``
     - one ``fakeregfile_64x64`` with both clocks tied to ``clk``

The macros, clock gates and synchronizer are reached only through their
wrappers, and a change of memory release or cell touches one file each.


Pipeline
--------

An instruction is decided and issued in stage S and writes its result at the
end of cycle S+6, whatever its operation. The stage table is in section
"Pipeline" of the interface.

The stages follow the floorplan. The checker sits in the control strip in the
middle of the core, and the banks sit at its north and south edges, well over
100 um of wire away. RA therefore registers the read address and enable beside
each bank, and those registers drive the macro pins for a whole cycle. RD
holds the macro access, the parity swap and the load forwarding select. E1
holds the butterfly, the adder and the first multiplier stage, and E2 the
second multiplier stage and the shifts. E3 accumulates, rounds, saturates and
forms the write mask. WB registers the write data, mask and address beside the
macro pins for the same reason as RA.

Writes land at S+6 for every operation because the multiply needs E1 and E2
and the accumulate needs E3, and one fixed write latency lets each bank manage
with one write port. Two instructions issued in different cycles write in
different cycles. The only writer that can meet a lane write is a load, and
the checker settles that at issue (see the load rules below).

There is no bypass of lane results. A bypass would add 512-bit result
multiplexers to RD beside the macros, where the parity swap and the load
forwarding select already sit. A dependent instruction therefore waits six
cycles, and you hide that latency with independent work or with the other
hart.


Issue and the slot checker
--------------------------

The slot checker decides in one cycle, back to back, which queue heads issue.
Because the decision fans out to all lanes, its own load is kept small. It
drives the issue registers, the scoreboard and the queue heads. The copies
that reach the banks and lanes are registered in RA and travel down the
pipeline with the bundle. The rules below are outlined with their reasons.
The exact rules are in sections "Issue", "Loads" and "Where requests meet" of
the interface.

Width
   A half-width instruction uses only its hart's half. A full-width
   instruction uses all four banks. It waits until the other hart has no
   pass or second read pending, then issues, and the other hart stalls for
   that cycle. When both harts could start and one of them is full-width, a
   priority bit decides, and it passes to the losing hart. Without it, a
   stream of full-width bundles from one hart would hold back a half-width
   bundle of the other for as long as the stream lasts, and a sequencer that
   waits for the other hart to go idle would wait forever.

Same-parity pairs
   Two sources of one parity need two reads of one bank read port. The first
   read goes into the second-read hold register of ``viu_operand``, and the
   instruction issues in the second cycle. Everything downstream, the write
   slot and ``sts_issue`` included, then sees one issue cycle, and the
   pipeline needs no second timing case.

Multiply passes
   Each half has ``MUL_LANES/2`` multipliers for its 16 lanes, and a 16-bit
   multiply takes ``32/MUL_LANES`` passes. The sources are read once and held
   in the operand registers for all passes, because a later read of the same
   word could meet a load's write edge and return X. Each pass takes an issue
   cycle of its hart and writes six cycles later under a mask limited to its
   own elements. The passes therefore need no extra write port. The pass
   counts of each format are in section "Multiplies" of the interface.
   A load of the destination that transfers in the cycle of a pass, or
   between passes, is younger than the multiply and must win. The reservation
   withholds the next pass, which would land after the load, so every pass
   after the transfer writes nothing. Without that, the register would end up
   part load and part product.

Scoreboard
   Each hart has a scoreboard of its vector and predicate registers. Without
   a bypass, a source is ready only when its writer's write edge lies before
   the reader's read edge. A read and a write of one macro word at the same
   edge return X, and the scoreboard must not let them meet. A predicate is
   read late, in E3, and is ready sooner after the compare that writes it
   than a vector source is after its writer.

Write-port reservation for loads
   A load writes one register in both halves and needs the write port of its
   parity in both. Its register is known only after the west port register
   has captured it, in the cycle after the transfer. In that cycle the checker
   withholds the issue of any instruction, of either hart, that would write
   that parity, which frees the write slot six cycles later for the load.

Load write slots and forwarding
   Each load moves into one of seven buffer entries, used in turn, whose
   64-bit slices sit in the column channels beside the banks. The entry loads
   the write register for the freed slot and forwards its data in RD to each
   read issued from the cycle after the transfer until the load is in the
   macros. The loaded value is therefore readable one cycle after it
   arrives, and each lane write is ordered before or after the load by its
   issue cycle. An entry lives seven cycles, so seven entries take a load in
   every cycle and ``ld_ready`` is high whenever the block is out of reset.
   With two entries, the third load of a burst waited until cycle 7 and its
   reader issued six cycles after the load first arrived, against the bound
   of four. A load that arrives while an older load of the same register is
   buffered takes over the forwarding, so at most one entry matches a source
   and the select is one-hot.

Pair reads and loads
   A pair reads its sources in two cycles, and a load can arrive between
   them. Each read therefore takes the entry or the macro by the loads known
   in its own cycle, and the first read's value waits in the hold register of
   its half. In each cycle in which the second read is withheld, a load of
   ``vs1`` in the port register or a live entry reloads the hold register
   from that entry. The half's operand path is idle in those cycles. In the
   issue cycle the first source comes from a live entry of ``vs1`` if there
   is one, else from the hold register. Both operands then hold the
   registers as of the issue cycle.

Configuration
   Hart enables change in link order as a beat enters the queues. A disable
   that waited in a queue behind a stalled instruction could otherwise run
   after a later enable of the same hart and undo it. Format, rounding and
   saturation change at issue, in order with the hart's own instructions, and
   travel down the pipeline with each bundle. A multiply keeps its settings
   for all of its passes.

Stores
   A store reads one register like any other source, load forwarding
   included. Its data passes through the store data register in RD, one
   transport register and the east output register. The transport register
   is needed because the western banks lie a whole core width from the east
   edge. No further stage may be added, because the five-cycle store latency
   is the specification's bound. The cycle table is in section "Stores" of
   the interface.


Lane formats, rounding and saturation
-------------------------------------

Each hart selects 64x8, 32x16 or 16x32, the 8, 16 and 32-bit fixed-point
formats of the Ardbeg element in "From SODA to Scotch: The Evolution of a
Baseband" (section 3.1). A lane is one 16-bit adder whose carry is cut at the
byte boundary in 64x8 and chained to its neighbour in 16x32, which is cheaper
than separate adders per format. The 16x16 multipliers serve all formats. In
16x32 a multiply uses the signed upper half of each element, which needs one
multiplier per element and no wider array.

Truncation toward minus infinity is the plain arithmetic shift, and round
half up adds one constant before it. Saturation clamps each sum,
difference, left shift, product and accumulator result in E3, in one place per
lane, and E1 carries only the butterfly and a plain add. The 40-bit
accumulator has 8 guard bits above the 32-bit product, enough for at least 256
full-scale products before it can wrap. The encodings and results are in
sections "Registers and data layout", "Operations" and "Accumulators" of the
interface.


Predication
-----------

Each hart has eight 64-bit predicate registers with one bit per byte, held in
flops in ``viu_pred_file``. Each bit drives eight bits of the macro write mask.
"From SODA to Scotch: The Evolution of a Baseband" (section 4.2) compares
predicates kept in the SIMD register file with a dedicated predicate file.
Here the file is dedicated and small, and it is read in E3 rather than at
issue. A compare writes its predicate in WB, and a dependent masked write
waits only two cycles. Compares write the predicate bits of the bytes of each
element and are not masked. The rules are in sections "Write masks" and
"Compares" of the interface.


Butterfly spans
---------------

``viu_butterfly`` sits in E1 in front of the lanes and lets either operand
take byte b from byte b xor S of its register. That gives the pair-wise
butterfly of "From SODA to Scotch: The Evolution of a Baseband" (section 3.3.2
and Figure 6). A radix-2 FFT stage is then one ``VBFLY`` with no separate
shuffle instruction. The span is given in bytes, which lets one encoding
serve all three formats. It is a power of two from the element size up to 32
bytes. A span of 32 bytes pairs the two halves and is therefore legal only in
a full-width instruction. An illegal span still issues but writes nothing,
which keeps the issue logic free of the span check. The legal spans are in
section "Butterfly shuffle" of the interface.


Configuration packets and hart enables
--------------------------------------

A configuration packet travels in a slot of the link like an instruction. It
sets the sending hart's format, rounding and saturation, and it can set the
enables of both harts. A packet is taken whatever its hart's enable, which
lets a disabled hart be enabled again. An instruction for a disabled hart is
dropped at entry and sets ``sts_error``, which tells the sequencer. After
reset both harts are enabled in 32x16, truncating and wrapping. The encoding
and both steps are in section "Configuration packets" of the interface.


Reset
-----

The block has one clock domain and one reset. ``rst_n`` asserts
asynchronously and is released through ``viu_reset_sync``, a two-stage
synchronizer. Every other flop takes the synchronized reset synchronously,
because no ASAP7 scan flop has an asynchronous reset.

Because the synchronous reset acts only at the next edge, ``bnd_ready``,
``ld_ready`` and ``st_valid`` are gated after their registers by the
synchronizer's output, which asserts at once. They fall within 467.4 ps of
``rst_n`` at SS, so no transfer completes at an edge that comes at least that
long, plus the neighbour's input setup time, after the fall. An edge closer
to the fall cannot be stopped by any logic, and the SoC's reset controller
must keep the fall that far from the edge (section "Reset" of the
integration notes). Every functional clock gate
has its enable ORed with the synchronized reset. Gated flops such as the
accumulators and the predicate files then also see the reset edges. The SRAM
contents are not reset. The reset values and the outcome for a write in
flight are in section "Reset" of the interface. Those statements hold with
``scan_en`` low.


Scan
----

Scan replaces all flops except the two of the reset synchronizer with SDFH
cells. SDFH has only a QN output, so a chain inverts its data when its length
is odd. The scan shift test takes each chain's polarity from the netlist
rather than assuming one.

The sixteen chains are stitched after the first global placement and
balanced to within one flop. The order runs as a serpentine through eight
horizontal bands, two chains to a band, and each band is cut into tiles 10 um
wide. Within a tile the flops of one clock net, the clock itself or one clock
gate's output, follow each other along y. A shift path between two gated
branches of the tree then occurs about once a tile and clock net, and such a
path is the one that needs hold buffers at FF: on the first layout at full
size, stitched by location alone, about half of the 10,800 shift paths
between branches needed them, against one in a hundred of the paths within
a branch (``runs/009_scan_order.rst``). With 16,553 scan flops a chain
holds 1,034 or 1,035, and lengths of both parities occur. ``scan_en`` drives the scan enable
of the flops and the test enable of the clock gates through its own buffer
tree. In mode ``shift`` the clock runs at 100 MHz with ``scan_en`` high, and
one chain load takes about 7.8 us.


Floorplan
---------

The core is a rectangle 1.25 times as tall as it is wide, at 62% starting
utilization. The outline is fixed at RTL freeze from the frozen netlist (see
Sizes and margins).

The low half fills the south band and the high half the north band. A control
strip of about 20 um runs across the middle and contains the queues, the
checker, the predicate files and the configuration. Each band has a row of
eight macros flush with its outer core edge, with the lanes between that row
and the control strip. The full-width joins and the crossing paths of the
butterfly are then short.

A row is four columns, one per 64-bit column c of the half. In each column
the even-parity macro is mirrored, with its pins to the east, and the
odd-parity macro is unmirrored, with its pins to the west. The two face each
other across a channel of W/4 - 16.72 um, where W is the core width. The
channel contains the bank's address, write and swap registers and the
column's slice of the load buffer. Neighbouring columns abut back to back, so
no sliver rows are left between macros. The lanes of column c sit above or
below their channel.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - west
     - load port
     - ``ld_data[255:0]`` in the south band, ``ld_data[511:256]`` in the
       north band
   * - east
     - store port
     - ``st_data`` and each half's ``st_valid`` and ``st_addr`` in that
       half's band
   * - north
     - bundle link and status
     - over the mouths of the two middle channels, registers just inside
   * - south
     - clock, reset and scan
     - over the mouths of the two middle channels

Each 256-bit bus runs along its own band on M6. The north and south pins sit
over the channel mouths because the macro rows cover the rest of those edges.
Signals are routed on M1 to M7. M8 and M9 carry only power.


Clocking
--------

One clock, ``clk``, enters at the south edge and feeds two trees, each with
its own root buffer beside the port: the register tree and the macro branch.
They share only the port's wire.

The 32 macro clock pins (``rclk`` and ``wclk``) each sit behind a clock gate
of their own, ``u_cg_read`` and ``u_cg_write`` in ``viu_rf_macro``. The read
gate takes the RA read enable register and the write gate the WB write enable
register of its column, the registers that also drive ``ren_in`` and
``wen_in``, and ``scan_en`` opens both. The macro's view charges its clock
energy on every edge of each clock pin, whatever the enables say, and with
the enable low a clock edge changes nothing at the macro. A stopped clock
therefore keeps the read data as a clock edge with ``ren_in`` low did. On
the workload the read enables are high in 57% of cycles and the write
enables in 31%, so the gates take about half of the macros' clock energy
away (plan estimate 53 mW).

The macro branch runs from its root to one driver for each quarter's eight
gates. The driver stands amid its gates just inside the macro row, and the
north drivers hang on a repeater 0.6 of the way from the root to them, which
splits the long wire to the far row. The branch's cells are SLVT, and the gates are sized to
ICGx5 for the 25 fF of a macro clock pin. The gates stand in the channel
beside their macro's clock pins. The branch is built by hand in the clock
tree stage and kept out of later repairs.

The macro pins must lead the registers' mean clock arrival by at least 60 ps
at FF, over the latest macro pin. The lead covers most of the macros' input
hold at FF and lengthens the SRAM read stage (see Macro clock lead). The north
macros are the latest: their clock crosses the core from the port, about 190
um, and the branch's wires cost about 20 ps a segment at either corner. Five
trunk buffers (BUFx2, SLVT) after the register tree's root make up the rest
of the lead.
The register tree is otherwise as the tree builder makes it, with its root
where the builder puts it, by the port. The registers on port paths stay at
the mean clock arrival, which is where the port budgets are counted from.

Clock gates sit behind ``viu_clock_gate`` for each lane column and pipeline
group, for each hart's accumulators and for the predicate files. A half whose
hart is idle, and the accumulators outside multiply-accumulate work, then draw
no clock power.

Before the tree is built, every gate with more than 64 registers is copied
into one gate for each group of at most 48 nearby registers, placed at the
group's centre. Such a gate (the load buffer entries, the operand and store
registers, the store port's transport and output stages) otherwise clocks
registers spread over most of the core through a subtree of its own that
shares little with its neighbours. Transfers between two such subtrees then
meet hold by little and draw hold buffers. The copies share the enable and
the test enable, so the function is unchanged.

The clock gates take the clock before the registers from which the
``scan_en`` budget counts, the macro gates by 100 to 250 ps. Their test
enables therefore have nets of their own from the port, one for the macro
gates and one for the others, which the repair buffers. On the registers'
``scan_en`` tree, 7 to 9 buffers deep for 17,000 scan enables, they missed
setup by up to 164 ps.

A second stitch of the scan chains after the tree, by leaf clock net, is
written (``flow/scan_restitch.tcl``) but off: the netlist it leaves is not
equivalent to the RTL, for a cause not yet found. The chains are those of the
stitch after global placement.

Power
-----

The grid has rails on M1 and M2, straps on M5 and M6, and a mesh on M7, M8
and M9. M5 straps run over each macro and drop onto its M4 supply stripes.
M8 and M9 carry only power. Static IR drop must stay within 3% per rail with
each macro taken at 1.2 mW, which is the specification's limit. Pitches in the
table run from one strap to the next of the same net.

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Note
   * - M1, M2
     - 0.018 um
     - every row
     - cell rails
   * - M5
     - 0.12 um
     - 5.4 um, 2.16 um over macros
     - drops onto the rails and the macro pins
   * - M6
     - 0.288 um
     - 5.4 um
     -
   * - M7
     - 0.544 um
     - 5.3 um, fitted to the core
     - widest width the layer allows; M7 also carries signals
   * - M8, M9
     - 2.0 um
     - 6.4 um
     - VDD and VSS alternate 3.2 um apart, with 1.2 um gaps

At TT the block drew 146 mW with two load buffer entries (151 mW with
seven), about 0.21 A a rail, or 5.5 W/mm2 over the
core. The limit is 21 mV, so the grid between the bumps and the cells may
present only about 0.1 ohm on average. The sign-off resistances make M7 to M9
0.4 ohm a square. Straps of 1.6 um at 21.6 um gave each net 5.4 ohm a square
on M8 and on M9, and a pad that lands on one crossing pushes its whole
current through four segments of 5.4 ohm. At 2.0 um on 6.4 um each net has
1.3 ohm a square on both layers. M8 cannot be made wider, because the
technology caps its width at 2.0 um, and the gaps stay above the 1.0 um that
wide wires need.

The analysis feeds each rail at bump pads. You should take the SoC's
flip-chip micro-bump array to pass over the block as in the table, with VDD
and VSS alternating like a checkerboard and the array centred on the core.
A pad connects to every strap of its net that passes wholly under it. Each
pad is therefore one source point at every crossing of its net's M8 and M9
straps inside the pad, and nowhere else. Straps of one net are 6.4 um apart,
so a 16 um pad covers at least two M9 straps of its net wherever the array
falls.

.. list-table:: Feed of the static drop analysis
   :header-rows: 1

   * - Item
     - Value
   * - bump pitch
     - 43.2 um across, 41.6 um up
   * - pad
     - 16 x 16 um
   * - pads on the block
     - 4 columns by 5 rows, 10 VDD and 10 VSS
   * - pad centres
     - x = 13.72, 56.92, 100.12, 143.32 um; y = 14.41, 56.01, 97.61, 139.21,
       180.81 um; VDD where column and row add to an even number
   * - source points
     - 4 a pad, 40 for VDD and 40 for VSS
   * - current
     - about 21 mA a pad

A pitch of 40 to 50 um and pads of about 16 um are those of the micro-bumps
over a logic die, so ten pads a rail is what the block would get inside the
SoC. A feed along every strap would show the drop of an ideal upper grid and
hide the real one. The block is analysed alone, so the bumps just outside it
feed nothing here. The worst drop is expected at the core edges and corners,
up to about 50 um from the nearest pad of the net.

The feed points in the sign-off configuration are written from the power
grid database by ``make power-feed``. The first row of the table below comes
from the whole sign-off run on commit b93bec4. The second comes from the
sign-off command's power and drop checks on a layout with the new M8 and M9
mesh and M7 at 10.8 um (run ``build/signoff/ir_try1``). There VDD missed only
at the two east-column macros, because the last VDD strap on M7 ended west of
them and their current came along the M6 straps. With M7 at 10.6 um a strap
of each net lies over the macros at both ends of each row, and the third row
(run ``build/signoff/ir_try2``, on the grid scripts committed with this
section) meets the limit on both rails. Power was 146.3 mW. The whole
sign-off run on commit a46f7ff (``build/signoff/full2``) measured the same
drop and power on that layout.

The seven load buffer entries widened the core by 6.7 um and raised the power
to 152 mW. At the pitch of 10.6 um the last VDD strap on M7 again fell just
west of the east macros, and VDD read 3.34% there. The grid now fits the M7
pitch to the core, nearest the planned pitch, so that a strap of each net
lies at least 1 um inside the macros at both ends of each row. Fitted from
10.6 um (to 10.7 um) that left 3.01%, because one M7 strap of a net still
carried each macro's current from M8 down to its M6 and M5 straps. At a
planned 5.3 um each macro has two or three M7 straps of each net. The last
three rows come from the sign-off command's power and drop checks on layouts
of the RTL of commit e99031d (runs ``build/signoff/full4``,
``build/signoff/ir_m7`` and ``build/signoff/ir_m7b``).

.. list-table:: Static drop
   :header-rows: 1

   * - Grid and feed
     - VDD
     - VSS
     - Worst spot
   * - 1.6 um M8 and M9 at 21.6 um, two points a rail
     - 53.9% (377 mV)
     - 41.4%
     - macro ``u_bank0.u_col0.u_ram``
   * - 2.0 um M8 and M9 at 6.4 um, M7 at 10.8 um, pads as above
     - 3.74% (26.2 mV)
     - 2.67% (18.7 mV)
     - macro ``u_bank3.u_col3.u_ram`` at (144.0, 170.6) on VDD
   * - 2.0 um M8 and M9 at 6.4 um, M7 at 10.6 um, pads as above
     - 2.84% (19.9 mV)
     - 2.59% (18.1 mV)
     - macro ``u_bank2.u_col1.u_ram`` at (42.8, 170.6) on VDD
   * - seven entries, wider core, M7 at 10.6 um
     - 3.34% (23.4 mV)
     - 2.91%
     - macro ``u_bank1.u_col3.u_ram`` at (150.7, 16.1) on VDD
   * - seven entries, M7 fitted to 10.7 um
     - 3.01%
     - 2.93%
     - macro ``u_bank1.u_col3.u_ram`` on VDD
   * - seven entries, M7 at 5.3 um
     - 2.35% (16.5 mV)
     - 2.47% (17.3 mV)
     - macros ``u_bank1.u_col3.u_ram`` on VDD and ``u_bank2.u_col0.u_ram``
       at (6.3, 179.0) on VSS

These figures take each macro at 1.2 mW and rest on the activity of the
bench's workload, so they are estimates.


Timing budgets
--------------

The core clock period is 909 ps. Setup uncertainty is 27 ps and hold
uncertainty 8 ps. Cells and nets carry a 5% derate. The macros carry 10%,
because their only view is typical. The table takes about 35 ps of setup and
90 ps of clock-to-output for an RVT scan flop at SS, and 50 ps of setup for a
macro input (55 ps derated). Budgets at the ports count from the registers'
mean clock arrival. Rows that rest on the macro view are estimates.

.. list-table:: Budgets at SS
   :header-rows: 1

   * - Path
     - Derivation
     - Left for logic and wire
   * - north inputs to the link register (450 ps outside)
     - 909 - 450 - 27 - 35 = 397 ps, divided by 1.05
     - about 380 ps
   * - ``bnd_ready`` and ``sts_*`` to the north pins (360 ps outside)
     - 909 - 360 - 27 - 90 = 432 ps, divided by 1.05
     - about 410 ps
   * - west inputs to the load port register (410 ps outside)
     - 909 - 410 - 27 - 35 = 437 ps, divided by 1.05
     - about 415 ps
   * - ``ld_ready`` (from the reset synchronizer) and east outputs to
       their pins (410 ps outside)
     - 909 - 410 - 27 - 90 = 382 ps, divided by 1.05
     - about 360 ps
   * - RA and WB, register to macro pins (estimate)
     - 909 - 128 lead - 27 - 50 - 90 = 614 ps, divided by 1.05
     - about 585 ps
   * - RD, macro to operand register (estimate)
     - 218 ps access, 240 ps derated, starting 128 ps early:
       909 - 27 - 35 - 240 + 128 = 735 ps, divided by 1.05
     - about 700 ps, or 580 ps without the lead, less about 40 ps for the
       seven-way entry select ahead of the operand select
   * - E1, operand register to E1 register
     - 909 - 27 - 35 - 90 = 757 ps, divided by 1.05, is 721 ps, less the
       butterfly (about 80 ps) and the crossing wire (about 60 ps)
     - about 580 ps for the add, logic and result select
   * - multiplier, each of two stages
     - 721 ps less about 420 ps of multiplier logic
     - about 300 ps for the pass select and the wire to and from the shared
       multiplier

The 40-bit accumulate then fits in E3 with the rounding and saturation. Hold
is checked at FF with 8 ps of uncertainty. Synthesis and repair may use LVT
cells freely and SLVT cells on at most 35% of instances, which is the
specification's limit.


Sizes and margins
-----------------

Cells
~~~~~

.. list-table:: Estimate at ``MUL_LANES`` = 16
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - link, queues, checker, status
     - 6,000
     - 900
   * - predicate files
     - 3,000
     - 1,050
   * - banks, operand path, write multiplexers
     - 10,000
     - 2,200
   * - butterfly
     - 6,000
     - 0
   * - 32 lanes with ALU
     - 16,000
     - 1,000
   * - 16 multipliers with pipeline
     - 24,000
     - 1,600
   * - 64 accumulators
     - 10,000
     - 2,560
   * - pipeline control, load and store ports, load buffer
     - 12,000
     - 3,200
   * - total
     - about 87,000
     - about 12,500

The flops are counted from the registers of each unit (for example 64
accumulators of 40 bits, and 2 x 8 x 64 predicate bits). The table was drawn
up for two load buffer entries. The seven entries add 2,560 data flops and
the seven-way selects of the write path and of both operands in each half.
Synthesis counted 90,968 cells, 16,555 of them registers, against 84,185 and
13,895 with two entries (area 16,748 against 15,387 um2). At about 0.36 um2
for an SDFH cell and about 0.09 um2 for the average combinational cell, the
cells take about 11,500 um2.

Multiplier lanes
~~~~~~~~~~~~~~~~

The first synthesis counts the cells, and ``MUL_LANES`` is then set to 16 or
32, whichever gives a count nearer 85,000. Going from 16 to 32 multipliers
adds about 24,000 cells, and 32 is chosen only if the count at 16 comes out
below about 73,000. ``MUL_LANES`` goes to 8 only if the count at 16 exceeds
about 110,000, which is what sign-off can run in one level, because 8 would
halve the 16 multiply-accumulates per cycle that the specification requires.
The count and the choice are recorded with the run that made them.

Core
~~~~

The sixteen macros measure 8.36 x 28 um each, 3,745 um2 in all. At 62%
utilization the core is (11,500 + 3,745) / 0.62, about 24,600 um2. At a
height of 1.25 times the width, that gives W of about 140.3 um and a height of
about 175.3 um. Two macro rows (56 um) and the control strip (20 um) leave
about 50 um of lanes in each band. These figures were estimates until the
outline was fixed at RTL freeze.

The RTL was first frozen at commit 0ab673c, with a core of 146.016 x
182.520 um. The seven load buffer entries reopened it. The RTL is now frozen
at commit e99031d, the last change to ``rtl/``. Its netlist with scan flops
fixes the core at 152.712 x 190.890 um (1.25 tall to wide, 61.85%
utilization), inside a die of 157.032 x 195.210 um, which puts the channels
at 152.712 / 4 - 16.72 = 21.458 um. The die is 30,654 um2. These numbers
stand in the floorplan settings, so a change of synthesis moves neither the
outline nor the pins.

The floorplan stage prints the netlist's utilization in the frozen core,
each flop counted at the size of its scan twin, and stops above 63%. The
bound comes from routability. In the layout of commit 416a4a9 the tree, the
port buffers and the repairs took the design from 61.85% to 66.5%, and global
routing ended with 20 overflowed tracks, which the detailed router cleared.
A netlist above 63% would reach about 68% after the same additions, which no
layout of this block has routed. A grown netlist must therefore be seen and
reduced, or the outline reopened with the top level, not re-outlined by the
flow. ``make check-outline-fault`` adds 2,000 unconnected flops to the netlist
and checks that the floorplan stops (64.35%).

Channel width
~~~~~~~~~~~~~

A row is four columns, and each column holds two macros and one channel, so
4 x (2 x 8.36 um + channel) = W, and the channel is W/4 - 16.72 um. At the
estimated width it is about 18.4 um. A fixed channel of 18 um would need W of
at least 138.9 um. A netlist with 3% less cell area gives a core of about
24,030 um2 and W of about 138.7 um, which leaves no room for it. The channel
is therefore derived from the frozen outline.

Wide buses
~~~~~~~~~~

At any cut between two columns of a band, the load bits of the columns to the
east and the store bits of the columns to the west add up to 256 wires. At the
64 nm pitch of M6 that is about 16.4 um of tracks, or 33 um at every other
track, against a band about 78 um tall.

Macro clock lead
~~~~~~~~~~~~~~~~

A macro input needs 50 ps of hold, 55 ps with its derate, plus 8 ps of
uncertainty, 63 ps in all. A register launches at FF about 35 ps after its
clock. Without a lead each of the 2,272 macro input pins (142 per macro)
would need about 30 ps of hold buffering. A lead of at least 60 ps at FF,
together with the clock-to-output, covers it except for registers that clock
early, which hold repair handles. The lead is set at FF because ASAP7 buffer
delays at SS are about 1.9 times those at FF. A lead of 60 ps built at SS
would be only about 32 ps at FF, while a lead of 60 ps at FF is about 110 ps
at SS. These figures rest on the typical-only macro view and are estimates.

The RA, WB and RD rows of the budget table use the lead measured by ``make
clock-report`` on the layout of commit 1f1840f: 69.8 ps at FF and 127.7 ps at
SS over the latest macro clock pin. The layout of commit 416a4a9, before the
large clock gates were split, had 89.9 and 167.4 ps. The macro's setup time
is 50 ps in its view and is not derated, since the derate applies to cell
delays. The table's margins are far from binding. On the sign-off extraction
of that layout (``make interface-timing``), the write pins have at least
+401.7 ps of setup slack at SS (``waddr_in``; ``wdata_in`` +420.5,
``wmask_in`` +419.1 and ``wen_in`` +470.1 ps), the read address and enable
pins +306.8 and +270.3 ps, and the read data into the operand registers
+283.3 ps. With the lead of 167 ps the write path row would still leave about
548 ps.
