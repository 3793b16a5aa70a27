Release 1.1
===========

Release 1.1 is commit b808c3a (tag ``v1.1``). Its layout is a new run of the
flow on the outline frozen at release 1.0, from RTL with the pair hold
register's reload and the gated macro clocks. Machine: 15 cores and 47 GB,
eight threads for every run unless a row says otherwise.

Pair reads withheld six cycles or more
--------------------------------------

A same-parity pair reads ``vs1`` in its first cycle and keeps the value in
the hold register of its half. In the issue cycle the slot checker took
``vs1`` again from a load buffer entry only while an entry or the west port
register still matched it. An entry forwards to reads issued up to six
cycles after its load, so a load of ``vs1`` that transferred from the first
cycle to seven cycles before the issue had retired into the macro by the
issue cycle, and operand A kept the value from before the load. A sample
memory that sends six or more loads of one parity back to back while a pair
waits got a wrong result with no error.

In each cycle in which the second read is withheld, a load of ``vs1`` in
the port register or a live entry now reloads the hold register from that
entry (commit bc8754a). The half's operand path carries nothing else in
those cycles, and no bank read is made for the reload.

.. list-table:: Bench run ``pairloads`` (1,428 pairs, withheld 1 to 14 cycles)
   :header-rows: 1

   * - RTL
     - Result
   * - before the reload (10d55ca)
     - fails 360 pairs, exactly the loads of ``vs1`` (or of the one register
       named twice) from the first cycle to seven before the issue with six
       or more cycles withheld; first mismatch ``st_data`` half 0 byte 0 in
       the pair withheld six cycles with its load in the first cycle
   * - with the reload (bc8754a)
     - passes in both simulators; the whole bench 23 of 23 items
   * - copy with the reload removed (review mutant ``pair_hold_stale``)
     - fails at the same cycle; ``make review-mutants`` caught 9 of 9

``make equiv-rtl`` now proves the RTL against release 1.0's (e1645a2) with
the reload patch applied to that copy: equivalent at the 563 outputs in
330 s, so the macro clock gates change nothing else. ``make
equiv-rtl-fault`` (read gate on the write enable) ended not equivalent in
647 s.

Reset assertion through the clear arcs
--------------------------------------

The constraints bound ``rst_n`` to one core period, through the
synchronizer to the gated ``bnd_ready``, ``ld_ready`` and ``st_valid``. The
timer does not pass through a flop's clear arc by default, so neither the
flow nor the sign-off timing saw that bound. Timed with the arcs
(``scripts/reset_output_delay.tcl``) on run ``record`` of the first layout,
``ld_ready`` fell 502.1 ps after ``rst_n``, 3.1 ps past its bound of 499 ps
(909 ps less its 410 ps budget). The flow now enables the clear arcs in
every stage (commit aada588), and the repair meets the bound:

.. list-table:: Fall of each gated output after ``rst_n`` falls, at SS (``make reset-delay``)
   :header-rows: 1

   * - Output
     - First layout, run ``record``
     - Release 1.1, run ``release``
     - Bound
   * - ``bnd_ready``
     - 513.9 ps
     - 467.4 ps
     - 549 ps
   * - ``ld_ready``
     - 502.1 ps
     - 397.5 ps
     - 499 ps
   * - ``st_valid[0]``
     - 472.9 ps
     - 409.5 ps
     - 499 ps
   * - ``st_valid[1]``
     - 485.1 ps
     - 380.0 ps
     - 499 ps

D = 467.4 ps is the figure that the interface and the integration notes give.
``make reset-delay-fault`` cuts the bound to 400 ps and sees every output
miss it, and the script stopped on the earlier layout's extraction (3,240 of
105,115 drivers without parasitics).

Hold margin
-----------

On the gated-clock layout of commit 7d5a0ca the flow's own hold at FF was
+1.3 ps and the sign-off run's +0.7 ps, with the repair on extracted wires
aimed just under 0. Its margin is now 1 ps (commit 3e25986).

.. list-table:: Hold at FF and hold delay cells
   :header-rows: 1

   * - Layout
     - Flow
     - Sign-off
     - HB cells
   * - 7d5a0ca, margin just under 0 (run ``trial_h``)
     - +1.3 ps
     - +0.7 ps
     - 473
   * - bc8754a with margin 1 ps (run ``record``)
     - +6.5 ps
     - +6.5 ps
     - 1,334
   * - release 1.1, clear arcs as well (run ``release``)
     - +7.3 ps
     - +7.2 ps
     - 1,825

``make signoff`` on a clean clone
---------------------------------

The figures of ``runs/signoff.csv`` were renewed by ``signoff run ... --only
slack,power,placement,routing,size --record`` on the layout of commit
c4f6bf4's flow (run ``record2``), whose DEF is the release's. A clean clone
of b808c3a beside the locked limits, with an empty build folder, ran ``make
signoff`` (``SIGNOFF_THREADS`` = 8) from 23:43 to 01:13 UTC, 91 minutes, with
two DRC draws beside it at low priority. The flow's stages took 4 minutes
together and the views 3. Run ``build/signoff/release`` ended in SIGNOFF
PASS: 30 checks passed, ``lock`` among them (3 of 3), and ``frozen``,
``antenna``, ``levels`` and ``faults`` were not applicable. Its ``record``
check passed 19 of 19.

.. code-block:: text

   setup_slack_ns       0.025245   (func, SS)
   hold_slack_ns        0.007232   (func, FF); 0.020561 at SS
   power_mw             98.674     (workload, TT; estimate)
   ir_drop              VDD 1.3469 %, VSS 1.4116 %
   port_skew_ns         0.008802   (SS); clock slew 31.8 ps
   die_area_um2         30654.2
   cell_area_um2        15296.0
   wire_length_um       775056
   coverage             424 of 424 lines, 248 of 248 branches
   mutants              28 of 30 (1 proved equivalent), 20 of 20 in control logic
   bench                lanes 32, MACs 16, store latency 5, load latency 1
   constrained          4326 s; drc 2544 s (64 windows); power 1987 s

The two surviving mutants are those of earlier releases (bank 0 read enable
stuck at 1, clock inverted at lane 17's hart 0 accumulator gate), with the
reasons in the verification notes. After the run, the scan shift test passed
16 of 16 chains, ``make check-final`` passed, ``make interface-timing``,
``make reset-delay`` and ``make hold-chains`` passed, the correlation of the
views put every group within 0.2 ps of flat timing, and the read-back of
the hand-off views passed 8 of 8. The manifest names b808c3a with a clean
working tree and run ``release``, confirms that the DEF (9c2c4ca3...) and
the GDS (56f58cc1...) are the ones the run read, and finds the written SDCs
equal to the project's constraints in slack in both modes at SS and FF. The
DEF and GDS equal those of the working tree's build at the same commit. The
port latency table of the run is committed as ``014_port_latency.rst``, as
``scripts/latency_table.py`` wrote it.

.. list-table:: Release 1.0.1 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Power on the workload (TT, estimate)
     - 153.4 mW
     - 98.7 mW
   * - Setup at SS / hold at FF
     - +14.5 / +7.0 ps
     - +25.2 / +7.2 ps
   * - Mean register clock arrival, SS / FF
     - 410.9 / 222.2 ps
     - 353.3 / 220.8 ps
   * - Macro lead over the latest macro pin at FF
     - 69.8 ps
     - 85.8 ps
   * - Clock buffers
     - 1,705
     - 617, with 32 macro clock gates
   * - Hold delay cells
     - 2,957
     - 1,825
   * - Cells after synthesis / routed
     - 90,952 / 102,886
     - 90,587 / 100,985
   * - Cell area
     - 15,535 um2
     - 15,296 um2
   * - Wire length
     - 781,400 um
     - 775,056 um
   * - Static IR drop, VDD / VSS (estimate)
     - 2.37 / 2.49%
     - 1.35 / 1.41%

DRC draws
---------

The sign-off command's DRC deck runs on 64 of the die's 320 windows of
10 um in each run, and ``--seed N`` draws others. On the layout of this
release, ``signoff run signoff/leeward_viu.toml --only drc --seed N -j 3``
ran for seeds 1 to 14 in the working tree at low priority, two to four at a
time,
each into its own ``--out`` (``build/signoff/drc_seedN``), and run
``release`` adds the default draw. ``scripts/drc_windows.py`` counted the
windows:

.. include:: 014_drc_draws.rst

Every draw passed ``drc`` with no marker in a judged rule, and each held the
GDS to the database. About 110,000 markers a draw lie in the 14 rules that
stock blocks break too, which the sign-off command counts apart and does not
judge. The 54 windows that no draw took were not checked on this layout;
the draws came to them ever more slowly (2 to 8 new windows a draw from
seed 8 on). Each seeded run took 26 to 41 minutes.

CI on a clean clone
-------------------

``bash .ci/run`` on a clean clone of ab7023c, with an empty home and only
``PATH`` set, passed all 35 steps in 34 minutes (2,064 s), with two DRC
draws beside it at low priority. The new steps ``reset_delay`` and
``reset_delay_fault`` took 7 and 6 s. The longest steps were the review-case
mutants (1,105 s, nine mutants now), the routing check (989 s), the layout
checks (760 s), the early run (549 s) and the equivalence of the routed
netlist (547 s).

Not run
-------

The restitch of the scan chains after the tree stays off
(``runs/013_power_recovery.rst``). The power by class
(``scripts/power_breakdown.py``) was not made, because that script counts
the macro clock pins as toggling every cycle. The credit of the common clock
path in the Liberty views was not measured on this layout.
