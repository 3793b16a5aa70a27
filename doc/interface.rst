Leeward-VIU interface
=====================

Leeward-VIU has one clock (``clk``) and one reset (``rst_n``). Every port is
sampled or driven on the rising edge of ``clk``. Cycle numbers in this document
count rising edges: an event "in cycle C" is seen by the edge that ends cycle C.
A transfer on a valid/ready pair happens in every cycle in which both are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Function
   * - south
     - ``clk``
     - in
     - 1
     - core clock, 909 ps in mode ``func``, 10 ns in mode ``shift``
   * - south
     - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - south
     - ``scan_en``
     - in
     - 1
     - scan shift enable, low in mode ``func``
   * - south
     - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - south
     - ``scan_out``
     - out
     - 16
     - scan chain outputs, tied low in the RTL and driven by the chains after
       scan insertion
   * - north
     - ``bnd_valid``
     - in
     - 1
     - a bundle beat is offered
   * - north
     - ``bnd_ready``
     - out
     - 1
     - a beat can be taken, from a register
   * - north
     - ``bnd_data``
     - in
     - 96
     - the beat: slot of hart 0 in bits 47:0, slot of hart 1 in bits 95:48
   * - north
     - ``sts_issue``
     - out
     - 2
     - bit h is high for one cycle, one cycle after hart h issues an
       instruction
   * - north
     - ``sts_busy``
     - out
     - 2
     - bit h is high while hart h has work in the link register, its queue or
       the pipeline
   * - north
     - ``sts_hart_en``
     - out
     - 2
     - bit h is the enable of hart h, in link order
   * - north
     - ``sts_error``
     - out
     - 1
     - sticky error, cleared only by reset
   * - west
     - ``ld_valid``
     - in
     - 1
     - a load is offered
   * - west
     - ``ld_ready``
     - out
     - 1
     - a load can be taken, high outside reset, from the reset synchronizer
   * - west
     - ``ld_hart``
     - in
     - 1
     - the hart whose register is loaded
   * - west
     - ``ld_reg``
     - in
     - 6
     - the register that is loaded
   * - west
     - ``ld_data``
     - in
     - 512
     - the load data, bits 255:0 on the south band and 511:256 on the north
       band
   * - east
     - ``st_valid``
     - out
     - 2
     - bit 0 for the low half, bit 1 for the high half
   * - east
     - ``st_addr``
     - out
     - 24
     - store address of the low half in bits 11:0, of the high half in bits
       23:12
   * - east
     - ``st_data``
     - out
     - 512
     - store data, bits 255:0 from the low half and 511:256 from the high half

All outputs but ``scan_out`` come straight from registers, except that
``bnd_ready`` and ``st_valid`` are gated by the synchronized reset after their
registers, and ``ld_ready`` is the synchronized reset itself. ``st_addr`` and ``st_data`` of a half hold their
last value while that half's ``st_valid`` bit is low. They are zero after reset.

Registers and data layout
-------------------------

Each hart has 64 vector registers of 512 bits (``v0`` to ``v63``) and 8
predicate registers of 64 bits (``p0`` to ``p7``). A vector register is split
into a low half (bits 255:0) and a high half (bits 511:256). It is divided into
32 lanes of 16 bits; lane l holds bits 16l+15 to 16l, and lanes 0 to 15 form
the low half. Predicate bit b belongs to byte b of a vector register (bits
8b+7 to 8b).

The hart's format sets the element size:

.. list-table::
   :header-rows: 1

   * - Code
     - Format
     - Element
     - Elements in a register
   * - 0
     - 32x16
     - 16 bits, one lane
     - 32
   * - 1
     - 64x8
     - 8 bits, half a lane
     - 64
   * - 2
     - 16x32
     - 32 bits, lanes 2k and 2k+1
     - 16
   * - 3
     - reserved
     -
     -

Elements are signed two's complement numbers. Element e of size w bytes holds
bytes we to we+w-1.

Vector registers live in sixteen 64x64 two-port macros, four banks of four.
Bank 2h+p holds half h of every register of parity p of both harts, at word
address ``{hart, reg[5:1]}``. Bit 64c+i of a half lies in macro column c of its
bank. Vector register contents are not reset.

Predicate registers are flops. All eight predicate registers of both harts are
all ones after reset.

Bundles and slots
-----------------

A beat carries one 48-bit slot for each hart. A slot is an instruction, a
configuration packet, or empty.

.. list-table:: Slot
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - valid; a slot with valid low is empty
   * - 46
     - kind: 0 instruction, 1 configuration packet
   * - 45:0
     - payload

.. list-table:: Instruction payload
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 45:41
     - ``op``
     - operation code
   * - 40
     - ``full``
     - 1 for full width (512 bits), 0 for the hart's own half
   * - 39:34
     - ``vd``
     - destination vector register; bits 2:0 name the predicate register
       that a compare writes
   * - 33:28
     - ``vs1``
     - first source
   * - 27:22
     - ``vs2``
     - second source
   * - 21:19
     - ``pred``
     - predicate register that masks the write
   * - 18:0
     - ``imm``
     - immediate

.. list-table:: Immediate of arithmetic, logic and shift operations
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - ``span``: 0 none, 1 to 6 for spans of 1, 2, 4, 8, 16 and 32 bytes, 7
       illegal
   * - 3
     - ``shuf_a``: operand A passes through the butterfly shuffle
   * - 4
     - ``shuf_b``: operand B passes through the butterfly shuffle
   * - 5
     - ``clear``: ``VMAC`` starts its accumulators from zero
   * - 10:6
     - ``shift``: shift count, 0 to 31
   * - 18:11
     - ignored

A store takes its address from ``imm[11:0]``; the other bits are ignored.

.. list-table:: Configuration packet payload
   :header-rows: 1

   * - Bits
     - Field
   * - 45:44
     - format code of the sending hart (table above)
   * - 43
     - rounding: 0 truncate toward minus infinity, 1 round half up
   * - 42
     - saturation: 0 wrap, 1 saturate
   * - 41
     - enable write: 1 sets both hart enables from bits 40 and 39
   * - 40
     - enable of hart 0
   * - 39
     - enable of hart 1
   * - 38:0
     - ignored

The slot of hart h configures hart h. After reset both harts are enabled, in
format 32x16, truncating and wrapping.

Operations
----------

``A`` and ``B`` are the elements of ``vs1`` and ``vs2`` after the butterfly
shuffle, and ``s`` is the shift count taken modulo the width named in each row.
Half-width operations work on the hart's own half: hart 0 on the low half and
hart 1 on the high half. Full-width operations work on all 512 bits of the
issuing hart's registers.

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Reads
     - Writes
     - Result per element
   * - 0
     - ``NOP``
     -
     -
     - nothing
   * - 1
     - ``VADD``
     - vs1, vs2
     - vd
     - A + B
   * - 2
     - ``VSUB``
     - vs1, vs2
     - vd
     - A - B
   * - 3
     - ``VAND``
     - vs1, vs2
     - vd
     - A and B
   * - 4
     - ``VOR``
     - vs1, vs2
     - vd
     - A or B
   * - 5
     - ``VXOR``
     - vs1, vs2
     - vd
     - A xor B
   * - 6
     - ``VBFLY``
     - vs1, vs2
     - vd
     - A + B where the span bit of the element's byte offset is 0, B - A
       where it is 1; A + B when ``span`` is 0
   * - 7
     - ``VSRA``
     - vs1
     - vd
     - A shifted right arithmetically by s (s modulo the element width),
       rounded
   * - 8
     - ``VSLL``
     - vs1
     - vd
     - A shifted left by s (s modulo the element width)
   * - 9
     - ``VMUL``
     - vs1, vs2
     - vd
     - product P shifted right by s (s modulo the product width), rounded
   * - 10
     - ``VMAC``
     - vs1, vs2
     - accumulators
     - the accumulator adds P; nothing is written to vd
   * - 11
     - ``VACC``
     - accumulators
     - vd
     - the accumulator shifted right by s, rounded
   * - 12
     - ``VCMPEQ``
     - vs1, vs2
     - p[vd[2:0]]
     - 1 where A = B
   * - 13
     - ``VCMPLT``
     - vs1, vs2
     - p[vd[2:0]]
     - 1 where A < B, signed
   * - 14
     - ``VST``
     - vs1
     - east port
     - the register, unchanged
   * - 15 to 31
     - illegal
     -
     -
     - dropped at entry, ``sts_error`` set

Sum, difference, left shift, product and accumulator results pass through
saturation when the hart's saturation bit is set: a result above the largest
element value becomes the largest value, and one below the smallest becomes the
smallest. Otherwise the low bits of the exact result are kept. Right shifts of
``VSRA``, ``VMUL`` and ``VACC`` are rounded by the hart's rounding bit: with
rounding set and s above 0, 2^(s-1) is added to the exact value before the
shift. A rounded ``VSRA`` result always stays within the element range.

Multiplies
~~~~~~~~~~

The product P of ``VMUL`` and ``VMAC`` is:

.. list-table::
   :header-rows: 1

   * - Format
     - Operands
     - P
     - Product width for s
   * - 32x16
     - the 16-bit elements
     - 32 bits
     - 32
   * - 64x8
     - the 8-bit elements
     - 16 bits
     - 16
   * - 16x32
     - bits 31:16 of each 32-bit element (its upper half, signed)
     - 32 bits
     - 32

Multiplies never pass through the butterfly shuffle, and their ``span``,
``shuf_a`` and ``shuf_b`` fields are ignored.

With ``MUL_LANES`` multipliers, each half has ``MUL_LANES/2`` of them and each
multiplier serves L = 32/``MUL_LANES`` neighbouring lanes. A multiply takes
several passes, one element per multiplier in each pass:

.. list-table::
   :header-rows: 1

   * - Format
     - Passes
     - At ``MUL_LANES`` = 16
   * - 32x16
     - L
     - 2
   * - 64x8
     - 2L
     - 4
   * - 16x32
     - L/2, at least 1
     - 1

Multiplier m of a half serves its lanes Lm to Lm+L-1. In pass p it takes the
p-th element of those lanes, counting from the lowest byte (in 16x32 with L = 1,
element m of the half uses multiplier 2m alone). A pass writes only the bytes of
its own elements (under the predicate), so a ``VMUL`` result is complete once
its last pass has written.

Accumulators
~~~~~~~~~~~~

Each lane holds one 40-bit signed accumulator for each hart. They are zero after
reset. ``VMAC`` adds P, sign-extended to 40 bits, to the accumulator of the
element's lane; in 64x8 both byte elements of a lane add into its accumulator,
and in 16x32 element k uses the accumulator of lane 2k. Sums wrap at 40 bits
whatever the saturation bit, and saturation applies to the element that
``VACC`` writes. A ``VMAC`` or ``VACC`` sees the sums of every earlier
``VMAC`` of its hart, with no wait. With ``clear`` set, the first product of the instruction in each lane replaces
the accumulator instead. Only the lanes of the instruction's width and the
issuing hart's accumulators change, and the predicate does not gate them.

``VACC`` writes each element from its lane's accumulator, shifted right by s
(s modulo 32), rounded and saturated or wrapped to the element size. In 64x8
both bytes of a lane take the value of its accumulator, and in 16x32 element k
takes the value of the accumulator of lane 2k.

Compares
~~~~~~~~

``VCMPEQ`` and ``VCMPLT`` write each element's result to the predicate bits of
all of its bytes, within the instruction's width: a half-width compare of hart h
writes predicate bits 32h to 32h+31 of ``p[vd[2:0]]`` and leaves the others.
Compares are not masked by ``pred``.

Butterfly shuffle
~~~~~~~~~~~~~~~~~

With a span of S bytes, the shuffled operand takes byte b from byte b xor S of
the source register. ``shuf_a`` and ``shuf_b`` choose which operands are
shuffled. The span is legal when it is 0, or a power of two from the element
size to 16 bytes, or 32 bytes in a full-width instruction. An instruction with
an illegal span issues, writes nothing and sets ``sts_error``. The span is
checked for operations 1 to 8, 12 and 13, whatever ``shuf_a`` and ``shuf_b``
hold.

A butterfly of radix 2 on the elements of one register x is ``VBFLY`` with
``vs1`` = ``vs2`` = x and ``shuf_b`` set: element i takes x[i] + x[i+S] and
element i+S takes x[i] - x[i+S].

Write masks
~~~~~~~~~~~

A write to vd changes byte b only where bit b of ``p[pred]`` of the issuing
hart is 1, b lies in the instruction's width, and (for a multiply) b belongs to
an element of the current pass. The predicate is read when the write mask is
formed, in stage E3, so it is ordered like a source.

Configuration packets
---------------------

A configuration packet takes effect in two steps:

1. The enables change when the beat that carries it enters the queues, in link
   order. Both slots of a beat are checked against the enables left by the
   beats before it. A packet is taken whatever its hart's enable.
2. Format, rounding and saturation change when the packet reaches the head of
   its hart's queue, which takes one issue cycle of that hart. Instructions
   issued later by that hart use the new values, and instructions issued
   earlier keep theirs for every pass.

A packet with format code 3 is dropped at entry, sets ``sts_error`` and changes
nothing, enables included. When both slots of one beat write the enables,
the packet of hart 1 wins. An instruction slot for a hart that is disabled when
its beat enters the queues is dropped and sets ``sts_error``. Slots already
queued for a hart still issue after it is disabled.

Link and queues
---------------

A beat that transfers in cycle A is held in the link register in cycle A+1 and
enters the queues at the end of A+1. Its slots can issue from cycle A+2 on.
Each hart has a queue of four entries. An entry leaves its queue at the end
of its issue cycle (a pair's second cycle, a multiply's pass 0, a packet's
issue cycle), so ``q`` in cycle C counts the entry that issues in C.

``bnd_ready`` is registered. With ``q`` the entries of a hart's queue in cycle
C and ``l`` its valid slot in the link register in cycle C (0 or 1),
``bnd_ready`` is high in cycle C+1 when ``q + l + bnd_ready(C)`` is at most 3
for both harts. It is high in the first cycle after reset, and it stays high
while both harts issue a bundle each cycle.

Issue
-----

Each cycle the slot checker issues at most one instruction or configuration
packet from the head of each hart's queue. An instruction issues when all of
these hold:

* Its sources are ready. A vector source written by an earlier instruction of
  the same hart is ready six cycles after that writer issued (after its last
  pass). The predicate named by ``pred`` of an instruction that writes ``vd``
  is ready two cycles after the compare that writes it issued.
* Its halves are free. In split mode hart 0 uses the low half and hart 1 the
  high half. A full-width instruction uses both, and waits until the other hart
  has no pass or second read pending. The width bit counts for every
  instruction, ``NOP`` and ``VACC`` included, and the first cycle of a pair
  counts as a start of the pair's width.
* Its hart holds the priority when the harts conflict. The harts conflict in a
  cycle when both could start an instruction by every other rule here and at
  least one of the two is full-width. Only the hart that holds the priority
  bit then starts, and the bit passes to the other hart at the end of that
  cycle. The bit is at hart 0 after reset and changes only in a conflict, so
  an instruction that loses a conflict wins the next one, and a stream of
  full-width instructions from one hart lets a waiting instruction of the
  other hart start every second cycle.
* Its write port is free. An instruction that writes a vector register of
  parity p does not issue in a cycle that a load has reserved for parity p
  (see Loads).

A configuration packet needs none of these and issues whenever it is at the
head of its queue and its hart has nothing pending.

Same-parity pairs. When ``vs1`` and ``vs2`` have the same parity and the
operation reads both, the one bank read port of that parity reads ``vs1`` in a
first cycle and ``vs2`` in the next. The instruction issues in the second cycle,
which counts as its issue cycle for ``sts_issue``, the write, the store and
every rule here. Both reads return the registers as of the issue cycle. The
first cycle is taken when the issue rules hold except the write port; the
second cycle follows it at once unless a load reservation withholds it.
A full-width pair holds both halves from its first cycle until it issues, so
while a load withholds its second read, no instruction of the other hart
starts, a half-width one included.
Each read takes a load buffer entry or the macro by the loads known in its own
read cycle. A load of ``vs1`` that transfers in any cycle from the first cycle
to the one before the issue cycle replaces the first read's value, however
long the second read waits. A register named as both sources is read twice,
and both operands then hold the same value.

Multiply passes. A multiply of n passes reads its sources once, in its issue
cycle, and holds them in the operand registers. Pass 0 is the issue cycle.
Passes 1 to n-1 take the following cycles of the same hart, and a ``VMUL`` pass
waits where a load has reserved its write parity. A full-width multiply holds
both halves for all its passes.

A ``VMUL`` issued in cycle T or earlier is older than a load of the same hart
and register that transfers in T. Its passes issued after T write nothing to
vd and hold no scoreboard entry, so the register holds the load in every byte.
Those passes still take their cycles and wait where a load has reserved the
parity of vd.

An instruction with an illegal span keeps every issue rule of its operation
(sources, halves, pair, write port), writes nothing, holds no scoreboard entry
and sets ``sts_error`` when it issues.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - S
     - 0
     - issue
   * - RA
     - 1
     - read address and enable at the macro pins, sampled at the end of the
       cycle
   * - RD
     - 2
     - macro read data, parity swap and load forwarding into operands A and B
       and the store data register
   * - E1
     - 3
     - butterfly shuffle, arithmetic and logic, multiplier partial products
   * - E2
     - 4
     - multiplier sum, shifts
   * - E3
     - 5
     - accumulate, rounding, saturation, predicate read and write mask
   * - WB
     - 6
     - write data, mask and address at the macro pins, written at the end of
       the cycle; compares write the predicate register at the end of the cycle

Every vector write lands at the end of cycle S+6 of its issue (or pass) cycle S,
so two instructions issued in different cycles never meet on a write port.
There is no bypass of lane results.

Loads
-----

A load transfers in cycle T when ``ld_valid`` and ``ld_ready`` are both high.

.. list-table:: Load cycle table
   :header-rows: 1

   * - Cycle
     - Action
   * - T
     - ``ld_valid`` and ``ld_ready`` high; the west port register captures
       hart, register and data at the end of the cycle
   * - T+1
     - the slot checker sees the load and reserves the write ports of parity
       ``ld_reg[0]`` in both halves for this cycle's issue slot; reads issued
       from this cycle on take the load; a load buffer entry captures it at
       the end of the cycle
   * - T+2 to T+8
     - the entry, one of seven used in turn, holds the data and forwards it
       in stage RD to reads issued in cycles T+1 to T+6
   * - T+6
     - the write register beside each bank of parity ``ld_reg[0]`` is loaded
       from the entry at the end of the cycle
   * - T+7
     - the macros are written at the end of the cycle
   * - T+8
     - the entry retires at the end of the cycle

A load writes all 512 bits of one register of one hart, with no mask. Every lane
write issued up to cycle T lands before the load, and every one issued after
T+1 lands after it, so the later of the two always wins. An instruction issued
in cycle T or earlier reads the old value, and one issued in T+1 or later reads
the loaded value: from the entry while it lives, then from the macros. Stores
read loads the same way. When two entries hold the same register, the younger
one is read.

``ld_ready`` is high in every cycle outside reset, so a load is taken in the
first cycle of ``ld_valid``, at up to one load in every cycle. It is the
output of the reset synchronizer. Each of the seven entries lives seven
cycles, so an entry is always free when a load transfers. A stream of loads
withholds, in the cycle after each transfer, the lane writes of that load's
parity.

The load latency of the measured figure counts from the first cycle of
``ld_valid`` to the issue of the first instruction that reads the loaded value.
It is 1 when that reader is at the head of its queue and free to issue in T+1,
whatever loads came before.

Stores
------

.. list-table:: Store cycle table
   :header-rows: 1

   * - Cycle
     - Action
   * - S
     - ``VST`` issues
   * - S+1
     - read address at the macro pins; ``sts_issue`` high
   * - S+2
     - read data, or forwarded load data, into the store data register
   * - S+3
     - transport register
   * - S+4
     - east output register
   * - S+5
     - ``st_valid``, ``st_addr`` and ``st_data`` at the east edge

``st_valid`` is high exactly five cycles after the store issues. A half-width
store of hart h drives half h alone. A full-width store drives both halves, with
``imm[11:0]`` as the address of each. In split mode both halves can store in one
cycle, each with its own address. The output memory never refuses a store.

Status
------

``sts_issue[h]`` is high in cycle S+1 for an instruction of hart h that issues
in cycle S, once for each instruction (a pair in its second cycle, a multiply in
its first pass). Configuration packets, later passes and the first cycle of a
pair do not raise it.

``sts_busy[h]`` is high in cycle C+1 when, in cycle C, hart h had a valid slot
in the link register, an entry in its queue, a pass or second read pending, or
an instruction, multiply pass or configuration packet issued in cycles C-6
to C.

``sts_hart_en`` shows the enables as they change when beats enter the queues.

``sts_error`` is set at the end of the cycle in which a slot is dropped at entry
or an illegal span issues, and stays high until reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Load and lane write to one register
     - The later one wins: a lane write issued in cycle T or earlier lands
       before a load transferred in T, and one issued after T+1 lands after
       it. No lane write of that parity issues in T+1.
   * - Load and reader of one register
     - An instruction or store issued in T or earlier reads the old value,
       one issued in T+1 or later the loaded value.
   * - Two loads to one register
     - The later load wins, for the macros and for forwarding.
   * - Load and the destination of a multiply in its passes
     - A ``VMUL`` issued in T or earlier lands its passes of cycles up to T
       before the load, and its later passes write nothing, so the load
       wins in every byte. A ``VMUL`` issued after T+1 lands after the load.
   * - Two harts in one beat
     - Each slot goes to its own queue. Neither waits for the other, except
       for full-width instructions and configuration enables (below).
   * - Configuration enables in one beat
     - Both slots are checked against the enables before the beat. A packet
       in a beat changes the enables for later beats only, so an instruction
       beside a packet that disables its hart is queued and issues. When both
       slots write the enables, the packet of hart 1 wins.
   * - Full width against split, or two full-width instructions
     - The full-width instruction waits for the other hart's pending pass or
       second read, and a half-width instruction waits for the other hart's
       pending full-width second read. When both harts could start, the hart that holds the
       priority bit starts and the other stalls for that cycle (for every pass
       of a multiply). The bit then passes to the other hart.
   * - Load and the first read of a pair
     - Each read takes the entry or the macro by the loads known in its own
       cycle, and both operands hold the registers as of the issue cycle.
   * - Configuration against queued and in-flight instructions
     - Format, rounding and saturation apply to instructions of that hart
       issued after the packet; instructions in flight keep theirs.
   * - Writes of one register by two harts
     - Impossible: each hart has its own registers.
   * - Two stores in one cycle
     - In split mode each half drives its own ``st_valid`` bit and address.

Reset
-----

``rst_n`` falling asserts the synchronized reset at once, without an edge of
``clk``. The synchronized reset gates ``bnd_ready``, ``ld_ready`` and
``st_valid``, so these three outputs fall asynchronously, within D = 467.4 ps
of ``rst_n`` falling (sign-off timing at SS of release 1.1, ``make
reset-delay``). No beat, load or store transfers at an edge that comes at
least D plus the neighbour's input setup time after the fall. At an edge
closer to the fall, the neighbour can sample a ready or valid that is still
high or is changing. Every flop takes its reset value at the first edge that
the fall reaches in time, at the latest at the edge after it. While ``rst_n``
is low and for two edges after it rises, the block is in reset. The first
cycle after reset is the cycle that follows the second rising edge of ``clk``
with ``rst_n`` high, and ``bnd_ready`` and ``ld_ready`` are high in it.

The other outputs come from registers with a synchronous reset. They keep
their earlier values, which are unknown at power-up, until the first rising
edge of ``clk`` after ``rst_n`` falls, and take their reset values at it.

.. list-table::
   :header-rows: 1

   * - Port or state
     - During reset and after it
   * - ``bnd_ready``, ``ld_ready``
     - low within D of ``rst_n`` falling, high in the first cycle after reset
   * - ``st_valid``
     - low within D of ``rst_n`` falling
   * - ``st_addr``, ``st_data``
     - earlier values until the first rising edge of ``clk`` after ``rst_n``
       falls, zero from it
   * - ``sts_issue``, ``sts_busy``, ``sts_error``
     - earlier values until the first rising edge of ``clk`` after ``rst_n``
       falls, zero from it
   * - ``sts_hart_en``
     - earlier values until the first rising edge of ``clk`` after ``rst_n``
       falls, both ones from it
   * - queues, link register, scoreboard, load buffer, pending passes
     - empty; a beat or load taken before reset is lost
   * - configuration
     - format 32x16, truncate, wrap, both harts enabled
   * - predicate registers
     - all ones
   * - accumulators
     - zero
   * - vector registers
     - kept, except that a register whose write was in flight when reset
       arrived, or is written at that first edge, is undefined afterwards

The write address, data and mask registers beside the macros have no reset.
Only their write enables reset, and their data inputs do not depend on the
reset. When the asserting reset reaches these registers at different times
around the first edge, a macro can therefore write only the word whose write
was in flight, and every other register is kept.

These statements hold in mode ``func``, with ``scan_en`` low. With ``scan_en``
high every flop shifts scan data, and outputs toggle whatever ``rst_n`` holds.
