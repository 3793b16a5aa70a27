Leeward-VIU design review
=========================

The plan was reviewed before any design work, against the requirements
alone. Each finding below has a failing case, and the plan was changed before
the RTL was written. The last column names the bench run, directed test or
flow run that shows the fix holds. Bench runs are named by their ``+test``
value in the testbench.

A second review of the plan, after the first whole sign-off run, gave R18 to
R23. Each was first tested on the RTL as it then stood. R18, R19 and R21
failed there and were fixed in the RTL and the interface. R22 and R23
passed, because the interface and the RTL already settled them, and the
interface now states the rule in full. R20 passed for second reads withheld
up to five cycles. With six or more, a load of ``vs1`` could retire unseen
before the issue cycle, and the RTL and the interface were fixed for it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ``ld_valid`` rose in cycle 10, the checker reserved a slot and raised
       ``ld_ready`` four cycles later, and the first reader issued in cycle
       17. The figure counted from the transfer and read 2.
     - serious
     - ``ld_ready`` is high while a buffer entry is free, readers take a
       buffered load by forwarding from T+1, and the latency counts from the
       first cycle of ``ld_valid``.
     - ``loads`` (idle) and ``workload`` (under full split issue), figure
       ``load_latency_cycles``
   * - R2
     - Back-to-back loads to an even and an odd register: the second grant
       reserved the even parity before its register was known and met a hart 1
       write on the odd port.
     - serious
     - The write slot is reserved in T+1, after capture. Two buffer entries
       give bursts of two and two loads in seven cycles.
     - ``loads`` (pairs of equal and opposite parity under full issue), and
       the write-port assertion in the bank, which the four-state runs of the
       bench evaluate
   * - R3
     - A half-width add to r8 issued in cycle 14 wrote after a load to r8
       transferred in cycle 15.
     - serious
     - The load writes at the end of T+7, after every lane write issued up to
       T and before every later one.
     - ``loads`` (lane write 0 to 6 cycles before a load, then a read)
   * - R4
     - A two-pass multiply reading r8 issued in the transfer cycle of a load
       to r8, and its second pass read r8 at the load's write edge and got X.
       A same-parity pair hit the same edge on its second read.
     - serious
     - Multiply sources are read once and held for every pass. Forwarding
       covers every read of a buffered load.
     - ``multiply``
   * - R5
     - A hart 0 packet disabling hart 1 waited behind a stalled add, ran after
       a later hart 1 packet that enabled hart 1, and disabled it again.
     - serious
     - Enables take effect in link order as the beat enters the queues.
       Format, rounding and saturation take effect at issue.
     - ``config``
   * - R6
     - ``rst_n`` fell 100 ps into a cycle with every ready and valid high, and
       a beat and a load were taken and lost while a store left.
     - serious
     - ``bnd_ready``, ``ld_ready`` and ``st_valid`` are gated after their
       registers by the synchronizer output, which asserts at once. They fall
       within 467.4 ps at SS, so the stop holds at an edge at least that long,
       plus the neighbour's input setup time, after the fall.
     - ``reset``
   * - R7
     - Flops behind functional clock gates saw no edge during reset, and the
       first multiply-accumulate after reset added to X.
     - serious
     - Every functional clock gate enable is ORed with the synchronized
       reset.
     - ``reset`` (a multiply-accumulate as the first bundle after reset),
       and the four-state reset check
   * - R8
     - A first count of 92,000 cells would move ``MUL_LANES`` to 8 as the
       nearer size and halve the multiply-accumulate rate.
     - serious
     - ``MUL_LANES`` is 16 or 32, whichever is nearer 85,000 cells, and 8 only
       above what sign-off can run in one level.
     - first synthesis count and choice, in the run records
   * - R9
     - The load passed a port, a transport and a write register and met a
       bundle issued one cycle after the withheld one.
     - serious
     - The buffer entry loads the write register for the slot reserved in
       T+1, and the stage count is stated in the load cycle table.
     - ``loads`` (cycle table) and the write-port assertion
   * - R10
     - A bench that timed ``st_valid`` from ``sts_issue`` without its delay
       would pass a six-cycle store path.
     - minor
     - ``st_valid`` is high exactly five cycles after issue, measured from
       ``sts_issue`` less one cycle.
     - ``stores``, figure ``store_latency_cycles``
   * - R11
     - In 64x8 the span that pairs the halves is 32 elements, and in 16x32 a
       span of 16 points past the last element.
     - minor
     - Spans are given in bytes, powers of two from the element size to 32,
       and 32 only at full width. Any other span sets ``sts_error``.
     - ``spans``
   * - R12
     - The kit model has one address, no mask, ORs writes into the old word
       and gives no X on a collision.
     - minor
     - The project keeps its own two-port masked model with X on a same-edge
       read and write of one word.
     - the macro model unit test
   * - R13
     - SDFH has only QN, so a chain inverts when its length is odd.
     - minor
     - The scan shift test takes each chain's polarity from the netlist.
     - the scan shift simulation, with each chain's polarity traced in the
       netlist
   * - R14
     - With ``scan_en`` high, outputs and macro write enables toggle while
       ``rst_n`` is low.
     - minor
     - The reset statements hold in mode ``func``.
     - none beyond the documents
   * - R15
     - A 60 ps macro clock lead built at SS is about 33 ps at FF.
     - minor
     - The lead is set at FF, at least 60 ps, and hold repair covers the rest.
     - the clock report of the macro lead at FF, and hold at FF in
       sign-off
   * - R16
     - Link pins at the north edge centre fall on macros.
     - minor
     - Link and status pins sit over the two middle channel mouths, and the
       south pins the same way.
     - floorplan check
   * - R17
     - At exactly 62% the core is 140.3 by 175.3 um and a netlist 3% smaller
       leaves no room for 18 um channels.
     - minor
     - The channel width is W/4 - 16.72 um from the frozen outline.
     - floorplan check
   * - R18
     - Hart 0 issued a two-pass ``VMUL`` to v5 in cycle T, and a load to v5
       transferred in T. The reservation moved pass 1 from T+1 to T+2, past
       the load's write in T+7, and v5 ended half load and half product,
       although the load is the later arrival.
     - serious
     - Passes issued after the transfer of a load of their destination
       write nothing, so the load wins in every byte.
     - ``overtake`` (loads of the destination and of another register of
       its parity, two cycles before to three after pass 0, 32x16 and 64x8,
       half and full width)
   * - R19
     - Loads offered in cycles 0, 1 and 2. Two entries that each live seven
       cycles took the third in cycle 7, and its reader issued in cycle 8, a
       load latency of 6 against the bound of 4.
     - serious
     - Seven entries, used in turn, so ``ld_ready`` is high outside reset
       and every load is taken in its first cycle. The channels, the entry
       selects and the outline were sized again for them.
     - ``bursts`` (three, seven and twenty loads in consecutive cycles, each
       read at once), figure ``load_latency_cycles``
   * - R20
     - A same-parity pair reads in two cycles. With one select set in the
       first cycle, a load between the reads gave old data times new, or
       the second read took an entry that had retired.
     - serious
     - Each read takes the entry or the macro by the loads known in its own
       cycle. The first source is taken again from a live entry at issue, and
       while the second read is withheld, each load of ``vs1`` reloads the
       hold register from its entry.
     - ``pairs`` (pairs of one and of two registers against loads from eight
       cycles before to two after the first read) and ``pairloads`` (pairs
       withheld 1 to 14 cycles against a load of ``vs1``, of ``vs2`` or of
       the one register named twice in each cycle up to the issue)
   * - R21
     - Hart 1 held one half-width store while hart 0 sent independent
       full-width bundles every cycle. The full-width rule stalled hart 1 in
       every cycle, for as long as the stream lasted.
     - serious
     - A priority bit decides each conflict between the harts and passes to
       the hart that lost, so a waiting instruction wins the next conflict.
       Hart 0 holds it after reset.
     - ``priority`` (first conflict after reset, a store against a
       full-width stream, two full-width streams), and the bench's check of
       every conflict cycle in all runs
   * - R22
     - ``rst_n`` fell just before an edge while a write to v63 entered WB. A
       reset on the write address registers reached two address bits and not
       the enable, and the macro wrote v15.
     - serious
     - The write address, data and mask registers have no reset, and their
       inputs do not depend on it. Only the write enables reset. The RTL did
       this already.
     - ``make check-write-reset`` on the netlist, which fails on a copy of
       the RTL whose address registers take the reset
   * - R23
     - A beat with a packet disabling hart 1 in slot 0 and an instruction of
       hart 1 in slot 1, or with two packets writing different enables, had
       no outcome in the plan.
     - minor
     - Both slots are checked against the enables before the beat, and hart
       1's packet wins when both write them. The interface stated this
       already.
     - ``enables``
