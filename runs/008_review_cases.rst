Seven load buffer entries, issue priority and a refitted M7 mesh
================================================================

A second review of the plan gave six cases (R18 to R23 in "Leeward-VIU design
review"). Each got a directed test, run first on the RTL of commit 0ab673c.
The ``overtake``, ``bursts`` and ``priority`` runs failed there, and the RTL
changed in commit e99031d:

* seven load buffer entries, used in turn, with ``ld_ready`` taken from the
  reset synchronizer, in place of two entries and a count of recent loads
* a priority bit that decides each conflict between the harts and passes to
  the hart that lost, in place of a turn bit that passed on every full-width
  start
* no vector write from a ``VMUL`` pass issued after a load of its destination
  transferred

.. code-block:: text

   overtake, 0ab673c: st_data half 0 byte 2 77, expected c7 (store address 5c2)
   bursts,   0ab673c: ld_ready 0, expected 1; load 2 of hart 0 v12 offered in cycle 785 was taken in cycle 790
   priority, 0ab673c: hart 1 won the first conflict after reset

Synthesis and outline
---------------------

The entries add 2,560 data flops and the seven-way selects of the write
path and of both operands in each half. The core is derived from the
netlist's area, so the outline grew with it:

.. list-table::
   :header-rows: 1

   * - Figure
     - 0ab673c
     - e99031d
   * - cells after synthesis
     - 84,185
     - 90,968
   * - registers
     - 13,895
     - 16,555
   * - cell area after synthesis (um2)
     - 15,387
     - 16,748
   * - core (um)
     - 146.016 x 182.520
     - 152.712 x 190.890
   * - channel width (um)
     - 19.784
     - 21.458
   * - flow's final setup at SS / hold at FF (ps)
     - +27.0 / +7.1
     - +42.3 / +5.6
   * - global route overflow, last round (tracks)
     - 71
     - 72

Detailed routing left no violation. The floorplan check, the clock report
(lead at FF 95.5 ps over the latest macro pin, at least 60 ps), the scan
shift test (16 chains of 1,034 and 1,035 flops) and the equivalence of the
routed netlist with the RTL passed on this layout.

Drop on the wider outline
-------------------------

The whole sign-off run on commit 5545cad (run ``build/signoff/full4``)
passed every check it reached but the drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2424 s
           fail drop/VDD: 3.3387 % (at most 3), 23.4 mV at u_bank1.u_col3.u_ram (150.692, 16.08)

VSS read 2.91%. The fault is the one that ``006_power_grid.rst`` found on the
first outline. The M7 mesh kept its pitch of 10.6 um, and on a core 6.7 um
wider the last VDD strap fell at x = 146.26 um, 0.25 um west of the east
macros (146.512 to 154.872 um). Their VDD current reached them along the M6
straps alone, and the east macro column lies farthest from a VDD bump, since
the corner bumps there are VSS.

The grid now fits the M7 pitch to the core: the pitch nearest the planned
one, in steps of 0.02 um, at which a strap of each net lies at least 1 um
inside the macros at both ends of each row. From the planned 10.6 um that
gave 10.7 um. The drop fell only to 3.01%, still at the east corner macros.
The cells around them read about 1.9%, so the last 1.1% lay between the M8
straps and the macro's pins, where one M7 strap of each net crossed each
macro. With the planned pitch halved to 5.3 um (which fits as it stands),
each macro has two or three M7 straps of each net. The feed points on M8 and
M9 did not change.

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - Flow's setup at SS / hold at FF (ps)
     - Overflow (tracks)
     - Power (mW)
     - VDD drop
     - VSS drop
     - Run
   * - 10.6 um
     - +42.3 / +5.6
     - 72
     - 152.5
     - 3.34%
     - 2.91%
     - ``build/signoff/full4``
   * - 10.7 um, fitted (commit 25637b7)
     - +34.7 / +8.0
     - 52
     - 152.5
     - 3.01%
     - 2.93%
     - ``build/signoff/ir_m7``
   * - 5.3 um (commit 56722e9)
     - +10.4 / +5.3
     - 29
     - 151.3
     - 2.35%
     - 2.47%
     - ``build/signoff/ir_m7b``

The denser mesh takes a tenth of the M7 tracks and cost 24 ps of setup in the
flow's final timing. The drop figures rest on 1.2 mW a macro and on the
macro's typical-only view, so they are estimates.

Whole sign-off
--------------

The layout of commit 56722e9 was rebuilt from the power grid on by ``make
gds`` at eight threads, twice, with the same DEF checksum. The whole sign-off
run on it took 73 minutes at eight cores (run ``build/signoff/full5``, with
``--record``, which wrote ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS leeward_viu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, ``func``, SS
     - +19.8 ps, ``u_checker.g_half[1].e1_exec[6]`` to a sign register of
       lane 19 in E2
   * - hold, ``func``, FF
     - +6.0 ps, ``bnd_data[79]`` to the link register
   * - port register skew, ``func``
     - 18.1 ps at SS, 16.7 ps at TT, 15.6 ps at FF (at most 45.5 ps)
   * - clock slew, TT
     - 25.8 ps (at most 60 ps)
   * - static IR drop
     - VDD 2.35% (16.5 mV at ``u_bank1.u_col3.u_ram``), VSS 2.47%
       (17.3 mV at ``u_bank2.u_col0.u_ram``), at most 3%
   * - power, workload at TT
     - 151.3 mW
   * - routing
     - 112,282 signal nets, 0 open, 0 shorts, 0 rule violations, none above
       M7
   * - DRC
     - 258 rules on 64 of the die's 320 windows; 108,315 markers in 14 rules
       that stock blocks break too, which the command does not judge
   * - coverage
     - 424 of 424 lines, 248 of 248 branches
   * - mutants
     - 28 of 30 over all modules (one more proved equivalent), 20 of 20 in
       control logic, with the two survivors of earlier draws
   * - bench figures
     - 32 lanes and 16 multiply-accumulates a cycle, store latency 5, load
       latency 1
   * - size
     - 90,656 cells by the size check, 108,242 in the routed layout, SLVT
       8.1%

``make clock-report`` on the same layout gave a macro clock lead of 106.2 ps
at FF (at least 60 ps) and 208.1 ps at SS over the latest macro pin. The
flow inserted 8,775 hold buffers, 6,502 after the tree and 2,273 at global
route. The scan shift test (21 items) and the equivalence of the routed
netlist with the RTL passed on it. The planted equivalence fault was found
only with the reset named, as section "Equivalence" of the tools notes
explains.

Paths through the register macros, the power and the drop rest on the
macro's typical-only view and on 1.2 mW a macro, so those figures are
estimates.
