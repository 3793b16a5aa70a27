Whole sign-off on the final power grid
======================================

The sign-off command ran whole, in modes ``func`` and ``shift`` at every
corner, at eight cores in 70 minutes (run ``build/signoff/full2``, with
``--record``, which wrote ``runs/signoff.csv``). The layout was built from
commit a46f7ff by ``make gds abstracts`` at eight threads. It is the layout
of the M7 pitch of 10.6 um in ``006_power_grid.rst``: the DEF of a
continuous integration run on commit 1332e5d had the same checksum.

.. code-block:: text

   SIGNOFF PASS leeward_viu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, ``func``, SS
     - +34.6 ps, ``u_checker.g_half[0].e1_exec[18]`` to a partial sum
       register of multiplier 6
   * - hold, ``func``, FF
     - +6.4 ps, ``u_operand0.store_data[123]`` to the scan input of a
       predicate register
   * - hold at the ports, FF
     - +7.1 ps at SS and +8.4 ps at TT from ``bnd_data[44]``; output hold
       +50.5 ps at FF
   * - port register skew, ``func``
     - 10.4 ps at SS, 15.5 ps at TT, 18.6 ps at FF (at most 45.5 ps)
   * - clock slew, TT
     - 31.3 ps (at most 60 ps)
   * - slew and capacitance
     - no pin over; worst slew 259.7 ps at SS (at most 320 ps)
   * - static IR drop
     - VDD 2.84% (19.9 mV at ``u_bank2.u_col1.u_ram``), VSS 2.59%
       (18.1 mV at ``u_bank2.u_col3.u_ram``), at most 3%
   * - power, workload at TT
     - 146.3 mW
   * - routing
     - 101,669 signal nets, 0 open, 0 shorts, 0 rule violations, none above
       M7
   * - DRC
     - 258 rules on 61 of the die's 304 windows; 63,631 markers in 14 rules
       that stock blocks break too, which the command does not judge
   * - LVS
     - metal and vias traced to every cell pin; the kit has no device deck,
       and the macros are taken as their LEF pins
   * - equiv, rtl
     - routed netlist equal to the synthesized netlist and to the RTL with
       ``scan_en`` at 0; the 16 scan outputs are not compared
   * - gatesim
     - both netlists pass every bench run from three random starts and from
       all ones
   * - coverage
     - 427 of 427 lines, 260 of 260 branches
   * - mutants
     - 28 of 30 over all modules (one more proved equivalent), 20 of 20 in
       control logic
   * - bench figures
     - 32 lanes and 16 multiply-accumulates a cycle, store latency 5,
       load latency 1
   * - area
     - die 28,089 um2, core 26,651 um2, cells 13,951 um2, 83,892 cells by
       the size check

The two surviving mutants are the bank 0 read enable stuck at 1 and the
inverted clock of the hart 0 accumulator gate of lane 17, both listed in
"Leeward-VIU verification" with the reason why no output of the block shows
them.

Paths through the register macros, the power and the drop rest on the
macro's typical-only timing view and on 1.2 mW a macro, so those figures are
estimates.

Clock tree
----------

``make clock-report`` on the same layout:

.. code-block:: text

   clock_report: ss registers 13895, mean arrival 427.4 ps, spread 19.1 ps
   clock_report: ss macro lead 172.9 ps over the mean pin, 164.1 ps over the latest
   clock_report: ss port registers 1181, from -6.5 to +7.9 ps of the mean
   clock_report: ff registers 13895, mean arrival 225.0 ps, spread 24.6 ps
   clock_report: ff macro lead 88.6 ps over the mean pin, 86.2 ps over the latest
   clock_report: ff port registers 1181, from -4.9 to +15.4 ps of the mean
   clock_report: PASS, lead at ff 86.2 ps against at least 60.0 ps

The lead at SS, 164 ps, is over the plan's estimate of 110 ps. Every path
into and out of the macros still has at least the worst setup slack of
+34.6 ps, since the worst path does not touch a macro.

The flow inserted 6,259 hold buffers, 5,970 of them delay cells: 3,979
after the tree and 2,280 at global route. Global routing ended with an
overflow of 71 tracks on 71 gcell edges, which detailed routing cleared.

Block views
-----------

``make abstracts`` wrote the LEF abstract (150.336 x 186.84 um, 1,199
signal pins and the M9 straps as ``VDD`` and ``VSS``) and the Liberty views
at SS and FF, each in a run with only its corner loaded. Each run checks that
every signal port of the block stands in its view as a pin or a bus. A copy
of the stage that renamed ``ld_valid`` in the view text failed as it should:

.. code-block:: text

   abstract: 1 ports missing from .../leeward_viu_ff.lib: ld_valid
