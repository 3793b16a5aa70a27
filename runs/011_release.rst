Release 1.0
===========

Release 1.0 is commit e1645a2 (tag ``v1.0``). Its layout is the one signed
by run ``build/signoff/closing`` on commit e1e694c (``010_closure.rst``),
rebuilt from the committed files: the DEF and the block views came out the
same bytes, and every figure of the sign-off run below equals the recorded
one. The GDS did not: the merge of that flow wrote the time of writing into
the GDS's library and structure headers, so each build of the same layout
gives another checksum (0d264f7e... in this record and in the manifest
below; a rebuild of e1645a2 on 2026-12-23 wrote 31aba2b3..., with the same
DEF). From release 1.0.1 the GDS carries no time of writing
(``012_release_1_0_1.rst``).
The commits between e1e694c and e1645a2 add the hand-off views, their
read-back and ``make signoff``, and change how the equivalence of the routed
netlist is claimed (below). They change no RTL, constraint or layout script.

Machine: 15 cores and 47 GB, eight threads for every run.

Equivalence of the routed netlist
---------------------------------

The CI run of the closing layout reached CI's time limit. Its equivalence
step ended with no answer after 1,008 s: the clock tree splits 24 large clock
gates into 264 copies, the routed netlist holds 17,003 registers against the
RTL's 16,767, and the copies' latches may power up in other states than the
one gate of the RTL, which mode replace (every power-up state of the netlist)
does not allow. Its planted fault, the first XOR2x2 of the netlist made an
XNOR2x2, then ran until the time limit.

- The routed netlist is now proved from the reset (``rst_n`` low for three
  cycles): equivalent in 335 s at eight threads.
- The placed netlist, before the split, is still proved for every power-up
  state: equivalent in 42 s at four threads (CI step
  ``equivalence_placed``).
- CI's planted fault now turns the output buffer of ``st_valid[0]`` into an
  inverter; the check found it at that port in 115 s (exit 1). The XOR2x2
  fault was not found on the routed netlist in 3,480 s at six threads, where
  the run was stopped, and was found on the placed netlist at a macro data
  pin in 3,438 s at four threads. These runs were made in the working tree on
  the layout of this release.

``make signoff`` on a clean clone
---------------------------------

A clean clone of e1645a2, with an empty build folder and an empty home,
ran ``make signoff`` (``SIGNOFF_THREADS`` = 8) from 22:03 to 23:22 UTC, 79
minutes, and exited 0. The first 20 minutes ran beside the end of the CI run
below.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - flow to GDS and the block views
     - 3.5 min
     - 6_final.def sha256 c76a0907e516..., 6_final.gds 0d264f7e1fd5...
   * - layout checks and clock report
     - under 1 min
     - SLVT 8.4% of 102,886 cells; macro lead 127.7 ps at SS and 69.8 ps at
       FF over the latest macro pin
   * - scan shift test on the routed netlist
     - 1 min
     - 21 passed, 0 failed, 16 chains of 1,034 and 1,035 flops
   * - whole sign-off run ``build/signoff/release``
     - 64 min
     - SIGNOFF PASS, 29 checks passed, not applicable: lock (the clone has no
       locked limits beside it to compare), frozen, antenna, levels, faults
   * - timing by interface, hold chains, correlation of the views
     - 4 min
     - the interface table of ``010_closure.rst`` (mode ``func``), 2,711
       hold buffers in 1,832 chains, and the correlation table of
       "Leeward-VIU integration notes", all unchanged to 0.1 ps
   * - hand-off views and their read-back
     - 6 min
     - manifest signed by run ``release``; read-back 8 of 8 passed

The longest check of the sign-off run is ``constrained`` (3,844 s), whose
timing audits run in one thread each.

Figures of run ``build/signoff/release``:

.. code-block:: text

   setup_slack_ns       0.014501   (func, SS)
   hold_slack_ns        0.007024   (func, FF)
   setup, mode shift    0.764826   (SS)
   port_skew_ns         0.009179   (SS); clock slew 25.6 ps (TT)
   power_mw             153.44     (workload, TT; estimate, the macros at 1.2 mW each)
   ir drop              VDD 2.37%, VSS 2.49% (at most 3%)
   die_area_um2         30654.2    (goal 30,650 to 30,660)
   cell_area_um2        15535
   wire_length_um       781400, 0 opens, 0 shorts, 0 router violations
   timed_endpoints      89657
   coverage             424 of 424 lines, 248 of 248 branches
   mutants              28 of 30 (93.3%), control 20 of 20
   bench                lanes 32, MACs 16, store latency 5, load latency 1

The ``record`` check found all 19 recorded figures within 2% of
``signoff.csv``, which the closing run wrote. The DRC deck ran on 64 of the
die's 320 windows, as the sign-off command draws them.

Release bars
------------

``signoff run signoff/leeward_viu.toml --release -j 8 --out
build/signoff/release_bars`` ran on the same commit and the same build
folder, from a second clean clone placed where the sign-off command finds the
locked limits, so that ``lock`` is compared. It ran from 23:13 to 00:24 UTC,
71 minutes, and ended in SIGNOFF PASS with the release bars (``release`` is
true in its report, nothing is left unrun): 30 checks passed, ``lock``
among them, and ``frozen``, ``antenna``, ``levels`` and ``faults`` were not
applicable. Its figures equal those of run ``release`` above, and its
``record`` check passed 19 of 19. ``signoff lock`` in the project also
passed.

Hand-off
--------

``build/handoff/MANIFEST.txt`` of the clean clone names commit e1645a2 with a
clean working tree and run ``build/signoff/release``, and confirms that the
DEF and GDS are the ones the run read. The written SDC of each mode gives the
same worst slack as the project's constraints on the routed database, in both
modes at SS and FF (setup +14.04 ps at SS and hold +7.03 ps at FF in
``func``).

.. code-block:: text

   leeward_viu.gds              168383000  0d264f7e1fd5b5e4...
   leeward_viu.lef                 187225  c6fe1d6019f0be03...
   leeward_viu.spef             210262439  ea9e24d389932068...
   leeward_viu.v                 14096408  9a611594dae40151...
   leeward_viu_ss.lib             3462667  6a3dffda786629aa...
   leeward_viu_ff.lib             3425289  1007de3e5f77f1d4...
   leeward_viu_func.sdc            581425  0df66806d8948ec2...
   leeward_viu_shift.sdc           583867  a9c349debeb9fead...
   leeward_viu_scan.txt           1591646  81c18dafec91b42a...
   port_latency.rst                  2214  422b0fadb33d2b54...

The port latency table of the run is committed as ``011_port_latency.rst``,
as ``scripts/latency_table.py`` wrote it.

CI on a clean clone
-------------------

``bash .ci/run`` on a clean clone of e1645a2, with an empty home and no
variables but ``PATH``, passed 31 of 31 steps in 101 minutes. The longest
steps were the layout and timing checks of the sign-off command (2,835 s, of
which 2,830 s in ``constrained``), the review-case mutants (707 s), the
equivalence of the routed netlist (383 s), the function checks (349 s) and
the early sign-off run (293 s); the planted equivalence fault took 123 s.

Not run
-------

The XOR2x2 equivalence fault on the routed netlist was stopped without an
answer. The sign-off command's DRC deck did not run on the other 256
windows. ``make handoff-faults`` and ``make abstract-correlation-fault`` ran
in the CI run, not in ``make signoff``.
